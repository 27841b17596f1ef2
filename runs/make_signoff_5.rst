make signoff with the release bars: release 1.1
================================================

``make signoff TOOL_THREADS=8 SIGNOFF_ARGS=--release`` ran in a fresh clone
of commit 9911bf0 with an empty ``build/``, in one call, on a newly started
machine with no earlier build or tool results on it. Every step passed, and
both sign-off runs ended in SIGNOFF PASS under sign-off's release bars, under
which nothing may stay open, with the figures compared with the record in
runs/signoff.csv. The make call's exit status was not captured; its last
lines are those below, and ``make signoff`` fails the call on any failed step.

Commit 9911bf0 differs from commit bcfd9d5 (release 1.1) only in run records,
documents, the routed picture and the record in runs/signoff.csv; the RTL,
constraints, flow, scripts and views are the same. make_signoff_4 (on
bcfd9d5, with ``--record``) wrote that record, so this run checks release 1.1
against its own record from a second clean build.

==================== ========= ===========================================================
Step                 Time (s)  Result
==================== ========= ===========================================================
signoff-build        4,764     pass, both levels to GDS, pictures and hand-off
signoff-lane         1,680     SIGNOFF PASS match_lane, 29 checks passed, record 24 of 24
signoff-top          3,867     SIGNOFF PASS match_engine, 31 checks passed, record 25 of 25
rule-checks          148       pass: lane 0, 0, 0; top 0, 0, 0
sim-checks           20        pass: scan shift through 20 and 104 chains, four-state reset
sim-checks-cases     16        pass
layout-checks        164       pass
layout-checks-cases  293       pass
rule-check-cases     52        pass
==================== ========= ===========================================================

The steps took 11,004 s in all.

.. code-block:: text

    PASS  rebuilt      6 of 6 items passed, 4 s
    PASS  slack        42 of 42 items passed, 1322 s
    PASS  ir           2 of 2 items passed, 2191 s
    PASS  drc          3 of 3 items passed, 3849 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    figures: ... power_mw=423.34 period_ns=0.909 setup_slack_ns=0.007237 hold_slack_ns=0.008908 ...
    SIGNOFF PASS match_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS match_engine: 31 passed; not applicable: frozen, antenna, faults

Against make_signoff_4, the release runs add the record check on each level
(the lane's 24 figures and the top's 25, all within their bounds of the
record); the other checks are the same, with the same results. Sign-off's
figures are those of make_signoff_4 to the last digit printed, and so are
the clock slew (lane 33.2 ps, top 31.5 ps), the drop (lane 0.74%, top 1.65%
on VSS) and the coverage (lane 99.7% and 99.1%, top 98.5% and 96.8%) read from
the reports: top setup
+7.237 ps, hold +8.908 ps, power 423.34 mW, wire 7.9432e5 um; lane setup
+26.802 ps, hold +9.55 ps, power 91.384 mW.

The project's own checks gave the figures of make_signoff_4 again: flat
timing +6.7 ps setup (slow corner) and +15.0 ps across the boundary, hold
+29.5 ps (slow) and +10.1 ps (fast); clock skew 83.4 ps (slow) and 46.2 ps
(fast) over every sink and over registers alone, insertion 495.1 ps; SLVT
share 4.78%, 19.47% and 8.74%; partition utilization 53.2% routed; channels
11.928 um; rule check 0, 0, 0 on both routed levels.

The routed DEFs of this build, for comparison with later builds::

    5c6839b07697615fd4fe7eacaa5a9128bdedb660af7c245b6fd00ce41f1107c9  match_engine/flow/6_final.def
    7dea95a923a949a76e80bb4dd8b022ea98e03e9fda68dd468ab46bc7f22a04c2  match_lane/flow/9_final.def

The earlier builds' DEFs were compared with each other in make_signoff_4, but
their hashes were not written down and those builds were on another machine,
so this build's DEFs were not compared with them; the record check and the
rebuilt check (committed views equal the ones just built) passed. The routed
picture that the run drew has the same pixels as the committed one; only its
time stamp differs, so it was not committed again.
