Floorplan
=========

The match engine has two layout levels. The lane (``match_lane``) is hardened
once and placed four times in the top (``match_engine``), around a column in
the middle of the die that holds the context store. The floorplans follow the
data flow of the plan: bytes come in from the west, positions run through the
head banks and the window copies of each lane, and tokens leave to the east.
The scripts under ``flow/`` find every macro by its master and its place in the
hierarchy, so the floorplan follows the netlist as the RTL grows.

Lane
----

Arrangement
~~~~~~~~~~~

In its own (R0) orientation the lane has all of its pins on the east edge,
which is the inner edge that faces the store column. The macros line the west
edge and the north and south edges, and the logic fills the channels between
them and the strip along the inner edge.

.. code-block:: text

    north
    +------+    +------+  +------+    +------+  +------+    +------+  +---------+
    |bank 0|    |bank 2|  |way 0 |    |way 0 |  |way 1 |    |way 1 |  | lane    |
    |  MY  |hash|  R0  |  |  MY  |A, C|  R0  |  |  MY  |A, C|  R0  |  | input,  |
    +------+ and+------+  +------+    +------+  +------+    +------+  | match   |
           bypass           distance, window write assembly           | select, | pins
    +------+    +------+  +------+    +------+  +------+    +------+  | token   | (east)
    |bank 1|    |bank 3|  |way 2 |A, C|way 2 |  |way 3 |A, C|way 3 |  | FIFO,   |
    |  MY  |    |  R0  |  |  MY  |    |  R0  |  |  MY  |    |  R0  |  | restore |
    +------+    +------+  +------+    +------+  +------+    +------+  +---------+
    south

The four head banks sit in the west corners, two columns of two, with their
pin edges facing each other across the hash and bypass logic. The bucket
read-modify-write (stage B) is the loop that sets the clock, so the bank read
data, the bypass multiplexer and the write data stay inside that 10.8 um
channel. Each window copy is a pair of 256x64 macros whose pin edges face each
other across a channel, and the align and compare logic of its way (stages W
to C4) sits at the channel's mouth (marked A, C). Ways 0
and 1 hang from the north edge and ways 2 and 3 stand on the south edge. The
band between the two rows carries the distance stage, the window write
assembly and the wires from the banks to the windows. The lane input,
lookahead, match select, token FIFO and the restore and checkpoint registers
fill the strip along the inner edge, next to the pins they serve.

The fakeram pins are all on one edge on M4, which is horizontal, so no macro is
turned by 90 degrees. A macro in R0 has its pins on the west edge and one in MY
on the east edge. The scripts place the first macro of each pair (in name
order) in MY and the second in R0.

Each compare channel carries a soft blockage that reaches 4 um out of its
mouth into the band. The mouth has about 600 vertical tracks, and without the
blockage the placer filled the channel with align and compare logic until 726
nets had to cross there. With it, the macro pins' wires are nearly the only
ones into the channel. Repair buffers may still go in.

Sizes
~~~~~

Partition utilization is the standard-cell area over the core less the macro
footprints and their halos, and it must be 52% within 2 points (50 to 54%).
Sign-off's ``utilisation_pct`` counts cells, taps and macros over the whole
core, so it always reads higher and is recorded beside it.

The height is set by routing. The lane routes on M2 to M5, and M2 and M4, its
only horizontal layers, are blocked over every macro. Every horizontal wire
between the west of the lane and the inner strip therefore runs in the band
between the two window rows. About 850 nets leave the west 84 um of the lane
eastward, and a band of 10 um (360 rows) gives them only 536 tracks. At 444
rows the band is 35 um, and global routing ends with no overflow.

The width follows from the measured cell area. The macros and their halos take
a fixed 8,486 um2 of the core, so the room for cells grows with the width
alone. Placement repair, the clock tree, hold buffers and routed repair add
about 5% of cell area between the placed and the routed lane, so 52% within two
points at both ends needs a room of 9,800 to 10,060 um2 (5,033 and 5,290 um2
of cells in make_signoff_2). At 118.80 um of core height that is 154.7 um of
core, or a die of 2,885 sites.

