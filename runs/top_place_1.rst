Top placement around the wider lanes
====================================

This is the first placement of the complete top netlist, around the lanes'
placed views at 3,510 sites. The die is 963 rows (520.02 by 260.01 um). It is
the smallest whole number of rows that holds the store column (85.74 um),
two lane to column channels of 6.5 um, two lanes of 189.54 um, the parser and
merge strips of 20 um and the core margins, at twice as wide as tall. The run
is at the slow corner and 909 ps with scan flops, clock gates, 5% OCV, the
specification's uncertainty and ideal clocks.

The floorplan came out as planned. The lanes stand in their four orientations,
11.928 um apart, and 6.30 to 6.47 um from the column after each moved toward
it to keep its straps off the reserved M7 tracks. The store macros face their
side registers, every pin is on its edge, and the rule check counts 0, 0 and
0. The top's own cells take 6,368 um2, 14.7% of the core less the macros and
their halos (``utilisation_pct`` 68.5%, which the lanes and store macros
dominate).

The placer put almost all of the parser into the channel between lanes 0 and
1, and the merge into the channel between lanes 2 and 3, on the straight line
from their port pins to the column. The parser and merge strips stayed nearly
empty. If that holds after the clock tree and routing, the strips can shrink
to a few microns and the die to about 910 rows.

The worst paths after global placement and after placement repair:

.. code-block:: text

    global   u_lane1/checkpoint_ready (match_lane)  544.64  787.32 -242.68 (VIOLATED)
    global   spill_data[91] (output)                284.00  478.77 -194.77 (VIOLATED)
    placed   u_lane0/checkpoint_ready (match_lane)  559.19  582.60  -23.41 (VIOLATED)
    placed   spill_data[54] (output)                284.00  304.28  -20.28 (VIOLATED)
    placed   scan_out[48] (output)                  522.00  530.92   -8.92 (VIOLATED)

Two of these are RTL paths that the layout can shorten but not remove.

* ``checkpoint_ready`` starts at the core reset synchronizer and enters a lane
  at ``core_rst_n``, which gates ``checkpoint_valid`` inside the lane (177 ps).
  The store's selection then makes ``checkpoint_ready`` from that valid in the
  same cycle and sends it back into the lane, which needs it 320 ps before the
  clock (six levels to ``u_lane_control.word_count``). A ready that depends on
  its own valid in one cycle, plus the lane's reset gating, leaves no room.
* ``spill_data`` is driven from the spill FIFO's words through the read
  multiplexer with no register, so it has 909 - 625 = 284 ps under the core to
  fabric bound.

The third, ``scan_out[48]``, was a layout fault: the lane chain ended 190 um
from its pin. It is treated in the lane's scan chain record and the second top
placement record.

========================================= =====================
Figure                                    963 rows
========================================= =====================
Die (um)                                  520.02 x 260.01
Core (um)                                 517.86 x 257.85
Partition utilization, placed             14.7%
utilisation_pct, placed                   68.5%
WNS / TNS, global (ps)                    -242.7 / -24,228.5
WNS / TNS, placed (ps)                    -23.4 / -211.4
Hold WNS, placed (ps)                     +2.9
SLVT share, global / placed               6.86% / 14.69%
Cells, global / placed                    42,712 / 43,029
Rule check counts                         0, 0, 0
Core chains, longest                      16, 437
Fabric chains, longest                    4, 269
========================================= =====================

The top's own cells grew from 32,594 after synthesis to 42,712 after global
placement. Timing-driven placement added 904 um2 (16%) of buffers and sizes
in its first repair, mostly on the long wires between the parser in the
channels, the column and the lanes' inner edges.

Not checked or failing: the top's 6,980 core flops give chains of 437, over
the limit of 400. The floorplan check fails on them, and 16 core chains will
not do after the port change either (see Scan in the floorplan document).
The lanes are timed through views of their placed netlists with ideal clocks,
and the store macros have a typical view only, so every figure here is an
estimate. Congestion on M6 over the lanes was not measured, since nothing is
routed yet.
