Runs
====

Each row is a run that decided something, with its record beside this file.
Placement figures are at the slow corner, 909 ps, with ideal clocks, scan
flops, clock gates, 5% OCV and the specification's uncertainty, and rest on the
macros' typical-only views, so they are estimates. Routed figures are sign-off's
where a sign-off run was made (slow corner for setup, fast for hold), and the
flow's own extraction otherwise. Overflow is that of global routing, DRC the
router's markers or sign-off's DRC count. Area is the die.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um)
   * - synth_cells
     - both
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - lane_place_1
     - lane
     - placement
     - +38.4
     - 0
     - not reported
     - not routed
     - not routed
     - 189.54 x 97.20
   * - lane_place_2
     - lane
     - placement
     - +49.0
     - 0
     - -10.4
     - not routed
     - not routed
     - 189.54 x 97.20
   * - lane_place_3
     - lane
     - placement
     - +64.1
     - 0
     - -10.4
     - not routed
     - not routed
     - 189.54 x 97.20
   * - lane_place_4
     - lane
     - placement
     - +58.4
     - 0
     - -10.2
     - not routed
     - not routed
     - 189.54 x 97.20
   * - clock_ports_1
     - lane
     - clock tree (trial)
     - +5.1
     - 0
     - +5.3
     - not routed
     - not routed
     - 189.54 x 97.20
   * - top_place_1
     - top
     - placement
     - -23.4
     - -211.4
     - +2.9
     - not routed
     - not routed
     - 520.02 x 260.01
   * - top_place_2
     - top
     - placement
     - -19.8
     - -73.4
     - +0.1
     - not routed
     - not routed
     - 520.02 x 260.01
   * - top_place_3
     - top
     - placement
     - +46.9
     - 0
     - -3.7
     - not routed
     - not routed
     - 520.02 x 260.01
   * - top_place_4
     - top
     - placement
     - -53.5
     - -89.8
     - -3.8
     - not routed
     - not routed
     - 520.02 x 260.01
   * - top_place_5
     - top
     - placement
     - -26.9
     - -367.4
     - -3.7
     - not routed
     - not routed
     - 520.02 x 260.01
   * - top_place_6
     - top
     - placement
     - -41.3
     - -57.8
     - -3.9
     - not routed
     - not routed
     - 520.02 x 260.01
   * - lane_route_1
     - lane
     - GDS
     - +26.4
     - 0
     - +8.9
     - 0
     - 0
     - 153.36 x 119.88
   * - signoff_lane_1
     - lane
     - sign-off, PASS
     - +26.4
     - 0
     - +8.9
     - 0
     - 0
     - 153.36 x 119.88
   * - top_route_1
     - top
     - GDS
     - -43.7
     - -118.1
     - +5.9
     - 0
     - 0 (router)
     - 520.02 x 260.01
   * - signoff_top_1
     - top
     - sign-off, FAIL
     - -12.4
     - -17.0
     - +7.6
     - 0
     - 72,342 (sign-off)
     - 520.02 x 260.01
   * - top_grid_1
     - top
     - power grid (estimate)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 520.02 x 260.01
   * - make_signoff_1
     - both
     - sign-off, lane PASS, top FAIL
     - -17.0 (top)
     - -26.7 (top)
     - +9.9 (top)
     - 0
     - 0 (sign-off)
     - 520.02 x 260.01
   * - signoff_top_2
     - top
     - sign-off, FAIL
     - -20.8
     - -50.6
     - +7.8
     - 0
     - 0 (sign-off)
     - 520.02 x 260.01
   * - make_signoff_2
     - both
     - sign-off, lane PASS, top PASS
     - +2.2 (top)
     - 0 (top)
     - +6.6 (top)
     - 0
     - 0 (sign-off)
     - 520.02 x 260.01
   * - integration_trial_1
     - chip trial
     - routed, timed at three corners
     - +276.7 (chip)
     - 0 (chip)
     - +18.9 (chip)
     - 0
     - 0
     - 920.83 x 660.96
   * - lane_outline_1
     - lane
     - routed (flow)
     - +5.6
     - 0
     - +10.1
     - 0
     - 0
     - 155.79 x 119.88
   * - signoff_lane_2
     - lane
     - sign-off
     - +26.8
     - 0
     - +9.55
     - 0
     - 0 (sign-off)
     - 155.79 x 119.88
   * - top_outline_1
     - top
     - placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - 508.14 x 254.07
   * - flat_inready_1
     - engine, flat
     - routed
     - -12.5 (flat)
     - -61.3 (flat)
     - +10.1 (flat)
     - \-
     - \-
     - 508.14 x 254.07
   * - clock_skew_1
     - engine, flat
     - routed
     - \-
     - \-
     - \-
     - \-
     - \-
     - 508.14 x 254.07
   * - rule_check_1
     - both
     - routed
     - \-
     - \-
     - \-
     - 1 edge
     - 0
     - 508.14 x 254.07
   * - signoff_top_3
     - top
     - sign-off
     - -11.0
     - -26.5
     - +12.4
     - 1 edge
     - 0 (sign-off)
     - 508.14 x 254.07
   * - top_ports_1
     - top
     - routed
     - +7.2
     - 0
     - +9.1
     - 3 edges
     - 0
     - 508.14 x 254.07
   * - rule_check_2
     - top
     - routed
     - \-
     - \-
     - \-
     - \-
     - 0
     - 508.14 x 254.07
   * - rule_check_3
     - top
     - routed
     - +7.6
     - 0
     - +10.4
     - 3 edges
     - 0
     - 508.14 x 254.07
   * - make_signoff_3
     - both
     - sign-off
     - +7.2 (top), +26.8 (lane)
     - 0
     - +9.1 (top), +9.55 (lane)
     - 3 edges
     - 0 (sign-off)
     - 508.14 x 254.07
   * - make_signoff_4
     - both
     - sign-off
     - +7.2 (top), +26.8 (lane)
     - 0
     - +8.9 (top), +9.55 (lane)
     - 3 edges
     - 0 (sign-off)
     - 508.14 x 254.07
   * - make_signoff_5
     - both
     - sign-off
     - +7.2 (top), +26.8 (lane)
     - 0
     - +8.9 (top), +9.55 (lane)
     - 3 edges
     - 0 (sign-off)
     - 508.14 x 254.07
   * - function_2
     - top
     - testbench
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - rule_check_4
     - top
     - routed
     - +6.8
     - 0
     - +10.8
     - \-
     - 0
     - 508.14 x 254.07
   * - make_signoff_6
     - both
     - sign-off
     - +2.7 (top), +26.8 (lane)
     - 0
     - +10.3 (top), +9.55 (lane)
     - \-
     - 0 (sign-off)
     - 508.14 x 254.07
   * - make_signoff_7
     - both
     - sign-off
     - +2.7 (top), +26.8 (lane)
     - 0
     - +10.3 (top), +9.55 (lane)
     - \-
     - 0 (sign-off)
     - 508.14 x 254.07
   * - integration_trial_4
     - chip trial
     - routed, timed at three corners
     - +234.0 (chip)
     - 0 (chip)
     - -9.6 (chip)
     - 0
     - 0
     - 909.31 x 656.64

