make signoff from a clean checkout: both levels signed off
===========================================================

``make signoff TOOL_THREADS=8`` ran in a fresh clone of commit 4b82191 with an
empty ``build/``. Its build step made both levels to GDS, and its lane step
ended in SIGNOFF PASS. The top's ECO stage was then changed (commit 39f2365,
which changes nothing of the lane), so the run was stopped after the lane step
and the clone brought to 39f2365. A second call, ``make signoff
SIGNOFF_STEPS="signoff-build signoff-top rule-checks sim-checks
sim-checks-cases layout-checks layout-checks-cases rule-check-cases"
SIGNOFF_ARGS=--record``, rebuilt only the top's ECO and final stages, its GDS,
picture and hand-off (every other stage kept its content stamp) and ran the
remaining steps. The top ended in SIGNOFF PASS with 29 checks passing. Both
levels, and so the design, are signed off by the command.

==================== ========== ========= ==============================================
Step                 Commit     Time (s)  Result
==================== ========== ========= ==============================================
signoff-build        4b82191    1,866     pass, both levels to GDS
signoff-lane         4b82191    1,684     SIGNOFF PASS match_lane, 28 checks passed
signoff-build        39f2365    330       pass, the top's ECO stage onwards
signoff-top          39f2365    4,133     SIGNOFF PASS match_engine, 29 checks passed
rule-checks          39f2365    179       fail: lane 1, top 69 trunk wire pieces
sim-checks           39f2365    16        pass
sim-checks-cases     39f2365    14        pass
layout-checks        39f2365    117       fail: flat setup, clock skew, lane utilization
layout-checks-cases  39f2365    272       pass
rule-check-cases     39f2365    49        pass
==================== ========== ========= ==============================================

.. code-block:: text

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           drop/VDD 1.4384 % (at most 2), 10.1 mV at u_lane3
                       drop/VSS 1.4479 % (at most 2), 10.1 mV at u_lane0
    PASS  drc          3 of 3 items passed (143,052 markers in 17 rules that stock blocks break, not judged)
    PASS  mutants      2 of 2 items passed
            note: survivor 9 (all): rtl/top/spill_fill.sv:95: u_spill_fill.core_count[2] stuck at 1
    figures: setup_slack_ns=0.002176 hold_slack_ns=0.006592 power_mw=422.4 synth_cells=34592
    SIGNOFF PASS match_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

================================ ===================== ===================== =====================
Top figure                       make_signoff_1        signoff_top_2         make_signoff_2
================================ ===================== ===================== =====================
Setup slack, slow corner         -17.0 ps              -20.8 ps              +2.2 ps
Hold slack, fast corner          +9.9 ps               +7.8 ps               +6.6 ps
Clock slew at registers (TT)     62.05 ps              62.1 ps               49.4 ps
Static drop VDD, VSS             1.29%, 1.96%          1.44%, 1.45%          1.44%, 1.45%
Coverage, lines and branches     not recorded          98.5%, 96.8%          98.5%, 96.8%
Mutants, all and control         not recorded          29 of 30, 18 of 20    29 of 30, 18 of 20
Power on the workload            422.2 mW              422.2 mW              422.4 mW
================================ ===================== ===================== =====================

Four changes closed the top. A bench case with a fabric reset of 40 fabric
cycles in a spill failed, as a probe had found, and the link handshake now
watches the request through the fabric reset (RTL, d9e53a4). The path into
the lanes' ``checkpoint_ready`` lost its compare of two counts to a flop
(RTL, d1b0d25), and the store's whole transfer control now takes the early
clock. The clock tree builder's buffers, which it had kept out of the fences
up to 45 um from their sinks, are moved to their loads, which took the
parser's clock slew from 62.1 to 49.4 ps at the typical corner. Last, the ECO
stage sizes up 18 small buffers on paths from the store's ``move_tag`` into
the parser, which a trial of the same layout without them had missed by
2.5 ps at sign-off. The slow corner's worst is now ``in_ready`` at +2.2 ps.

The top's DEF of the first call was identical to that of a trial build of the
same commit in a work tree, with the same thread count.

The project's own checks on this layout:

* Flat timing: setup -65.9 ps at the slow corner (``in_ready``, whose port
  budgets are read flat against reference registers of the whole engine),
  +30.7 ps across the boundary (was -24.8 ps), hold +1.2 ps at the fast corner.
* Clock skew through the hierarchy: 159.9 ps over every sink and 107.7 ps over
  registers alone, against 100 ps. The top's registers arrive at 421.9 ps on
  average and the lanes' at 457.5 to 465.4 ps, and the lanes' macros at 336.0
  to 407.9 ps, early on purpose. Insertion 495.9 ps meets 595 ps.
* Rule check: lane 1 and top 69 trunk wire pieces, no padded-cell or
  reserved-track fault.
* Lane utilization 55.1% against 50 to 54%; SLVT share lane 7.62%, top
  10.91%, engine 8.51%; channels 11.976 um.
* Scan shift through all 104 chains and the reset check of both levels in
  RTL and netlist passed, and every check's own cases failed on their bad
  inputs.

Not run in this record: ``make signoff`` in one call on one commit, since the
run was split at the lane step as described above.