=============================== ====================== =================================
Item                            Value                  Derivation
=============================== ====================== =================================
Die                             155.79 x 119.88 um     2,885 sites by 444 rows
Die area                        18,676 um2             specification's bound 19,400 um2
Core                            154.71 x 118.80 um     two rows of margin on every side
Core area                       18,380 um2
Macros                          6,742 um2              4 x 8.36 x 33.6 plus 8 x 16.72 x 42
Halo                            1.62 um                6 rows, 30 sites
Halo area within the core       1,744 um2              measured by the floorplan check
Room for cells                  9,893 um2              core less macros and halos
Band between window rows        34.7 um                core height less two 42 um rows
Bank channel                    10.8 um                200 sites
Compare channel                 10.8 um                200 sites
Bank cluster to first copy      5.4 um
Copy to copy                    3.24 um                two halos, back to back
Inner strip                     about 28 um            from the last halo to the core edge
=============================== ====================== =================================

The lane reads 51.1% (5,054 um2) after placement repair and 53.2% (5,259 um2)
routed, by the floorplan and layout targets checks on the layouts of commit
4e474c1. Sign-off's ``utilisation_pct`` reads 64.8% on the placed lane.

Pins
~~~~

The lane has 497 signal pins along the inner edge, all on M4 but
``core_clk``, which has 2,498 M4 tracks. ``core_clk`` is an M5 bar of 0.12 by
0.6 um, 0.2 um inside the inner edge at its middle, so that the top's H-tree
arms are equal and the top's clock net reaches it from M6 through one via,
over the lane, with nothing of the lane's abstract above it. An M4 pin on the
edge could only be reached on M4 across the lane edge, below the top's trunk
layers. The scan pins come next, one ``scan_in`` and
``scan_out`` pair at the middle of each chain's strip (see Scan). The other
pins are placed by the tool along the same edge. The supply pins are the M5
straps.

Placement puts a buffer on every port, because sign-off's electrical check
fails a port that meets logic directly.

Power grid
~~~~~~~~~~

The lane routes on M1 to M5 and leaves M6 and above to the top.

=========== ======= ======== ============================================
Layer       Width   Pitch    Use
=========== ======= ======== ============================================
M1, M2      0.018   0.54     rails along the rows
M5          0.12    6.144    VDD and VSS straps 3.072 apart, the supply pins
=========== ======= ======== ============================================

The straps run over the macros, which block only M1 to M4, and meet each
macro's M4 supply bars through M4-M5 vias. The strap pitch is a multiple of
0.768 um, the smallest length that is a whole number of M5 tracks (0.048) and
of reserved M7 periods (0.256). Every strap therefore has the same phase
against the reserved tracks, and the top only has to choose each lane's
position once for all of them (see below).

