Integration trial on the layout of release 1.1
==============================================

``make integration-trial TOOL_THREADS=4`` ran in a clean checkout of commit
bcfd9d5, on the hand-off that its ``make signoff`` build wrote (the layout of
make_signoff_4), in 1 minute 44 seconds. The trial is that of
integration_trial_2: the abstract placed at (200.448, 200.880) um in a chip of
909.312 x 656.640 um, the supplies joined at M9, a bus of eight nets routed
across the block on the reserved M7 tracks, and chip registers wired to
``in_tag``, ``in_ready`` and ``out_data[3:0]``. Each path is timed at every
corner through the block's timing view and through its own netlists and
parasitics, and the block is timed alone with each hand-off SDC. The layout
differs from that of integration_trial_2 by one clock buffer of the top,
moved by 0.108 um in the ECO stage (rule_check_3).

::

    supply pins joined at M9 81 of 81, router markers and layout faults 0,
    bus nets over the block on M7 8 of 8, pieces off the reserved tracks 0

Timing view against the flat block
----------------------------------

View and flat block agree within 0.5 ps on every path at every corner, the
view on the pessimistic side, and every figure lies within 0.3 ps of
integration_trial_2.

===================== ======= ======= ======= ======= ======= ======= =======
Slack (ps), view/flat in_tag          in_ready        out_data        bus
--------------------- --------------- --------------- --------------- -------
Corner                setup   hold    setup   hold    setup   hold    setup
===================== ======= ======= ======= ======= ======= ======= =======
slow                  257.7/  85.6/   427.3/  40.4/   630.4/  22.1/   446.7
                      257.6   85.7    427.7   40.8    630.8   22.6
typical               444.4/  54.3/   560.1/  18.9/   709.9/  4.0/    595.5
                      444.4   54.5    560.4   19.2    710.1   4.0
fast                  540.5/  39.4/   631.7/  10.8/   755.6/  -3.6/   676.0
                      540.5   39.5    631.9   11.2    755.8   -3.4
===================== ======= ======= ======= ======= ======= ======= =======

As before, ``out_data`` into a chip register clocked at the block
reference's late arrival misses hold by 3.6 ps at the fast corner (-3.4 ps
flat). The block's budget counts from the reference's early arrival, as
sign-off does, and the block meets it. The integration notes tell the chip
to pad that path where it clocks its capture registers later.

Standalone constraints
----------------------

========================================= ============ ============ ==================
Block alone, func                         trial_2      trial_3      Sign-off
========================================= ============ ============ ==================
setup, slow: out_valid                    +3.8 ps      +3.6 ps      passes
setup, slow: in_tag to in_ready           +6.7 ps      +6.7 ps      +7.2 ps
setup, slow: into in_reg_data[22]         +9.2 ps      +9.2 ps      passes
hold, fast (worst, into the fill FIFO)    +3.9 ps      +3.9 ps      +8.9 ps
========================================= ============ ============ ==================

Sign-off's figures are those of make_signoff_4. The worst hold alone again
lies on the safe side of sign-off's, now by 5.0 ps; the difference has not
been traced. The scan shift mode reads +263.1 ps of setup and +3.9 ps of hold
alone.

Not checked
-----------

As in integration_trial_2: the chip's GDS went through no DRC deck, LVS or
antenna check, and its grid through no drop analysis. The fabric clock's ports
and the scan shift mode were timed only on the block alone, and the chip's
clock reaches its registers through latencies, not through a built tree.
