Function and early checks in CI
===============================

This is the CI run on commit 3d05787 in a clean clone, with an empty HOME, the
first in which every bench run passed, so the mutant checks of both levels
joined CI there. It ended ``11 passed, 0 failed`` in about 33 minutes, of
which the two mutant draws took 22.

Sign-off's bench check runs the eleven runs of the top's testbench for both
levels (the lane is tested where it stands, as ``dut.u_lane0``):

.. code-block:: text

    PASS  bench        ...
    figures: bench_cycles=35830 bench_latency_cycles=48 bench_latency_spread_cycles=0
             bench_lane_bytes_per_cycle=1 bench_port_held_cycles=22393
             bench_rehash_drops=1304 bench_restore_cycles=1360

The mutant draws, with the survivors that the check printed:

.. code-block:: text

    match_lane    PASS  mutants      2 of 2 items passed, 399 s
      survivor 7 (all): rtl/lane/match_lane.sv:193: u_rehash_unit.gen_queue[1].pop stuck at 1 ...
      survivor 8 (all): rtl/lane/match_select.sv:99: s_valid stuck at 1 as the condition of 'if (s_end) begin' ...
      survivor 16 (all): rtl/lane/lane_control.sv:225: bit 0 of a constant inverted in 'IDLE: begin' ...
      survivor 30 (all): rtl/lane/head_banks.sv:53: rst_n stuck at 1 ... gen_bank[3].pending_valid
    match_engine  PASS  mutants      2 of 2 items passed, 910 s
      survivor 3 (all): rtl/lane/rehash_unit.sv:308: u_lane2.u_rehash_unit.gen_queue[1].tail[3] stuck at 0 ...
      survivor 99 (control): rtl/lane/lane_control.sv:306: 'state != CLEARING' stuck at 1 ...

=================== ============== ==============
Draw                Before tests   After tests
=================== ============== ==============
lane, all modules   25 of 30       26 of 30
lane, control       18 of 20       20 of 20
top, all modules    29 of 30       29 of 30
top, control        18 of 20       19 of 20
=================== ============== ==============

The new tests are a back-pressure phase that fills every token FIFO with varied
far matches, a check that entry stays held after a stall until the FIFO has
drained, and a short core reset pulse in mid-traffic. Of the survivors, five
change nothing at the ports by our reading of the RTL (the testbench notes give
each reason), which is argued and not proved. Top survivor 3 loses some rehash
inserts and does change tokens, but no vector case loads the rehash queue in a
way that shows it.

The early checks passed on the globally placed lane (lock, placement, sdc 20 of
20, constrained 19 of 19, exceptions 3 of 3) and on the top's synthesized
netlist (sdc 21 of 21, constrained 12 of 12, exceptions 3 of 3).

Not run: coverage, gate-level simulation and every check after placement.