Of the 3% static drop per rail, the lane has 1%, measured from the points where
the top's via stacks land on its straps. Those points lie on a 6.144 by 10.8 um
grid (strap pitch by the top's M8 pitch), about 275 of them for each rail over
the lane, with 25 strap pairs across it. Between two points the rails and
straps carry only a small part of the lane's current, so the lane's share is
set mostly by the vias and the macros' own bars. Sign-off gives the routed lane 91.2 mW, of which 83.1 mW
are the macros, and its ir check reads a drop of 0.93%. That figure is an
estimate, because it rests on the macros' typical-only views.

Top
---

Arrangement
~~~~~~~~~~~

.. code-block:: text

    north: spill_*, fill_*, fabric_clk
    +------+-----------------+----------------------+-----------------+------+
    |      |  lane 1 (MX)    |  spill/fill FIFOs    |  lane 3 (R180)  |      |
    |parser|         inner ->| +------+  +------+   |<- inner         |merge |
    |      |                 | |store1|  |store3|   |                 |      |
    | in_* |   12 um channel | |  R0  |  |  MY  |   |   12 um channel |out_* |
    |      |                 | +------+  +------+   |                 |      |
    |      |  lane 0 (R0)    | |store0|  |store2|   |  lane 2 (MY)    |      |
    |      |         inner ->| |  R0  |  |  MY  |   |<- inner         |      |
    +------+-----------------+----------------------+-----------------+------+
    south: core_clk at the middle, core_rst_n, fabric_rst_n, scan_*

The outline is exactly twice as wide as tall. The store column is centred on
the die, so the four lane clock pins are equally far from the die centre. The
four 256x256 macros stand in a 2 by 2 block near the south end of the column,
their pin edges turned outward to the restore registers at the column's sides,
which feed the two lanes on that side. The spill and fill FIFOs take the
column's north end, under their north pins. The parser takes the strip along
the west edge and the merge the strip along the east edge.

The lanes are ordered by name and placed R0 (south-west), MX (north-west), MY
(south-east) and R180 (north-east), so every inner edge faces the column.

Fences
~~~~~~

The parser, the merge and the spill and fill FIFOs are each held in an
exclusive region. Without them the placer put nearly all of the parser into
the channel between lanes 0 and 1, and the merge between lanes 2 and 3, in a
line from the port pins to the store column, and ``in_ready`` paid about
90 ps of buffers for the trip out and back.

============= =============================== ====================================
Group         Region                          Registers by name
============= =============================== ====================================
parser        west strip, whole core height   ``u_parser.*``
merge         east strip, whole core height   ``u_merge.*``
spill_fill    top 32 um of the store column   ``u_spill_fill.*``
============= =============================== ====================================

The synthesized netlist keeps hierarchical names only on registers. A group
therefore takes its module's registers by name and then, working back from
them, every cell whose loads all lie in the group or on the group's own ports
(``in_*``, ``out_*``, ``spill_*`` and ``fill_*``). For example, the tag
compare that drives ``in_ready`` joins the parser, while logic that also
feeds a lane's feed register stays free. The legalizer keeps every cell
outside a group out of its region, and repair buffers join no group, so the
groups are filled again before every legalization.

The FIFO fence must not reach down to the store macros. With the column
closed from the south macros to the north edge, buffers between the two
halves of the die can only pass along the south margin, and the token paths
from the east side to lane 0 missed by 70 ps. At 32 um the group's 1,311 um2
of cells fill 48% of the fence, and a crossing about 50 um high stays open
above the macros.

The token register stages are not fenced. Held beside their lanes' token
pins they meet ``token_ready``, but a west stage is then 290 um from the
merge, and its read multiplexer misses the merge's input registers by more
than 100 ps. Left free, timing places each stage near the merge.

Sizes
~~~~~

The height is set by the lanes. Two lanes and their 12 um channel take
251.76 um, which with the 1.08 um core margins needs a die of 253.92 um, so
the die has 941 rows (254.07 um) and the lanes fill the core's height but for
about 0.1 um above and below. The outline is twice as wide as tall, which
makes it 9,410 sites (508.14 um) wide and 129,103 um2, inside the
specification's 130,000 um2. The width is divided west to east as follows:

.. code-block:: text

    2 x 1.08     core margins
    2 x 155.79   lanes
    2 x 6.5      lane to column
    85.74        store column (2 x 33.25 macros, two 1.62 halos, 2 x 8 restore registers)
    2 x 47.83    parser and merge strips
    -------
    508.14 um

With the lanes filling the height, the store's 2 by 2 block of macros can no
longer stand on the lanes' south edge, because the clock root beside the south
pin would find no site between the macros' halos and the core edge. The block
therefore starts 4 um above the core's south edge and takes 171.24 um from
there, which leaves about 45 um between its top halo and the spill and fill
fence at the column's north end.

The parser and merge strips are 47.8 um wide. Each holds its module's fenced
cells (5,109 in the parser and 2,691 in the merge after the clock stage, with
their tree and repair buffers) over about 12,000 um2, so they stay mostly empty and carry the
port buffers and the wires between the pins and the lanes. The lane to column
channel is planned at 6.5 um rather than at the 6 um limit because each lane
moves toward the column by up to one reserved M7 period (0.256 um) to keep its
straps off the reserved tracks.

=============================== ====================== =================================
Item                            Value                  Derivation
=============================== ====================== =================================
Die                             508.14 x 254.07 um     9,410 sites by 941 rows
Die area                        129,103 um2            specification's bound 130,000 um2
Core margin                     1.08 um                four rows
Core                            505.98 x 251.91 um     127,461 um2
Lanes                           4 x 155.79 x 119.88 um two of them and the channel are 251.76 um high
Store column                    85.74 um wide          see above
Lane to column                  6.31 to 6.37 um        planned 6.5, limits 6 to 12
Lane to lane                    11.928 um              planned 12, limit 12
Parser and merge strips         47.8 um each           12,049 um2 each within the core
Spill and fill fence            85.74 x 32 um          north end of the column
Store macros                    4 x 33.25 x 84 um      from 4 um above the core's south edge
Macros in the core              85,876 um2             four lanes and four store macros
Halo area within the core       4,235 um2              measured by the floorplan check
Top cells at placement          6,393 um2              17.1% of the core less macros and halos
=============================== ====================== =================================

Each lane is placed from its planned corner and then moved, by at most a few
tenths of a micron and only toward the column or the die's middle, to the
first position where two conditions hold. Every lane M5 strap, mirrored as the
orientation requires, keeps its whole width off the reserved M7 tracks (the
window is 0.104 um of every 0.256 um), and the lane's pins fall on the top's
M4 tracks. That is why the channels read slightly under their plan. Because
the moves only ever narrow a channel, none grows past its limit.

Pins
~~~~

============== ======= ======================================================
Edge           Layer   Ports
============== ======= ======================================================
west           M4      in_valid, in_ready, in_data, in_tag, in_bytes, in_last, in_config
east           M4      out_valid, out_ready, out_data
north          M7      fabric_clk (at the middle)
north          M5      spill_*, fill_*
south          M7      core_clk (at the middle)
south          M5      core_rst_n, fabric_rst_n, scan_en, scan_in, scan_out
============== ======= ======================================================

The two clock pins are on M7, so that the trunk of each tree starts on its own
layers. Both sit on the M7 track nearest the column's centre line that keeps
clear of the reserved tracks (259.984 um from the west edge). The other north
and south pins use M5, so none of them can land on a reserved track. The scan
pins of the top's own chains are placed in pairs, evenly across the south end
of the column, where most of the top's registers are. The scan pins of the
lanes' chains are placed by the tool. As in the lane, placement puts a buffer
on every port.

Power grid
~~~~~~~~~~

============ ======= ======== =====================================================
Layer        Width   Pitch    Use
============ ======= ======== =====================================================
M1, M2       0.018   0.54     rails along the top's own rows
M5           0.12    6.144    straps over the top's own cells and the store macros
M8           0.5     2.748    horizontal bus straps, VDD and VSS 1.374 apart
M9           2.0     12.5     vertical straps under the bumps, VDD and VSS 6.25 apart
============ ======= ======== =====================================================

The top's signals stop at M7, so M8 and M9 carry only power. Via stacks from
M8 land on the lanes' M5 straps, which are the lane supply pins, and on the
top's own M5 straps. Each stack has five rows of cuts at a 0.08 um pitch. M6
may be at most 0.64 um wide across its direction, and a stack under a wide M8
strap would leave an M6 pad as tall as the strap, while V6 cuts need 45 nm of
space. Most of the drop at a lane lies in these stacks, so the M8 straps are
narrow and close together. At 0.5 um on a 2.748 um pitch there are about
1,100 stacks for each rail over a lane, four times as many as with 2 um straps
on a 10.8 um pitch. The pitch is 1/48 of the 131.856 um between the centres of
the two rows of lanes, and the first strap, a VDD one, lies 0.446 um above the
core, so that every lane's centre lies midway between a VDD and a VSS strap
and a strap of each rail crosses the short M5 strap ends below and above the
lanes. The offset of the top's straps is searched in the same
way as the lane positions, so all stacks pass M7 between reserved tracks. The
store macros take the top's M5 straps on their M4 bars.

The top's M5 straps stop 0.5 um short of every lane. A strap that ends at a
lane's edge comes within 37 nm of the lane's own M5, closer than the spacing
rule allows. Where this leaves a short strap end beside a lane, the grid gives
that end a via stack of its own, out of phase with the regular straps, and its
M7 pad would sit on a reserved track. Such a stack is therefore taken out down
to M5, and the strap end still joins the rails below. The reserved M7 tracks
become routing blockages once the grid is built.

The top has 2% of the static drop per rail, fed at bumps on a 50 um pitch for
each rail, about 50 bumps a rail over the 508 by 254 um die. With four lanes at
the 91.2 mW that sign-off gives the routed lane, 28 mW of store macros and the
top's own logic, the engine draws over 390 mW on 0.135 mm2, near 2.9 W/mm2,
and each bump feeds about 12 mA at 0.63 V. The kit allows at most 2 um a strap
on M9, so M9 takes that width and repeats every 12.5 um, four straps of each
rail between bumps. Sign-off's ir check feeds the grid over its M9 pins.

Grid choices were compared with an own static drop estimate on the power stage,
with each lane drawing the 91.2 mW of its own sign-off run and each store macro
7 mW. It puts a macro's current on one node, as sign-off's check does, and
gave 24.1 mV at the worst lane for the first grid (2 um M8 straps on a 10.8 um
pitch), where sign-off's whole run read 24.2 mV. Five-row stacks under those
straps gave 28.1 mV, 2 um straps on a 5.4 um pitch 11.2 mV, and 0.5 um straps
on a 2.7 um pitch 8.9 mV on VDD and 13.6 mV on VSS, where sign-off then read
9.03 and 13.7 mV. The estimate draws a lane's whole current at the lane's
centre, as sign-off's check does, so the rail whose nearest strap lay further
from that point read more. With the lanes centred between the rails the
estimate gives 9.9 mV (1.41%) on VDD and 10.0 mV (1.42%) on VSS.

Clocking
--------

``core_clk`` reaches the registers through two levels of tree, the top's from
the south pin to the four lane clock pins and the top's own registers, and
each lane's from its pin. The budget splits the insertion delay between them.

===================================== ==========
Budget                                Time
===================================== ==========
port to lane clock pin                200 ps
lane pin to lane registers            320 ps
top registers against the lanes' mean within 30 ps
insertion delay, limit                595 ps
skew across the hierarchy, limit      100 ps
===================================== ==========

Top
~~~

We build the top's H ourselves. The die centre lies between the four store
macros, where no cell can stand, so the trunk splits at the column's south
end. A root buffer beside the south pin drives one buffer at each south
corner of the column. From each of these a trunk, repeated every 70 um, runs
north along the column's side to an arm buffer level with the die centre, and
the arm runs north and south to a buffer beside each lane clock pin, at the
middle of the lane's inner edge. The two sides mirror each other, so the four
lane pins are equally far from the root. The trunk nets route on M6 and M7.
The H buffers are BUFx16f, with a
BUFx24 at each lane pin. Every one is fixed on the nearest free site where it
is put, because the legalizer moved them by up to 19 um and the delay to a
lane pin changed with the stub.

The top's own registers are grouped by where they lie: the parser strip, the
merge strip, the feed and token stages between the lanes on each side, the
column north of the store macros, and the column's two sides beside the
macros. Each group gets one tap, fed from the nearest arm through repeaters,
and each of the three clock gates gets a tap of its own beside it, because the
tree builder does not balance a gated branch against the free ones. The tree
builder then builds only the nets below the taps. The tree builder keeps its
buffers out of the fences, so the leaves of the parser's and merge's registers
stood at a fence edge, up to 45 um from their sinks, and their clock slew
reached 62.1 ps at the typical corner (limit 60). Every tree buffer whose loads
all lie in one fence is therefore moved to their centroid, the leaves first and
then each level above, before the legalizer puts it into the fence's group. A
tap that falls in a fence or a macro is moved to the nearest free point, which
may take more than one step (out of the merge fence and then out of a lane's
halo).

A clock buffer under one of the top's M5 supply straps, or beside it, finds
the tracks above its pins taken by the strap and the via stacks that feed it,
and the router's way up to the trunk layers then jogged out past the cell (53
of the 69 trunk wire pieces off their layers in make_signoff_2). Hand-placed
buffers therefore take only sites at least 0.15 um clear of a strap, and after
each legalization every clock buffer left under a strap column moves to the
nearest free site clear of it, inside its own fence, and stays there.

