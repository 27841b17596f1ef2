Lane sign-off
=============

The whole sign-off run of ``match_lane`` was made on the routed lane of
commit 875efda (the layout of the record lane_route_1), with ``--record``, and
its figures went into ``runs/signoff.csv`` at commit 660c59d. It is the first
whole run of either level and it passes. The run took 31 minutes at six
threads beside other work.

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 134 s
    PASS  lvs          7 of 7 items passed, 240 s
    PASS  crossings    2 of 2 items passed, 560 s
    PASS  rtl          6 of 6 items passed, 592 s
    PASS  routing      6 of 6 items passed, 711 s
    PASS  bench        15 of 15 items passed, 732 s
    PASS  coverage     3 of 3 items passed, 746 s
    PASS  electrical   13 of 13 items passed, 829 s
    PASS  slack        36 of 36 items passed, 831 s
    PASS  gatesim      24 of 24 items passed, 1476 s
    PASS  ir           2 of 2 items passed, 1542 s
    PASS  drc          3 of 3 items passed, 1576 s
    PASS  mutants      2 of 2 items passed, 1837 s
    PASS  clocks       10 of 10 items passed, 1864 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS match_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=================================== ===================== ==========================
Figure                              Limit                 Measured
=================================== ===================== ==========================
Setup slack, every mode and corner  0                     +26.4 ps (func, SS)
Hold slack, every mode and corner   0                     +8.9 ps (FF)
Register skew, latency (SS)         none here             60.0 ps, 272 ps
Port skew                           none here             30.8 ps
Clock slew at the registers         sign-off's            37.7 ps
Static IR drop                      1.0%                  0.926%
Power on the workload               none                  91.2 mW (83.1 in macros)
Cells (synthesis, placed)           44,000                25,905, 31,351
Coverage, lines and branches        90%                   99.7%, 99.1%
Mutants, all and control            85%, 70%              86.7%, 95.0%
DRC, router markers                 0                     0, 0
=================================== ===================== ==========================

The static drop leaves 0.07 points of the lane's share, and the macros'
power rests on the figures that the specification gives per macro, so it and
the drop are estimates. The mutant draw's four survivors are listed in the
testbench notes.

The run was repeated on the frozen RTL (commit 62517e0, whose change to the
top's ``spill_fill.sv`` the lane's RTL set takes in through the top's bench),
on the same lane layout, with ``--record``. It ended the same way:

.. code-block:: text

    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed, 1492 s
    PASS  ir           2 of 2 items passed, 1607 s
    PASS  mutants      2 of 2 items passed, 1725 s
    SIGNOFF PASS match_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Not covered by these runs: the lane's timing inside the top (flat timing, in
the layout checks), and the rule check of the routed lane, which reads
1, 0, 0 (one M3 jog on a trunk net, see lane_route_1).