integration_trial_1 to integration_trial_4 place the block's hand-off views
in a small chip, on make_signoff_2's layout, on the layouts of releases 1.0
and 1.1 and on the layout of commit 3914571. Their figures are the chip's
paths through the block's timing view. From integration_trial_2 on, the
chip's ``out_data`` capture misses hold at the fast corner, because the trial
clocks it at the late arrival of the block's reference while the block's
budget counts from the early one.

The latest figures of both levels are those of make_signoff_6, ``make
signoff`` in one call from a clean checkout of commit 3914571 (release 1.2),
in which both levels ended in SIGNOFF PASS and every project check passed.
make_signoff_7 is the same call with sign-off's release bars, from a clean
checkout of commit a41de19 (release 1.2 with later records and documents),
with every figure compared with the record that make_signoff_6 wrote.
make_signoff_4 is the same call on release 1.1 (commit bcfd9d5), and
make_signoff_5 the same with sign-off's release bars, from a clean checkout
of commit 9911bf0 (release 1.1 with later records and documents) on a newly
started machine; both levels passed them, with every figure compared with the
record that make_signoff_4 wrote. make_signoff_3 is the same run on
release 1.0. signoff_lane_2 and signoff_top_3 hold
the first whole sign-off runs of the 941-row outline, on working builds, and
make_signoff_2, signoff_top_2, make_signoff_1, signoff_top_1 and top_route_1
the earlier layouts of the top.

The testbench and sign-off's function checks run in CI with ``signoff run
--only lock,design,bench``, ``--only mutants`` and ``--only coverage`` on both
levels. The record function_1 has the first of their report lines.