After routing, the ECO stage runs the rule check and routes again, trunks
first, every trunk net that still has wire off its layers. A net that keeps
its piece into a second round gets the cell nearest to the piece moved, so
that its pin gets another access point, and the nets of every cell that the
legalizer moved are routed again. The moves are tried in turn from where the
cell first stood: two sites along the row either way, then a row up or down,
alone or with two sites, then two rows, then four sites. The cell is held at
its new site while the others legalize around it, because it would otherwise
go back to the site it left free. A move along the row cures a jog into a pin
between the M5 straps: in release 1.0 one buffer between a strap of each
supply kept such a jog through six rounds, and it went after one round with
the move (run records rule_check_2 and rule_check_3). A move to another row
cures a piece up to an M6 track that lies just past the pin's reach above or
below the cell. The M6 pitch of 64 nm against the row height of 270 nm puts
the tracks 14 nm further along at each row, while a move along the row leaves
them where they were. In the first layout of release 1.2 two nets kept such a
piece through eight rounds of moves along the row, and went after five rounds
with the row moves (rule_check_4).

The reroute rounds can move other signal nets too, since the incremental
global route also reroutes the nets around the congestion that it meets.
After the rounds the ECO stage therefore extracts the wires again, and while
a pin is over its slew or load limit or a path misses setup, it repairs them
once more and runs the rounds again. That repair also sizes up the buffers on
port paths and the register that launches a failing path, and then repairs
hold. A path from the store into lane 2's ``checkpoint_ready`` had no other
move left, through ten SLVT gates and 200 um of wire (rule_check_4).

