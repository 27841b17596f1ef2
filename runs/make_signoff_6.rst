make signoff: release 1.2
=========================

``make signoff TOOL_THREADS=8 SIGNOFF_ARGS=--record`` ran in one call in a
fresh clone of commit 3914571 with an empty ``build/``. Every step passed,
both sign-off runs ended in SIGNOFF PASS, and the call exited with status 0
after 5,209 s. The run wrote its figures to runs/signoff.csv.

Commit 3914571 has the RTL fixes of commit 406eb9b, the scan shift of the
hand-off netlists (7f87773), the ECO stage of rule_check_4 and the committed
views of its layout (2fd6020), and the bench with twelve runs (3914571). A
first call on commit 256ed13 was stopped in its build, after CI on that
commit had found that sign-off's design check allows twelve bench runs and
the bench then had fourteen.

==================== ========= ===========================================================
Step                 Time (s)  Result
==================== ========= ===========================================================
signoff-build        2,018     pass, both levels to GDS, pictures and hand-off
signoff-lane         1,043     SIGNOFF PASS match_lane, 28 checks passed
signoff-top          1,842     SIGNOFF PASS match_engine, 30 checks passed
rule-checks          61        pass: lane 0, 0, 0; top 0, 0, 0
sim-checks           11        pass: scan shift of the hand-off netlists through 20 and
                               104 chains, four-state reset
sim-checks-cases     8         pass
layout-checks        79        pass
layout-checks-cases  118       pass
rule-check-cases     29        pass
==================== ========= ===========================================================

.. code-block:: text

    PASS  rebuilt      6 of 6 items passed, 3 s
    PASS  bench        16 of 16 items passed, 137 s
    PASS  gatesim      24 of 24 items passed, 490 s
    PASS  lvs          7 of 7 items passed, 574 s
    PASS  slack        42 of 42 items passed, 830 s
    PASS  ir           2 of 2 items passed, 991 s
    PASS  mutants      2 of 2 items passed, 1643 s
    PASS  drc          3 of 3 items passed, 1833 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... synth_cells=34566 die_area_um2=1.291e+05 ... power_mw=423.43 period_ns=0.909
             setup_slack_ns=0.002707 hold_slack_ns=0.010321 ...
    SIGNOFF PASS match_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS match_engine: 30 passed; not applicable: frozen, antenna, faults, record

The scan check traced and shifted the hand-off netlists, ``build/handoff/match_lane.v``
and ``build/handoff/match_engine.v``::

    match_lane: 20 chains, 7429 flops, lengths 371 x11, 372 x9
    match_engine: 104 chains, 38230 flops, lengths 301 x2, 302 x2, 365 x12, 366 x8, 371 x44, 372 x36
    build/checks/scan/lane           SCAN PASS 20 chains
    build/checks/scan/engine         SCAN PASS 104 chains

================================ ======================== ========================
Figure                           make_signoff_4 (1.1)     make_signoff_6 (1.2)
================================ ======================== ========================
top setup, hold slack            +7.237 ps, +8.908 ps     +2.707 ps, +10.321 ps
top power, wire                  423.34 mW, 7.943e5 um    423.43 mW, 7.836e5 um
top cells at synthesis           34,592                   34,566
top clock slew                   31.5 ps                  27.6 ps
top drop, VDD and VSS            1.57%, 1.65%             1.57%, 1.65%
lane (every figure)              as in make_signoff_4     the same, DEF unchanged
flat setup, slow; boundary       +6.7 ps; +15.0 ps        +2.2 ps; +6.7 ps
flat hold, slow and fast         +29.5 ps, +10.1 ps       +29.5 ps, +10.1 ps
skew slow, fast; insertion       83.4, 46.2; 495.1 ps     60.7, 42.6; 478.5 ps
SLVT share lane, top, engine     4.78, 19.47, 8.74%       4.78, 16.98, 8.03%
top mutants, control draw        18 of 20                 19 of 20, 2 proved equivalent
================================ ======================== ========================

Coverage is 98.5% of lines and 96.8% of branches at the top and 99.7% and
99.1% in the lane, as before, and the lane's mutants 26 of 30 and 20 of 20.
The top's worst setup path runs from the ingress inputs to ``in_ready``:
from ``in_bytes[0]`` at sign-off (+2.7 ps) and from ``in_tag[1]`` in the flat
timing (+2.2 ps). The flat timing's worst path across the boundary runs from
the store's ``restore_read_count[5]`` into lane 2's ``u_lane_input.ready``
(+6.7 ps). The utilization (53.2% routed)
and the channels (11.928 um) are those of release 1.1.

The routed DEFs of this build::

    62ed38ca0d02cb95afb3d8f452cc092994744ef340024378ce42c52f4846ab08  match_engine/flow/6_final.def
    7dea95a923a949a76e80bb4dd8b022ea98e03e9fda68dd468ab46bc7f22a04c2  match_lane/flow/9_final.def

The lane's equals that of make_signoff_5. The top's equals that of the working
build on which the views of commit 2fd6020, the flat and ECO figures of
rule_check_4 and integration_trial_4 were made. The routed picture of the top
comes from this run; the lane's picture has the same bytes as before.

Not run: sign-off's release bars (``--release``), which compare every figure
with the record and need a run of their own after this one wrote it.
