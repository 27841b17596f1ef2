Integration trial: the hand-off read as the chip team reads it
==============================================================

``make handoff`` wrote the block's hand-off from the routed databases of run
make_signoff_2 (lane on commit 4b82191, top on commit 39f2365), and ``make
integration-trial TOOL_THREADS=3`` read it back as a chip would. The trial
places the abstract at (200.448, 200.880) um in a chip of 920.832 x 660.960
um, joins the block's supplies at M9, routes a bus of eight nets from
registers south of the block to registers north of it, and wires chip
registers to ``in_tag``, ``in_ready`` and ``out_data[3:0]``. Each path is then
timed at the slow, typical and fast corners twice: with the block as its
timing view, and with the block's own netlists and parasitics, the lanes
bound to theirs, as the project's flat timing does. The chip's registers are
clocked at the block's pin arrival plus the block's reference-register
arrival, early and late, as the port budgets assume. Last, the block alone is
timed with the hand-off SDC of each mode, as sign-off times it.

The layout came out clean and the bus crossed where it should::

    supply pins joined at M9 83 of 83, router markers and layout faults 0,
    bus nets over the block on M7 8 of 8, pieces off the reserved tracks 0
    routes: bus[0] crosses the block on M7 at x 300.240 um from its west edge
    ...
    routes: bus[7] crosses the block on M7 at x 342.480 um from its west edge

Timing views short by the derates
---------------------------------

The first timing run disagreed on every path that leaves the block. From the
block's registers to ``in_ready`` the view read 42.4 ps more setup slack than
the flat block at the slow corner, and 31.2 ps on ``out_data``, while every
setup and hold check at the inputs agreed to 0.1 ps. The view's clock to
``in_ready`` arc was 861.9 ps where the flat path took 904.6 ps, a ratio of
1.0495, and the ``out_data[2]`` arc 634.9 ps against 666.8 ps. The layout tool
writes the setup and hold arcs of its timing view with the constraints'
derates, but its delay arcs without them. The view generator now scales
every delay arc of the view by the block's own late derate (1.05), and the
early arcs, which the tool marks with an ``sdf_cond``, by the early one
(0.95), both read from the functional constraints. The setup and hold arcs
are left as written. The chip must therefore not derate the block's cell
again.

============================ ======= ========================= =========================
Path, slack (ps)             Corner  Before: view, flat        After: view, flat
============================ ======= ========================= =========================
in_tag to in_ready, setup    slow    531.3, 523.4              523.4, 523.4
block to in_ready, setup     slow    378.3, 335.9              335.2, 335.9
block to in_ready, hold      slow    81.3, 53.2                52.8, 53.2
block to out_data, setup     slow    599.0, 567.8              567.2, 567.8
block to out_data, hold      slow    123.6, 93.5               93.4, 93.5
block to in_ready, setup     typical 516.3, 484.6              484.4, 484.6
block to in_ready, hold      fast    35.7, 19.3                18.9, 19.3
block to out_data, hold      fast    45.0, 28.2                27.9, 28.2
============================ ======= ========================= =========================

With the change, view and flat agree within 0.7 ps on every path at every
corner, the view always on the pessimistic side:

===================== ======= ======= ======= ======= ======= ======= =======
Slack (ps), view/flat in_tag          in_ready        out_data        bus
--------------------- --------------- --------------- --------------- -------
Corner                setup   hold    setup   hold    setup   hold    setup
===================== ======= ======= ======= ======= ======= ======= =======
slow                  276.7/  93.8/   335.2/  52.8/   567.2/  93.4/   444.1
                      276.7   93.9    335.9   53.2    567.8   93.5
typical               459.9/  60.6/   484.4/  29.8/   669.2/  50.6/   594.8
                      459.9   60.8    484.6   30.1    669.7   50.9
fast                  557.7/  42.3/   565.6/  18.9/   726.1/  27.9/   674.2
                      557.7   42.5    565.7   19.3    726.5   28.2
===================== ======= ======= ======= ======= ======= ======= =======

Standalone constraints
----------------------

The block's own constraints measure every port budget from a register near
the mean clock arrival, through a procedure of the machine's sign-off. The
hand-off SDC writes each budget as a number against the clock edge at the
block's pin, and a first version added the reference register's late arrival
to inputs and its early arrival to outputs. That reads 57.4 ps tighter than
sign-off on the path from ``in_tag`` to ``in_ready``, since sign-off names the
same register on both sides and takes back the common part of its clock path.
The generator now adds one arrival per corner, midway between early and late:
the slow corner's (405.0 ps) to maximum delays and the fast corner's
(251.6 ps) to minimum ones. Timed alone with it, the block reads as follows.

=========== ===================== =================== ===========================
Mode        Setup, slow (ps)      Hold, fast (ps)     Sign-off, make_signoff_2
=========== ===================== =================== ===========================
func        +1.4 (in_ready)       +10.4               +2.2 setup, +6.6 hold
scan_shift  +400.6                +10.4               +419.9 setup, +6.6 hold
=========== ===================== =================== ===========================

At the slow corner the same file reads -91.7 ps of hold, because its minimum
delays come from the fast corner's earlier clock. That is expected and said
in the file.

Abstract and supplies
---------------------

The layout tool's abstract blocks M1 to M9 whole. With it in place of the
hand-off's, the bus had no way across the block, and global routing stopped
with 4,104 gcell edges over capacity (``GRT-0116``). The hand-off abstract opens a 0.096 um slot on each of the
2,031 reserved tracks, gives the M7 strips between them ``DESIGNRULEWIDTH
0.032``, and leaves M9 to the supply pins. A check of the routed top found no
shape within the M7 spacing of a wire on any reserved track (first written,
the check also counted shapes at exactly that spacing and reported 907
tracks blocked, now fixed).

The chip's power grid needed two steps of its own. The grid generator stops
its straps short of the block on every layer, M9 too, which left every block
supply pin apart from the chip's grid (``PSM-0069``). The chip's M9 straps
take the block's pitch and phase and are drawn on across the block over its
pins, and all 83 then join. An M8 strap along the block's north edge then came
within the wide-strap spacing of the block's M8 blockage (one router marker),
so an M8 blockage a micron around the block steers the grid and is taken out
again. Both are noted in the integration document.

Not checked
-----------

The chip's GDS went through no DRC deck, LVS or antenna check, and its grid
through no drop analysis. The fabric clock's ports and the scan shift mode
were timed only on the block alone. The chip's clock reaches its registers
through latencies set on their clock pins rather than a built tree. The
reserved-track slots were routed by the layout tool's router only. The lane's
timing views, which the top's own sign-off uses, come from the same writer as
the block's and were not checked for the same missing derates.