Every branch, whether a tap or a lane pin buffer, is then balanced to one
target. A lane counts as its pin arrival plus its registers' mean clock
arrival from the pin, which the lane's views give for each corner (the mean
of the routed lane's registers, without the macros). An earlier version took
the midpoint of the view's shortest and longest clock tree paths, whose
shortest path is a macro's, and so balanced the top about 40 ps before the
lanes' registers. A branch can only be made later, so delay buffers go in
ahead of its root until its registers' mean lies within 12.5 ps of the
target, which is the latest branch as first measured. The target stays fixed,
or a branch that overshoots would raise it for all the others.

One branch is early on purpose. A lane's ``checkpoint_ready`` is decided from
the store's transfer state and counts, through several levels of logic and a
wire to the lane's inner edge, and the lane's view leaves no room for that
after a balanced clock (the path missed by 20.8 ps at sign-off in
signoff_top_2, and by 27.5 ps in flat timing once the top was balanced to the
lanes' mean). The registers of the transfer control (``engine_state``,
``engine_lane``, ``engine_restore``, ``engine_checkpoint``, the two counts,
``checkpoint_behind`` and the other transfer flags, 30 flops in all) and the
four store macros take a branch of their own, whose target is 35 ps before
the others, the store macros' planned offset. Each macro brings its four
nearest registers into the branch, so that the tree builder puts it on a leaf
with them. The net into the macro's M4 pin then clocks registers too, and is
a leaf of the tree rather than a trunk net. A trunk net that fed a macro pin
alone left the router a piece of M4 beside the macro that no via stack over
the pin can avoid, because the pin is 0.024 um wide at the macro's edge and
the macro blocks M4 behind it. Every path into these registers is timed with
the early clock, and hold repair pads their paths into the others.

