make signoff in one call: release 1.1
=====================================

``make signoff TOOL_THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of
commit bcfd9d5 with an empty ``build/``, in one call, and ended with exit
status 0 after 11,722 s. The build made both levels to GDS and the
hand-off views, both sign-off runs ended in SIGNOFF PASS with ``--record``,
and every project check passed, the rule check of both routed levels among
them. This is the release run of release 1.1.

==================== ========= ===========================================================
Step                 Time (s)  Result
==================== ========= ===========================================================
signoff-build        4,835     pass, both levels to GDS, pictures and hand-off
signoff-lane         1,957     SIGNOFF PASS match_lane, 28 checks passed
signoff-top          4,340     SIGNOFF PASS match_engine, 30 checks passed
rule-checks          147       pass: lane 0, 0, 0; top 0, 0, 0
sim-checks           21        pass: scan shift through 20 and 104 chains, four-state reset
sim-checks-cases     13        pass
layout-checks        151       pass
layout-checks-cases  218       pass
rule-check-cases     40        pass
==================== ========= ===========================================================

.. code-block:: text

    PASS  rebuilt      6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed (clock slew 31.485 ps at most 60, TT)
    PASS  ir           drop/VDD 1.5674 % (at most 2), 11 mV at u_lane1
                       drop/VSS 1.6496 % (at most 2), 11.5 mV at u_lane3
    PASS  drc          3 of 3 items passed (150,766 markers in rules that stock blocks break, not judged)
    PASS  mutants      2 of 2 items passed
            note: survivor 100 (control): rtl/lane/lane_control.sv:306
            note: survivor 104 (control): rtl/lane/rehash_unit.sv:70
    PASS  goals        5 of 5 items passed (die_area_um2 1.291e+05, at most 1.3e+05)
    figures: setup_slack_ns=0.007237 hold_slack_ns=0.008908 power_mw=423.34 synth_cells=34592
    SIGNOFF PASS match_engine: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS match_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================ ============== ==============
Top figure                       make_signoff_3 make_signoff_4
================================ ============== ==============
Setup slack, slow corner         +7.2 ps        +7.2 ps
Hold slack, fast corner          +9.1 ps        +8.9 ps
Clock slew at registers (TT)     31.5 ps        31.5 ps
Static drop VDD, VSS             1.57%, 1.65%   1.57%, 1.65%
Power on the workload            423.3 mW       423.3 mW
Rule check, routed top           1, 0, 0        0, 0, 0
Mutants, all and control         30/30, 18/20   30/30, 18/20
================================ ============== ==============

The only change to the layout since make_signoff_3 is one clock buffer of
the top, moved by 0.108 um in the ECO stage (rule_check_3), and the hold
slack moved by 0.17 ps. The lane's run gave the figures of make_signoff_3
again (setup +26.8 ps, hold +9.55 ps, drop 0.74%). Both routed DEFs were the
same to the byte as those of the working build and of the earlier clean
checkout below.

The project's own checks on this layout:

* Flat timing: setup +6.7 ps at the slow corner (``in_ready``) and +15.0 ps
  across the boundary, hold +29.5 ps (slow) and +10.1 ps (fast). Only
  in_ready's paths go from an input port to an output port.
* Clock skew through the hierarchy: 83.4 ps over every sink, each macro at its
  offset, and 83.4 ps over registers alone at the slow corner, and 46.2 ps at
  the fast one. Every macro lies within 20 ps of its offset, and the insertion
  delay is 495.1 ps.
* SLVT share: lane 4.78%, top 19.47%, engine 8.74%, against 28%.
* Scan shift through all 20 lane chains and all 104 chains of the engine, and
  the four-state reset check of both levels in RTL and netlist.
* Rule check: lane 0, 0, 0 and top 0, 0, 0 (trunk wire pieces off their
  layers, padded cells with a neighbour, shapes on reserved tracks).

Release bars
------------

A first call, in another fresh clone of commit bcfd9d5, was made with
``SIGNOFF_ARGS="--record --release"``. Its build and every project check
passed, and gave the same layouts to the byte. Both sign-off steps stopped
within 3 s, because sign-off takes no record in a release run::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

This record's call therefore used ``--record`` alone. ``signoff run --release``
ran on the lane of the working build, with the same layout as this run, and
compared its figures with the record in runs/signoff.csv::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS match_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release run (about 75 minutes) was not made.
