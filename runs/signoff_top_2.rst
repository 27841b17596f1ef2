Top sign-off on the new grid, early checkpoint counters and the ECO stage
=========================================================================

``signoff run signoff/match_engine.toml --record`` ran whole on the top built
from commit efe87cb in a work tree of the project (the settings file there
had the comment that the next commit rewrote, and no other difference). The
lane's views, GDS and sign-off run were those of make_signoff_1, whose lane
DEF is identical to this build's. The verdict was SIGNOFF FAIL with 26 checks
passing. Its one failed check, electrical, failed only on the stale pending
row for slews, which is now removed, and two checks stayed open.

.. code-block:: text

    PASS  ir           drop/VDD 1.4384 % (at most 2), 10.1 mV at u_lane3
                       drop/VSS 1.4479 % (at most 2), 10.1 mV at u_lane0
    PASS  drc          ran 258 rules; 0 judged markers (146,361 in 17 rules that stock blocks break)
    PASS  routing      6 of 6 items passed
    PASS  levels       1 of 1 items passed
    FAIL  electrical   fail pending/slew/*: nothing fails under the pending row
    OPEN  slack        setup/func/SS: -0.020795 ns, u_store.checkpoint_written[1]/QN to u_lane0/checkpoint_ready;
                       4 of 19339 endpoints miss, by 0.05061 ns in all
    OPEN  clocks       slew/func/TT: 62.149 ps (at most 60), u_parser.next_data[112]/CLK; 69 of 8517 pins over
    SIGNOFF FAIL match_engine (not signed off): 26 passed; failed: electrical; open: slack, clocks

================================ ===================== ===================== =====================
Figure                           signoff_top_1         make_signoff_1        signoff_top_2
================================ ===================== ===================== =====================
Static drop VDD, VSS             3.46%, 3.10%          1.29%, 1.96%          1.44%, 1.45%
DRC markers judged               72,342                0                     0
Pins over the slew limit (SS)    38                    39                    0
Setup slack, slow corner         -12.4 ps              -17.0 ps              -20.8 ps
Hold slack, fast corner          +7.6 ps               +9.9 ps               +7.8 ps
Clock slew at registers (TT)     70.7 ps               62.05 ps              62.1 ps
Power on the workload            422.2 mW              422.2 mW              422.2 mW
================================ ===================== ===================== =====================

The static drop is the one that the own estimate gave (1.41% and 1.42%, see
top_grid_1). The slews were cleared by the ECO stage, which added 52 buffers on
51 nets and routed 103 nets again with every other cell locked, once the
layout tool's crosstalk cures were turned off there (in a trial with them it
added 1,365 buffers and left 245 router markers). The scan enable trees kept
their clock-stage repair.

The store's checkpoint counters now take their clock one buffer early (408
ps against 441 ps in make_signoff_1), but the path from them to the lane's
``checkpoint_ready`` came out 43 ps slower than in make_signoff_1 (426 ps
against 383 ps from the clock pin), after the setup repairs of the earlier
stages mapped its last gates differently (an OA21x2 driving 14 fF, then a
NOR2x2 and a BUFx12f driving the 19 fF wire to the lane). The routed repair judges on
parasitics without the kit's extraction rules and read this path at -47 ps,
where its rounds were undone for routing markers or too little gain. A setup
repair added to the ECO stage on extracted parasitics changed nothing (it
stopped at ``in_ready``, which it reads at -48 ps and sign-off at the top
alone meets), so it was taken out again and is not in this layout.

The clock slew is that of the parser's tree, whose leaves in the crowded
parser fence reach 80 to 95 ps at the slow corner, although the tree builder
aims at 37.5 ps where rows have room. Smaller sink clusters were tried on the
clock stage alone (20 and 12 sinks, 20 and 12 um): the merge's tree improved
from 132 to 65 ps at the slow corner, the parser's stayed at 88 to 93 ps, and
no layout was routed with them.

The project's own checks on this layout: flat setup -58.4 ps at the slow
corner (in_ready; -24.8 ps across the boundary), flat hold +6.1 ps at the fast
corner, clock skew through the hierarchy 157.5 ps (114.4 ps over registers),
rule check lane 1 and top 67 trunk pieces, scan shift passing through all 104
chains, the reset check passing in RTL and netlist.