After detailed routing the top is repaired on its extracted wires (setup,
hold, and slews with a 10% margin), each round routed again, and a round
whose routing leaves a marker is undone. The scan enable trees stay as the
clock stage repaired them, because in one run this repair sized a buffer of
such a tree down to a delay cell, unseen by the functional constraints that
hold ``scan_en`` constant, and nine scan flops then missed the slew limit. An
ECO stage then repairs the slews that are left, such as weak gates at one end
of a 140 um wire along the store column. Every cell is locked first, so only
new and resized cells move, and only their nets are routed again. Its repair
keeps to the limits of the libraries and constraints, because the layout tool
otherwise also buffers every net over a lane against crosstalk, which no limit
asks for (1,365 buffers in a trial, with 245 router markers left). The same
stage then sizes up the small buffers (BUFx2 and BUFx3, hold buffers aside) on
every path between registers that has less than 5 ps of setup slack on the
kit's extraction rules, in up to three passes. In one layout this took
three paths from the store's ``move_tag`` into the parser's input registers
from 2.5 ps short at sign-off, through a string of BUFx2 on a 200 um wire, to
a pass.

The layout tool times a port budget given against a reference register with
that register's late arrival at one end of the path and its early arrival at
the other, where sign-off takes one arrival at both ends. The flow's earlier
stages still read the budgets so, and saw ``in_ready`` about 60 ps worse than
sign-off does, which left its cells to shrink in one layout (a BUFx2 of the
regular flavor at the port) and the path 39 ps short in flat timing. The ECO
stage therefore sets the port budgets as sign-off reads them, as the flat
check does, sizes the cells of the port paths, and repairs the hold ends that
still miss. Last, it runs the rule check on its own result and routes the
wires of the trunk nets that the check names again, trunks first, for up to
three rounds.

``fabric_clk`` enters at the middle of the north edge and clocks only the
fabric halves of the spill and fill FIFOs, just below it, so its tree is built
from the pin with no H.

Lane
~~~~

Inside a lane the tree builder builds the register tree from ``core_clk``,
and the trunk nets are held to M4 and M5 after every repair that may add clock
buffers. The macro clock pins are taken off the net first and get a tree of
their own, under one root buffer at their centroid, which the tree builder
balances to within 2 ps. The root hangs on the register tree's tap (or the
clock pin's own net) that comes closest to the arrival it needs, and delay
buffers (BUFx2 or BUFx4) ahead of the root bring the macros' mean arrival to
the group's offset below. Routed, the register leaves grow slower than the
macro tree, by about 20 ps in the lane, so the global routing stage measures
again and adds or takes out delay buffers. An earlier layout gave each macro a
buffer of its own on the tree net nearest to it, and the wire from that net
to the buffer left the macros spread from 58 to 129 ps before the registers'
mean on the routed lane. Clock gates whose registers miss the registers' mean
by more than 10 ps move to an earlier or later tree net.

Macro clock offsets
~~~~~~~~~~~~~~~~~~~

Each macro group is clocked early on purpose by a planned number of tree
levels, because the macros' hold requirement (50 ps on every pin, from their
typical-only views at every corner) would otherwise take several hold buffers
on each of their inputs. The offset is counted from the mean clock arrival of
the registers of the macro's own level (the lane instance, or the top), and
every macro must lie within 20 ps of it. The skew through the hierarchy counts
each macro at its arrival plus its offset. The fast corner's values follow
from the ratio of the routed lane's register latency at the fast and slow
corners (213 to 330 ps, make_signoff_2).

