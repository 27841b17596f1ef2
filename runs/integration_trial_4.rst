Integration trial on the layout of commit 3914571
=================================================

``make integration-trial TOOL_THREADS=4`` ran in the working build on the
hand-off of the layout of commit 3914571, in 3 minutes 20 seconds, which
includes merging the GDS and copying the hand-off files. That layout has the
RTL fixes of commit 406eb9b and the ECO stage of rule_check_4. It was built
in the working build with ``make signoff-build TOOL_THREADS=8`` and the ECO
stage run again, and its routed DEF is the one that the clean build of
make_signoff_6 wrote (sha256 62ed38ca...ab08 for both). It is a
new layout rather than a small change to release 1.1, and its ports sit at new
positions along their edges. The trial is that of integration_trial_3: the
abstract placed at (200.448, 200.880) um in a chip of 909.312 x 656.640 um, the
supplies joined at M9, a bus of eight nets routed across the block on the
reserved M7 tracks, and chip registers wired to ``in_tag``, ``in_ready`` and
``out_data[3:0]``. Each path is timed at every corner through the block's
timing view and through its own netlists and parasitics, and the block is timed
alone with each hand-off SDC.

::

    supply pins joined at M9 81 of 81, router markers and layout faults 0,
    bus nets over the block on M7 8 of 8, pieces off the reserved tracks 0
    routes: bus[0] crosses the block on M7 at x 294.352 um from its west edge
    ...
    routes: bus[7] crosses the block on M7 at x 336.336 um from its west edge

Timing view against the flat block
----------------------------------

View and flat block agree within 0.7 ps on every path at every corner, the
view on the pessimistic side. The widest gap is on ``in_ready``'s setup at the
slow corner.

===================== ======= ======= ======= ======= ======= ======= =======
Slack (ps), view/flat in_tag          in_ready        out_data        bus
--------------------- --------------- --------------- --------------- -------
Corner                setup   hold    setup   hold    setup   hold    setup
===================== ======= ======= ======= ======= ======= ======= =======
slow                  234.0/  104.1/  342.2/  62.1/   636.8/  13.2/   446.4
                      234.0   104.2   342.9   62.5    637.4   13.8
typical               437.5/  67.6/   489.6/  38.2/   716.5/  -2.0/   596.5
                      437.5   67.7    490.1   38.5    716.6   -1.7
fast                  539.0/  49.0/   570.1/  27.7/   761.2/  -9.6/   676.4
                      539.0   49.1    570.3   28.0    761.3   -9.3
===================== ======= ======= ======= ======= ======= ======= =======

Most paths moved against integration_trial_3 with the block's new arcs. The
largest change is ``in_ready``'s setup at the slow corner, 85.1 ps less,
because the slow view's arc from ``core_clk`` to ``in_ready`` grew from 831 ps
to 920 ps at the smallest slew and load. Flat, the path starts at the core
reset synchronizer and runs through five buffers into the parser's port gating
(``timing_flat_slow.rpt``)::

    619.2  619.2   clock network delay (propagated)
      0.0  619.2 ^ u_engine/u_core_reset_sync.rst_n_out$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_SL)
     55.3  674.5 v u_engine/u_core_reset_sync.rst_n_out$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_SL)
     27.9  702.4 v u_engine/rebuffer6730/Y (BUFx10_ASAP7_75t_SL)
     67.4  769.7 v u_engine/max_length71220/Y (BUFx2_ASAP7_75t_R)
    ...
           342.9   slack (MET)

``in_tag``'s setup lost 23.7 ps at the slow corner, where the slow view's
setup checks on ``in_tag`` grew (on ``in_tag[1]``, this trial's worst, from
3.8 ps to 26.2 ps at the smallest slews).

Hold of out_data
----------------

