Top outline at 941 rows
=======================

The specification now bounds the top's die at 130,000 um2, twice as wide as
tall around two 444-row lanes and one 12 um channel. make_signoff_2's top was
520.02 by 260.01 um (135,210 um2), the 963 rows of the first plan with about
3 um of core above and below the lanes.

Floorplan
---------

The scripts derive the outline from the row count: 941 rows (254.07 um) and
ten sites a row (9,410 sites, 508.14 um), 129,103 um2. The lanes, the store
column and its 6.5 um channels, the reserved-track phase of each lane's
straps and the H-tree are placed by the scripts from that outline and the
lane's abstract, as before. With the lanes filling the height, the store's
2 by 2 block of macros moves 4 um north of the core's south edge, so that the
clock root keeps its sites beside the south pin, and the lanes' vertical
position now follows an M4 signal pin's track phase rather than the clock
pin's, which became an M5 bar. The parser and merge strips shrink from 56.2 to
47.8 um.

Floorplan check of the placed top (layout of the working tree after commit
0f68ba7):

.. code-block:: text

    die_um                                   508.14 x 254.07  figure
    outline_aspect                                    2.0000  pass    2 (within 0.1%)
    channel u_lane0 to u_lane1                     11.928 um  pass    11.5 to 12
    inner edge of u_lane0 to the column             6.371 um  pass    6 to 12
    inner edge of u_lane2 to the column             6.310 um  pass    6 to 12
    cells inside macro halos                               0  pass    0
    pins off their edge                                    0  pass    0
    core_clk from the middle of the south edge       0.03 um  pass    at most 1 um

================================ ================== ==================
Figure                           make_signoff_2     Now
================================ ================== ==================
Die                              520.02 x 260.01 um 508.14 x 254.07 um
Die area                         135,210 um2        129,103 um2
Parser and merge strips          56.2 um            47.8 um
Store macros, south edge         on the lanes' edge 4 um above the core
Top cells at placement           6,405 um2          6,393 um2
Partition utilization of the top 14.7%              17.1%
================================ ================== ==================

The strips stay mostly empty: the parser's 5,109 and the merge's 2,691 fenced
cells (after the clock stage) take a small part of their 12,049 um2 each, and
they carry the port buffers and the wires between the pins and the lanes.
Global routing ends with one gcell edge one track short after its repairs
(layouts of commits 60a41e9 and 6853546), which detailed routing clears: the
router ends with no marker and sign-off's DRC reads zero (signoff_top_3). The clock, skew, rule check and flat timing of this outline
are in the records clock_skew_1, rule_check_1 and flat_inready_1.