============== ========================================= =========== =========== ===================================================
Group          Macros                                    Slow corner Fast corner Reason
============== ========================================= =========== =========== ===================================================
Lane macros    4 head banks (``fakeregfile_128x64``) and 60 ps       39 ps       Two levels of the lane's tree. The pin registers
               8 window macros (``fakeram_256x64``) in                           that feed them sit near the mean, so 60 ps clears
               every lane                                                        hold at the slow corner and most of it at the
                                                                                 fast one. Paths into the macros lose the same time.
Store macros   4 ``fakeram7_256x256`` of the context     35 ps       23 ps       One level of the top's tree. They share an early
               store                                                             branch with the store's transfer control, whose
                                                                                 paths into the lanes need the same time.
============== ========================================= =========== =========== ===================================================

Hold is repaired at the fast corner, 10 ps past its limit, because flat timing
through the top can read hold inside a lane a few picoseconds worse than the
lane alone. The kit's delay cells are barred with the other weak cells, and
only hold repair may use them. The pin registers of the restore bus and most
scan inputs need 30 to 40 ps at the fast corner, which takes three or four
plain buffers each.

The lane's timing views are written from the routed lane, so the top reads
the lane's own clock tree paths from its pin.

Manufacturability rules
-----------------------

``scripts/dfm_rules.py`` reads the installed kit at build time and writes the
settings that the flow sources. It only ever adds to what the kit asks.

============================ ==================================================================
Rule                         How we read and apply it
============================ ==================================================================
Padding                      A cell with six or more signal pins (supplies not counted, 50 of
                             the 212 cells of each threshold flavor) gets one site (0.054 um) of
                             padding on each side. The padding is set before global placement
                             and before every legalization. Fill, tap and decap cells, which
                             carry no signal, may stand in a padding site, because the kit
                             needs every row filled to keep its wells whole.
Reserved M7 tracks           The tracks are those of the flow's M7 grid (first track 0.016 um
                             from the die's west edge, pitch 0.064 um), numbered from 0 at that
                             edge. Tracks 3, 7, 11 and so on (0.208 um plus multiples of 0.256
                             um) become routing blockages of the track's width over the whole
                             top outline. Lanes route no M7 at all.
Clock trunk layers           A clock net is traced from the clock ports through buffers,
                             inverters and clock gates. A trunk net is one whose loads include
                             no clock pin of a register or a clock gate. Nets that feed only
                             macro clock pins or the lanes' clock pins are trunk nets. Trunk
                             nets route on M4 and M5 in the lane and on M6 and M7 at the top.
M6 left to the top           The lane routes signals on M2 to M5, and its abstract blocks only
                             the layers it uses.
============================ ==================================================================

The rule check, ``scripts/rule_check.py``, reads a level's LEF and DEF and
reports three counts, each of which must be zero.

=================================== ====================================================================
Count                               What counts
=================================== ====================================================================
trunk_wire_off_layers               wire segments of trunk nets outside their layers; vias, and pin access
                                    (wire within 0.072 um, two M2 pitches, of the outline of a cell the
                                    net connects), are not counted
padded_cells_with_neighbour         padded cells with a cell that has a signal pin, or a macro, less than
                                    one site away in their row
shapes_on_reserved_tracks           wires, vias, supply wires and pins on the reserved layer whose
                                    extent overlaps a reserved track's width
=================================== ====================================================================

``make rule-check-cases`` writes one bad input for each count from the placed
lane (a padded cell moved against its neighbour, an M7 wire on a reserved
track, and a buffer that makes a trunk net routed on M2) and requires the check
to fail on each for the right count.

Scan
----

Synthesis maps every flop to DFFHQN. After the floorplan each one is swapped
for the SDFH of the same drive and flavor, which also has only a QN output, so
every chain inverts at each stage. Flops with an asynchronous reset (the reset
synchronizers) have no scan twin and are left out.

After the first global placement the flops of each clock domain are cut into
chains of equal length, each a strip at right angles to the edge that carries
the scan pins. A chain runs out from that edge along one half of its strip
and back along the other half, so both of its ends lie beside its pins. The
strips go to the chains in the order of their ``scan_out`` pins along the
edge. In the lane, for example, the pins are on the east edge, so the strips
are horizontal bands about 6 um high, and chain 0 is the southern band. A
chain that would end on a synchronizer's first stage swaps its last two
flops. The placed netlist is written after stitching for equivalence
checking.