``out_data`` into a chip register clocked at the block reference's late
arrival now misses hold by 9.6 ps at the fast corner (-9.3 ps flat), where
integration_trial_3 had -3.6 ps and -3.4 ps. At the typical corner it misses
too, by 2.0 ps (-1.7 ps flat), where it had +4.0 ps. The worst endpoint is
``out_reg_3`` at both corners. Flat at the fast corner::

    315.6  315.6   clock network delay (propagated)
      0.0  315.6 ^ u_engine/u_merge.out_data[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     37.8  353.4 ^ u_engine/u_merge.out_data[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      6.9  360.4 v u_engine/_36305_/Y (INVx1_ASAP7_75t_R)
     18.3  378.7 v u_engine/output10246/Y (BUFx2_ASAP7_75t_R)
      4.4  383.0 v out_reg_3/D (DFFHQNx1_ASAP7_75t_R)
    ...
    371.2  371.2   clock network delay (ideal)
    ...
            -9.3   slack (VIOLATED)

The chip's clock spread did not cause it. The trial clocks its registers
between 332.5 ps and 371.2 ps at the fast corner, 38.7 ps apart, where
integration_trial_3 had 39.1 ps. The miss grew by 6.0 ps, in two parts.

* The reference's late arrival at the fast corner moved from 284.1 ps to
  286.0 ps (header of the hand-off SDC), which clocks the chip's capture
  register 1.9 ps later. The chip and its clock are those of
  integration_trial_3, and its early and late arrivals still differ by the
  reference's spread plus the same 2.7 ps.
* The other 4.1 ps is on the block's side, with ``out_data`` leaving it
  earlier. At the smallest slew and 5.76 fF, the fast view's early arc from
  ``core_clk`` to ``out_data[3]`` is 300.1 ps (interpolated), where the view of
  release 1.1 gives 305.7 ps. Over ``out_data[3:0]`` these arcs are 1.0 ps to
  5.6 ps shorter at that point.

Which bit was worst in integration_trial_3, and where inside the block the arc
got shorter, was not traced, because that trial's reports are no longer in the
build. The block's budget of 0 ps for ``out_data``'s hold counts from the
reference's early arrival, as sign-off does, and the block alone meets it (see
below). The integration notes now tell the chip to pad those paths by 9.6 ps
where it clocks its capture registers at the late arrival.

Standalone constraints
----------------------

The hand-off SDC now carries the reference's late arrival of 465.0 ps at the
slow corner and its early arrival of 250.0 ps at the fast corner, where it had
461.4 ps and 247.7 ps. The last column is the engine's flat timing from the
layout checks below.

========================================= ============ ============ ==================
Block alone, func                         trial_3      trial_4      Flat engine
========================================= ============ ============ ==================
setup, slow: in_tag to in_ready           +6.7 ps      +2.2 ps      +2.2 ps
setup, slow: out_valid                    +3.6 ps      not listed   not listed
setup, slow: into in_reg_data[22]         +9.2 ps      not listed   not listed
hold, fast (worst, into the fill FIFO)    +3.9 ps      +5.1 ps      +10.1 ps (worst)
========================================= ============ ============ ==================

Alone, the five worst setup endpoints of ``core_clk`` at the slow corner are
these (``standalone_func_slow.rpt``)::

    in_ready (output)                     987.00  984.85    2.15 (MET)
    u_feed_reg1.u_reg.count[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1276.06 1269.28    6.78 (MET)
    u_lane2/checkpoint_ready (match_lane)  806.10  798.52    7.58 (MET)
    u_lane1/feed_data[18] (match_lane)   1111.29 1102.93    8.36 (MET)
    u_spill_fill.u_spill_fifo.memory[3][3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1272.09 1263.14    8.95 (MET)

``out_valid`` and the parser's input registers are not among them, so they
have at least +8.95 ps alone. Neither is among the ten worst endpoints of the
flat engine either. The worst hold alone is again ``fill_data`` into the fill
FIFO (``fill_data[115]`` into ``u_spill_fill.u_fill_fifo.memory[6][115]``),
5.0 ps on the safe side of the flat engine's worst hold. We have not traced
that difference.

Sign-off reads +2.7 ps of setup and +10.3 ps of hold on the same layout
(make_signoff_6), so the block alone lies 5.2 ps on the safe side of
sign-off's worst hold.

The scan shift mode reads +475.0 ps of setup alone (+263.1 ps in
integration_trial_3), on the maximum-delay path from the fill FIFO into the
store's ``memory_data``, and +5.1 ps of hold.

Layout checks
-------------

``make layout-checks TOOL_THREADS=6`` ran on the same layout. Every layout
target was met. Its flat timing and flat skew check give these figures, with
the skew taken over every ``core_clk`` sink, each macro counted at its planned
offset.

===================================== ========== ==========
Flat engine                           slow       fast
===================================== ========== ==========
setup WNS, func                       +2.2 ps    +67.7 ps
hold WNS, func                        +29.5 ps   +10.1 ps
skew of core_clk                      60.7 ps    42.6 ps
skew of core_clk, registers alone     60.7 ps    42.6 ps
insertion delay of core_clk           478.5 ps   296.7 ps
raw spread of core_clk, every sink    107.2 ps   62.0 ps
===================================== ========== ==========

The worst setup path is ``in_tag[1]`` to ``in_ready``. Across the boundary
the worst is +6.7 ps, into lane 2's ``u_lane_input.ready``.

Not checked
-----------

As in integration_trial_3, the chip's GDS went through no DRC deck, LVS or
antenna check, and its grid through no drop analysis. The fabric clock's ports
and the scan shift mode were timed only on the block alone, and the chip's
clock reaches its registers through latencies, not through a built tree. The
trial ran on the layout in the working build. The release run of commit 3914571
builds it again from a clean checkout, and the comparison with sign-off waits
for its record (placeholder above).
