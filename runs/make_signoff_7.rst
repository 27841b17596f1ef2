make signoff with the release bars: release 1.2
================================================

``make signoff TOOL_THREADS=8 SIGNOFF_ARGS=--release`` ran in one call in a
fresh clone of commit a41de19 with an empty ``build/``. Every step passed,
both sign-off runs ended in SIGNOFF PASS under sign-off's release bars, under
which nothing may stay open and every figure is compared with the record in
runs/signoff.csv, and the call exited with status 0 after 4,672 s.

Commit a41de19 differs from commit 3914571 (release 1.2) only in run records,
documents, the routed picture and the record that make_signoff_6 wrote, so
this run checks release 1.2 against its own record from a second clean build.

==================== ========= ===========================================================
Step                 Time (s)  Result
==================== ========= ===========================================================
signoff-build        1,645     pass, both levels to GDS, pictures and hand-off
signoff-lane         920       SIGNOFF PASS match_lane, 29 checks passed, record 24 of 24
signoff-top          1,789     SIGNOFF PASS match_engine, 31 checks passed, record 25 of 25
rule-checks          60        pass: lane 0, 0, 0; top 0, 0, 0
sim-checks           10        pass: scan shift of the hand-off netlists, four-state reset
sim-checks-cases     10        pass
layout-checks        80        pass
layout-checks-cases  136       pass
rule-check-cases     22        pass
==================== ========= ===========================================================

.. code-block:: text

    PASS  record       25 of 25 items passed, 0 s
    figures: ... power_mw=423.43 period_ns=0.909 setup_slack_ns=0.002707 hold_slack_ns=0.010321 ...
    SIGNOFF PASS match_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS match_engine: 31 passed; not applicable: frozen, antenna, faults

Sign-off's figures are those of make_signoff_6 to the last digit printed (top
setup +2.707 ps, hold +10.321 ps, power 423.43 mW; lane setup +26.802 ps,
hold +9.55 ps, power 91.384 mW), and so are the flat timing (+2.2 ps setup at
the slow corner, +29.5 ps and +10.1 ps hold). The routed DEFs have the hashes
of make_signoff_6::

    62ed38ca0d02cb95afb3d8f452cc092994744ef340024378ce42c52f4846ab08  match_engine/flow/6_final.def
    7dea95a923a949a76e80bb4dd8b022ea98e03e9fda68dd468ab46bc7f22a04c2  match_lane/flow/9_final.def

The routed picture that this run drew differs from the committed one in its
bytes, from the same DEF, and was not committed again.
