make signoff from a clean checkout (commit bc817d8)
====================================================

``make signoff TOOL_THREADS=8`` ran in a fresh clone of commit bc817d8 with an
empty ``build/``: synthesis and layout of both levels to GDS, the lane's views,
pictures and the hand-off folder, ``signoff run`` on the lane and then on the
top, and the project's own checks. Every step ran in one call.

==================== ======== ========= ==================================================
Step                 Result   Time (s)  What failed
==================== ======== ========= ==================================================
signoff-build        pass     1,533
signoff-lane         pass     1,852     SIGNOFF PASS match_lane, 28 checks passed
signoff-top          fail     4,298     SIGNOFF FAIL match_engine, 23 checks passed
rule-checks          fail     43        lane: one M3 jog on a trunk net (the top's check
                                        did not run, because make stopped at the lane's)
sim-checks           pass     19
sim-checks-cases     pass     15
layout-checks        fail     70        flat timing, func at the slow corner, -56.8 ps (the
                                        skew and target checks did not run, because make
                                        stopped at the first failure)
layout-checks-cases  pass     242
rule-check-cases     pass     43
==================== ======== ========= ==================================================

The build step had failed once before on the same lane rule check, which was
then a prerequisite of the lane's GDS, and stopped the build. The build now
makes no check of its own, and the rule checks are a step of their own. Since
this run each step also calls make with ``-k``, so that every check of a step
runs and reports.

Top
---

This was the first whole run of the top with the new grid (M8 at 0.5 um on a
2.7 um pitch, five-row stacks, see top_grid_1) and the routed repair.

.. code-block:: text

    ir     drop/VDD  1.2897 % (at most 2), 9.03 mV at u_lane3 (385.057, 195.924)
    ir     drop/VSS  1.9616 % (at most 2), 13.7 mV at u_lane1 (132.051, 195.924)
    drc    deck      ran 258 rules; drc_violations 0
    slack  setup/func/SS  -0.017042 ns, u_store.checkpoint_written[2] to u_lane0/checkpoint_ready; 2 of 19339 endpoints
    clocks slew/func/TT   62.05 ps (at most 60), u_parser.next_data[57]/CLK; 61 of 8517 pins over
    electrical slew/func/SS  39 pins over; worst load_slew12788/A 0.4628 ns (at most 0.32)
    record wire_length_um: 7.5619e+05, recorded as 7.7167e+05

The static drop and DRC now pass, and so does the levels check (the lane's run
in the same call passed). Those three checks still ended as failures, because
their rows in ``signoff/pending`` had nothing left to cover, and the rows are
now removed. The own drop estimate had given 8.9 mV (VDD) and 13.6 mV (VSS) for
this grid, against sign-off's 9.03 and 13.7 mV. The DRC deck ran on 287 of the
die's 1,431 windows, as sign-off draws them, and 148,898 markers in 17 rules
that stock blocks also break were not judged. Hold met at every corner (+9.9
ps at the fast corner), power 422.2 mW, register skew 68.1 ps.

The setup miss, the clock slew of the parser's and merge's trees and the slew
misses on long nets of the store column are taken up in the following layout
(top_route_2).

Flat timing
-----------

.. code-block:: text

    Flat timing, func slow, clock tree propagated
    setup_wns_ps                  -56.8
    setup_boundary_wns_ps         -21.9
    hold_wns_ps                    16.3
    Flat timing, func fast: setup +32.3, hold +1.0

The worst flat path is ``in_tag`` to ``in_ready``, which meets sign-off at the
top alone (+9.8 ps). Flat, the port budgets are read against reference
registers that the constraints' mean arrival picks in the whole engine, 472.5
ps for the input and 407.0 ps for the output on this path, where the top alone
uses one mean (409.7 ps). Across the boundary the worst path is again the
store's checkpoint count into lane 0 (-21.9 ps).
