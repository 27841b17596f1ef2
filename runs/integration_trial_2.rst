Integration trial on the 941-row outline
========================================

``make handoff`` wrote the block's hand-off from the routed top of commit
7300077 (508.14 x 254.07 um), and ``make integration-trial TOOL_THREADS=3``
read it back as a chip would, in 1.5 minutes. After the release run
(make_signoff_3) the same target ran in that run's clean checkout of commit
5e5d4ba, whose top is the same to the byte, in 1 minute 55 seconds, and its
summary was the same as the one below to the last figure. The trial is the one of
integration_trial_1: the abstract placed at (200.448, 200.880) um in a chip of
909.312 x 656.640 um, the supplies joined at M9, a bus of eight nets routed
across the block on the reserved M7 tracks, and chip registers wired to
``in_tag``, ``in_ready`` and ``out_data[3:0]``. Each path is timed at every
corner with the block as its timing view and with the block's own netlists and
parasitics, and the block is timed alone with each hand-off SDC.

::

    supply pins joined at M9 81 of 81, router markers and layout faults 0,
    bus nets over the block on M7 8 of 8, pieces off the reserved tracks 0
    routes: bus[0] crosses the block on M7 at x 294.352 um from its west edge
    ...
    routes: bus[7] crosses the block on M7 at x 336.336 um from its west edge

Timing view against the flat block
----------------------------------

View and flat block agree within 0.5 ps on every path at every corner, the
view on the pessimistic side.

===================== ======= ======= ======= ======= ======= ======= =======
Slack (ps), view/flat in_tag          in_ready        out_data        bus
--------------------- --------------- --------------- --------------- -------
Corner                setup   hold    setup   hold    setup   hold    setup
===================== ======= ======= ======= ======= ======= ======= =======
slow                  257.9/  85.9/   427.4/  40.6/   630.5/  22.3/   447.0
                      257.8   86.0    427.8   41.0    630.9   22.8
typical               444.5/  54.4/   560.1/  19.0/   709.9/  4.1/    595.6
                      444.5   54.6    560.4   19.3    710.1   4.1
fast                  540.5/  39.4/   631.7/  10.8/   755.6/  -3.6/   676.0
                      540.5   39.5    631.9   11.2    755.8   -3.4
===================== ======= ======= ======= ======= ======= ======= =======

One chip path misses: ``out_data`` into a chip register at the fast corner,
by 3.6 ps of hold (-3.4 ps flat). The trial clocks its chip registers at the
block's reference arrival, early and late, and checks hold against the late
one, 39.1 ps after the early one at the fast corner. The block's budget of
0 ps for ``out_data``'s hold counts from the reference's early arrival, as
sign-off does, and the block meets it (sign-off's hold check passes on this
layout). In integration_trial_1 the same path had 27.9 ps, because the old
flow's hold repair, misled by budgets that mixed the corners, had padded the
outputs too. A chip that clocks its capture registers later than the block's
reference, by its own clock spread, must pad ``out_data`` on its side; the
integration notes say so.

Standalone constraints
----------------------

The hand-off SDC writes each budget as a number that carries the reference
register's arrival. The first run of this trial used the generator of
integration_trial_1, which took the arrival midway between early and late
(430.5 ps at the slow corner for ``core_clk``). On ``in_tag`` to ``in_ready``
the two ends cancel and the path read +6.7 ps, near sign-off's +7.2 ps. On a
path with one end at a register they do not: sign-off counts a maximum delay
from the reference's late arrival (461.2 ps) and a minimum one from its early
arrival, so the file read every register-to-output path 30.7 ps tighter than
sign-off and every input-to-register path 30.7 ps looser. ``out_valid`` read
-26.9 ps alone and two scan outputs -14.4 and -6.7 ps, where sign-off passes.
In integration_trial_1 those paths had enough slack to hide it.

The generator now adds the slow corner's late arrival to maximum delays and
the fast corner's early arrival to minimum ones (commit 5245bb7), and the
trial was run again:

=================================== ============ ============ ==================
Block alone, func                   Midpoint     Late, early  Sign-off, flat
=================================== ============ ============ ==================
setup, slow: out_valid              -26.9 ps     +3.8 ps      passes
setup, slow: in_tag to in_ready     +6.7 ps      +6.7 ps      +7.2 ps, +6.7 ps
setup, slow: into in_reg_data[22]   not listed   +9.2 ps      +9.2 ps (flow)
hold, fast (worst)                  +8.7 ps      +3.9 ps      +9.1 ps, +10.1 ps
=================================== ============ ============ ==================

The worst hold alone is ``fill_data`` into the fill FIFO, 5.2 ps on the safe
side of sign-off's worst hold. We have not traced that difference. At the slow
corner the file reads -111.8 ps of hold, because its minimum delays come from
the fast corner's earlier clock, as the file says. The scan shift mode reads
+263.1 ps of setup and +3.9 ps of hold alone.

Not checked
-----------

As in integration_trial_1: the chip's GDS went through no DRC deck, LVS or
antenna check and its grid through no drop analysis, the fabric clock's ports
and the scan shift mode were timed only on the block alone, and the chip's
clock reaches its registers through latencies rather than a built tree.
