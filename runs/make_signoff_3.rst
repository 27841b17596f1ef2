make signoff in one call: release 1.0
=====================================

``make signoff TOOL_THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of
commit 5e5d4ba with an empty ``build/``, in one call, and ended with exit
status 2 after its last step because the rule check had failed. The build made both
levels to GDS and the hand-off views, both sign-off runs ended in SIGNOFF PASS
with ``--record``, and every project check passed but the manufacturability
rule check of the routed top, which found one trunk wire piece. This is the
release run of release 1.0.

==================== ========= ===========================================================
Step                 Time (s)  Result
==================== ========= ===========================================================
signoff-build        3,966     pass, both levels to GDS, pictures and hand-off
signoff-lane         1,642     SIGNOFF PASS match_lane, 28 checks passed
signoff-top          4,180     SIGNOFF PASS match_engine, 30 checks passed
rule-checks          153       fail: lane 0, 0, 0; top 1 trunk wire piece, 0, 0
sim-checks           21        pass: scan shift through 20 and 104 chains, four-state reset
sim-checks-cases     16        pass
layout-checks        160       pass
layout-checks-cases  264       pass
rule-check-cases     57        pass
==================== ========= ===========================================================

.. code-block:: text

    PASS  rebuilt      6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed (clock slew 31.485 ps at most 60, TT)
    PASS  ir           drop/VDD 1.5674 % (at most 2), 11 mV at u_lane1
                       drop/VSS 1.6496 % (at most 2), 11.5 mV at u_lane3
    PASS  drc          3 of 3 items passed (150,768 markers in rules that stock blocks break, not judged)
    PASS  mutants      2 of 2 items passed
            note: survivor 100 (control): rtl/lane/lane_control.sv:306
            note: survivor 104 (control): rtl/lane/rehash_unit.sv:70
    PASS  goals        5 of 5 items passed (die_area_um2 1.291e+05, at most 1.3e+05)
    figures: setup_slack_ns=0.007237 hold_slack_ns=0.009078 power_mw=423.33 synth_cells=34592
    SIGNOFF PASS match_engine: 30 passed; not applicable: frozen, antenna, faults, record

================================ ============== ============== ==============
Top figure                       make_signoff_2 signoff_top_3  make_signoff_3
================================ ============== ============== ==============
Outline (um)                     520 x 260      508.14 x       508.14 x
                                                254.07         254.07
Setup slack, slow corner         +2.2 ps        -11.0 ps       +7.2 ps
Hold slack, fast corner          +6.6 ps        +12.4 ps       +9.1 ps
Clock slew at registers (TT)     49.4 ps        27.4 ps        31.5 ps
Static drop VDD, VSS             1.44%, 1.45%   1.57%, 1.65%   1.57%, 1.65%
Power on the workload            422.4 mW       423.3 mW       423.3 mW
Mutants, all and control         29/30, 18/20   30/30, 18/20   30/30, 18/20
================================ ============== ============== ==============

The lane's run gave the figures of signoff_lane_2 again (setup +26.8 ps, hold
+9.55 ps, drop 0.74%), and its routed DEF was the same to the byte as the
working build's, as were the top's placement and final DEFs, built there at
other thread counts. The top's changes since signoff_top_3 are in the record
top_ports_1 and in the hand-off constraints' generator (integration_trial_2).

The project's own checks on this layout:

* Flat timing: setup +6.7 ps at the slow corner (``in_ready``) and +15.0 ps
  across the boundary, hold +29.5 ps (slow) and +10.1 ps (fast); only
  in_ready's paths go from an input port to an output port.
* Clock skew through the hierarchy: 83.4 ps over every sink, each macro at its
  offset, and 83.4 ps over registers alone at the slow corner, 46.2 ps at the
  fast one; every macro within 20 ps of its offset; insertion 495.1 ps.
* SLVT share: lane 4.78%, top 19.47%, engine 8.74%, against 28%. Partition
  utilization 53.2% routed, channels 11.928 um.
* Scan shift through all 20 lane chains and all 104 chains of the engine, and
  the four-state reset check of both levels in RTL and netlist.
* Rule check: lane 0, 0, 0; top 1 trunk wire piece, no padded-cell or
  reserved-track fault (rule_check_2).

Not run in this record: ``signoff run --release``, since ``signoff/pending``
still holds the top's rule check.
