Lane sign-off at the new outline
================================

The whole sign-off run of ``match_lane`` was made on the routed lane of the
layout record lane_outline_1 (2,885 sites, the M5 clock pin and the macro
tree; lane flow of commit d6de7cf with the RTL of commit 4e474c1 and the
layout tool hook of commit ec5bf3b), with ``--record``, beside the top's
layout runs at six threads. It passes. A first run on the same layout without
``--record`` failed only the record check, whose wire length had moved by
more than its tolerance from make_signoff_2's (332,665 um against 343,720 um).

.. code-block:: text

    PASS  lvs          7 of 7 items passed, 270 s
    PASS  slack        36 of 36 items passed, 786 s
    PASS  bench        15 of 15 items passed, 1113 s
    PASS  coverage     3 of 3 items passed, 1232 s
    PASS  drc          3 of 3 items passed, 1924 s
    PASS  ir           2 of 2 items passed, 2044 s
    PASS  mutants      2 of 2 items passed, 2218 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS match_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================== ===================== ========================== ==========================
Figure                              Limit                 make_signoff_2             Now
=================================== ===================== ========================== ==========================
Die area                            19,400 um2            18,385 um2                 18,676 um2
Setup slack, every mode and corner  0                     +26.4 ps                   +26.8 ps (func, SS)
Hold slack, every mode and corner   0                     +8.9 ps                    +9.55 ps (FF)
Register skew, latency (SS)         none here             not recorded               35.6 ps, 262.9 ps
Port skew                           none here             not recorded               11.7 ps
Clock slew at the registers         sign-off's            not recorded               33.2 ps
Static IR drop                      1.0%                  0.926%                     0.739%
Power on the workload               none                  91.2 mW                    91.4 mW (83.1 in macros)
Cells (synthesis, placed)           44,000                25,905                     26,124, 30,996
Mutants caught (drawn, control)     sign-off's            26 of 30, 20 of 20         26 of 30, 20 of 20
=================================== ===================== ========================== ==========================

The power and drop rest on the macros' typical-only views and are estimates.
Sign-off's ``utilisation_pct`` reads 65.9%; the partition utilization of the
specification, core less macros and halos, reads 53.2% on this layout.
