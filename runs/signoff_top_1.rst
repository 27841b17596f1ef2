Top sign-off
============

Two whole sign-off runs of ``match_engine`` were made. The first ran on the
routed top of top_route_1 (commit a71d1e0) and was stopped in its DRC step
once it had shown two faults that needed a new layout. The second ran on the
top rebuilt after the two fixes, from commit 5fb51bc of a clean copy of the
project whose lane build (layout of commit 875efda, with its PASS run) was
carried over unchanged, with ``--record``.

First run: two faults
---------------------

.. code-block:: text

    FAIL  crossings    5 of 6 items passed, 253 s
            fail synchroniser/u_spill_fill.core_state: logic ahead of u_spill_fill.u_acknowledge_sync.first_stage
            joins u_spill_fill.fabric_state[0], u_spill_fill.fabric_state[1] and can glitch ...
    FAIL  equiv        5 of 6 items passed, 541 s
            fail macros: 2 of 2320 macro inputs differ from the synthesised netlist:
            u_store.g_macro[1].u_macro.u_macro/clk, u_store.g_macro[0].u_macro.u_macro/clk
    FAIL  gatesim      15 of 24 items passed, 612 s
            fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL 3 errors ...
    FAIL  rtl          4 of 6 items passed, 1249 s

The link handshake sent ``request`` and ``acknowledge`` as decodes of each
side's state into the other side's synchronizer, which can glitch. Both are
now registers (commit 62517e0, the RTL freeze). The top's clock stage hung
each store macro's clock pin on the nearest leaf buffer, and for two macros
that leaf lay behind a clock gate, so their clocks were gated with it and the
final netlist lost tokens in every run. A macro now takes only a leaf outside
every gated branch (commit 86ef553).

Second run
----------

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 154 s
    PASS  bench        16 of 16 items passed, 167 s
    FAIL  crossings    4 of 6 items passed, 261 s
            fail unlisted/func: 2 crossings with no [[crossing]] entry: u_spill_fill.acknowledge (fabric_clk) ...
    PASS  rtl          6 of 6 items passed, 415 s
    PASS  gatesim      24 of 24 items passed, 630 s
    PASS  lvs          7 of 7 items passed, 1069 s
    PASS  mutants      2 of 2 items passed, 1387 s
    FAIL  electrical   7 of 13 items passed, 1425 s
            fail slew/func/SS: 38 pins over; worst rebuffer13611/A 0.434 ns (at most 0.32) ...
    FAIL  slack        41 of 42 items passed, 1429 s
            fail setup/func/SS: -0.012389 ns (at least 0), u_store.checkpoint_written[1]$_DFFE_PP_/QN to
            u_lane2/checkpoint_ready; 2 of 19339 endpoints miss, by 0.01699 ns in all
    FAIL  clocks       14 of 16 items passed, 2217 s
            fail slew/func/TT: 70.737 ps (at most 60), u_parser.in_reg_data[45]$_DFFE_PP_/CLK; 101 of 8517 pins over
    PASS  sdc          21 of 21 items passed, 2218 s
    PASS  power        4 of 4 items passed, 2500 s
    FAIL  ir           0 of 2 items passed, 3265 s
            fail drop/VDD: 3.4579 % (at most 2), 24.2 mV at u_lane3 (385.057, 195.924)
            fail drop/VSS: 3.1029 % (at most 2), 21.7 mV at u_lane0 (132.051, 64.068)
    FAIL  drc          3 of 5 items passed, 3383 s
            fail rule/M6.W.2: 898 of 'Max. vertical width of M6 : 640nm' ...
            fail rule/V6.S.1-2-3: 71444 of 'Min. spacing between V6 : 45nm' ... (in the grid's via arrays,
            give add_pdn_connect a wider -cut_pitch)
    PASS  routing      6 of 6 items passed, 3705 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail match_lane: .../signoff/match_lane/report.json says PASS, but changed since: rtl/top/spill_fill.sv
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL match_engine (not signed off): 22 passed; failed: crossings, ir, drc, slack, clocks,
    electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

The crossings entry of the configuration still named the old handshake
registers. With it corrected, ``signoff run --only crossings`` on the same
netlist passes 6 of 6. The levels check reads the lane's run, whose RTL set
takes in the whole top (the lane is tested in the top's bench), so the change
to ``spill_fill.sv`` made it stale although the lane is unchanged. The lane's
run is repeated on the frozen RTL (signoff_lane_1 notes its result).

The grid faults (static drop and the M6/V6 markers) and the slews point at
the top's power and repair stages, which the next layout takes up. The setup
miss is the budget at the lane's ``checkpoint_ready`` pin, where the store's
registers are clocked about 250 ps after the lane pin.

=================================== ===================== ============================== ============================
Figure                              Limit                 First run (top_route_1)        Second run (rebuilt)
=================================== ===================== ============================== ============================
Setup slack, func, slow corner      0                     -43.7 ps (slack,electrical)    -12.4 ps, 2 endpoints
in_ready                            0                     -3.2 ps                        met
Hold slack                          0                     +5.9 ps                        met
Pins over the slew limit (SS)       0                     26                             38
Clock slew at registers (TT)        60 ps                 not reached                    70.7 ps on 101 pins
Equivalence, gate simulation        pass                  fail (gated macro clocks)      pass
Crossings                           pass                  fail (glitch-prone decode)     pass after the entry's fix
LVS                                 pass                  not reached                    pass
Static IR drop, VDD and VSS          2%                    not reached                    3.46%, 3.10%
DRC (rules that stock blocks pass)  0                     not reached                    72,342 in two rules
Power on the workload               none                  not reached                    422.2 mW
Register skew, latency (top alone)  none here             not reached                    70.8 ps, 411 ps
Mutants, all and control            85%, 70%              pass                           96.7%, 95.0%
Coverage, lines and branches        90%                   pass                           98.5%, 96.8%
=================================== ===================== ============================== ============================

Every failing item is in ``signoff/pending`` with its figure and cause. The
flat figures of the rebuilt engine (flat timing, skew, utilization, rule
check) come from the project's own checks and are in the README's table.