Both chain ends matter in functional mode. The kit's scan flops time the SI
pin whatever ``scan_en`` is, so the path from a ``scan_in`` port to the first
flop is timed like any other input, and the last flop of a chain drives a
``scan_out`` port that has an output budget. A chain that ends far from its
pin costs up to 365 ps of the lane's clock-to-output, which the top then
cannot meet (see the lane's second placement record).

========== ========== ================= ========== ===================
Level      Clock      Ports             Chains     Flops a chain
========== ========== ================= ========== ===================
lane       core_clk   scan_in[19:0]     20         371 or 372 (7,429)
top        core_clk   scan_in[99:80]    20         363 to 367
top        fabric_clk scan_in[103:100]  4          268 or 269 (1,075)
========== ========== ================= ========== ===================

No chain may exceed 400 flops. Lane i takes the top's ``scan_in[20i+19:20i]``.
The top's core flop count still moves with its RTL (7,264 to 7,324 so far),
and 20 chains hold up to 8,000.

Layout targets
--------------

Sign-off times each level on its own, with the lanes as Liberty views at the
top, and it counts clock skew over a level's own registers. Three scripts of
ours cover what that leaves out. They run on the routed stage (``6_final``)
by default, and ``CHECK_STAGE=4_place`` or ``5_clock`` gives estimates from
an earlier stage.

================== ===================================== ==============================
Target             Measures                              Limit
================== ===================================== ==============================
``flat-timing``    setup and hold slack of the flat      no negative slack
                   engine, both modes, slow and fast
``clock-skew``     skew and insertion delay from the     100 ps skew, 595 ps insertion
                   clock ports through the lanes
``layout-targets`` SLVT share, partition utilization,    28%, 50 to 54%, 12 um
                   channels between partitions
================== ===================================== ==============================

Flat timing links the top's netlist with every lane bound to the lane's own
netlist, not its view, and reads each level's parasitics, the lane's once for
each instance at its path. Each level's netlist and SPEF are written from its
stage database, extracted when it is routed and estimated from the placement
before. Other files can be given in ``LANE_FLAT_NETLIST``, ``LANE_FLAT_SPEF``,
``TOP_FLAT_NETLIST`` and ``TOP_FLAT_SPEF``. Every mode and corner runs in a
session of its own, with the top's constraints of that mode. The lane's
typical-only macros get the lane's 10% derates there, because the top's
constraints only name the store macros. Each report gives setup and hold WNS
and TNS, and the worst paths through a lane pin, whether they run into a lane,
out of one or from lane to lane. Before the clock tree is built the clocks are
ideal.

The clock check uses the functional constraints at the slow and the fast
corner with the derates taken off, so it measures the tree itself. The sinks
are every register clock pin and every macro clock pin, at the top and in all
four lanes. Clock gates pass the clock on and are not sinks. Insertion delay
is the latest arrival of the rising edge at a sink. Each macro must lie within
20 ps of its level's register mean less its group's offset (section Macro
clock offsets), and the skew is the latest less the earliest over every sink,
each macro counted at its arrival plus its offset, and again over registers
alone. For example, a lane register clocked at 460 ps and a lane window macro
clocked at 400 ps, 60 ps early as planned, count as 460 and 460. The raw
spread over every sink, macros as they are, is reported beside the skew and
not judged. The report counts the hold buffers of each level (the repair
names them ``hold`` and a number). A netlist without a clock tree fails the
check.

The SLVT share counts standard cells that have a signal pin, so taps, fill and
decap cells are left out, and takes the flavor from the cell name (``_SL``).
It is given for the lane, the top's own cells and the whole engine, which
holds the lane's cells four times. Partition utilization is the figure defined
under Sizes, measured on the lane the same way as by the floorplan check. It
is not sign-off's ``utilisation_pct``. A channel is the gap between two lanes
that face each other with no macro or fence of the top between them, so the
engine has two, between lanes 0 and 1 and between lanes 2 and 3. The gap from
a lane to the store column is not a channel between partitions, and the
floorplan check holds it to its own 6 to 12 um.

``make layout-checks-cases`` shows each check failing on a bad input that it
writes. Flat timing gets a core clock 500 ps shorter, and its worst setup slack
must fall by at least 400 ps. The clock check gets 3 ns on the clock buffer of
one lane register, which must show as the latest arrival. The layout targets
get a lane with every cell swapped to SLVT, a lane with half its cells
removed, and the top with one lane moved 3 um away from its neighbour. The
cases need a stage with a clock tree.
