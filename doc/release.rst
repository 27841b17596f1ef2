Release 1.1
===========

Release 1.1 of match_engine is commit bcfd9d5. It was built from a clean
checkout of that commit and judged by ``make signoff`` in one call, with
``--record`` (run record make_signoff_4). Sign-off's release bars
(``--release``, under which nothing may stay open and every figure is compared
with that record) passed on both levels in a second clean build, ``make
signoff`` in one call from a checkout of commit 9911bf0, which changes only
records, documents and the routed picture (run record make_signoff_5). The integration notes (Integrating match_engine)
tell the chip team how to place, power, route and time the block.

Changes since release 1.0
-------------------------

Release 1.0 (commit 5e5d4ba, run record make_signoff_3) left one item open:
the manufacturability rule check of the routed top found one clock trunk wire
piece off its layers. Release 1.1 changes only the top's ECO stage. A trunk
net that keeps such a piece into a second reroute round has the cell nearest
to the piece moved by two sites, and its nets are routed again (run record
rule_check_3). In this layout one clock buffer moved by 0.108 um, and the
committed views were written again from the new layout. The RTL, the lane and
every other stage are unchanged.

Views
-----

``make handoff`` writes the views from the routed databases into
``build/handoff``. The abstract, the timing views and the stand-alone
constraints are also committed in ``views/match_engine``, and sign-off's
rebuilt check holds them equal to the ones that ``make handoff`` writes.

=============================== ============ ===================================================
View                            Committed    Source
=============================== ============ ===================================================
match_engine.gds                no           routed top with the lanes' GDS merged in
match_engine.lef                yes          abstract of the routed top, reserved M7 tracks open
match_engine_slow.lib           yes          timing view, SS 0.63 V 100 C, slow corner alone
match_engine_typical.lib        yes          timing view, TT 0.70 V 25 C, typical corner alone
match_engine_fast.lib           yes          timing view, FF 0.77 V 0 C, fast corner alone
match_engine.func.sdc           yes          stand-alone constraints, functional mode
match_engine.scan_shift.sdc     yes          stand-alone constraints, scan shift mode
match_engine.v, match_lane.v    no           routed netlists of the top and the lane
match_*_CORNER.spef             no           parasitics of each level, one file a corner
dfm_rules.py, rule_check.py     no           manufacturability rule scripts, with a README
=============================== ============ ===================================================

The tools that built them, with their versions and the step each one runs,
are listed in tools/README.rst. The kit is ASAP7 with the platform of the
layout flow under ``$FLOW_HOME``.

Results
-------

Both levels ended in SIGNOFF PASS in that run, the lane
with 28 checks and the top with 30, with both die-area goals met, and every
project check passed, the rule check of both routed levels among them.

=============================== ===================================================
Figure                          make_signoff_4
=============================== ===================================================
Clock                           core_clk 909 ps (1.1 GHz), fabric_clk 1,250 ps
Setup, hold slack (lane)        +26.8 ps, +9.55 ps
Setup, hold slack (top)         +7.2 ps (``in_tag`` to ``in_ready``), +8.9 ps
Flat setup, hold (engine)       +6.7 ps at the slow corner, +10.1 ps at the fast one
Clock skew, insertion           83.4 ps (slow), 46.2 ps (fast), 495.1 ps
Outline                         508.14 x 254.07 um, lane 155.79 x 119.88 um
Static drop                     lane 0.74% of 1%, top 1.57% and 1.65% of 2%
Power on the workload           423.3 mW (estimate, macros typical-only)
Throughput, latency             1.0 byte a cycle a lane, 48 cycles with spread 0
Restore of a 4 KB tail          1,318 to 1,369 cycles
DRC, LVS                        clean at both levels
=============================== ===================================================

The README's targets table gives every figure of the run against its limit.

Known limitations
-----------------

Nothing is open in ``signoff/pending``. The items below are limits of the
views or of what was checked.

* Every memory of the design (the top's four 256x256 store macros and each
  lane's register files and window macros) has a typical-only view in the kit.
  Their delays and checks carry 10% each way at every corner, and every timing
  and power figure that passes through them is an estimate.
* The chip's registers that capture ``out_data`` must be clocked no later
  than the block's reference register's early arrival, or the chip pads those
  paths: the integration trial clocked one at the late arrival, 39.1 ps after
  it at the fast corner, and it missed hold by 3.6 ps (run records
  integration_trial_2 and, on the layout of release 1.1, integration_trial_3).
* Timed alone with the stand-alone constraints, the block reads its worst hold
  5.0 ps on the safe side of sign-off (integration_trial_3). That difference has not been traced.
* The specification gives no figure for the chip's share of the static drop.
* The integration trial checked no DRC deck, LVS, antennas or drop of the
  chip, timed the fabric clock's ports and the scan shift mode only on the
  block alone, and clocked the chip's registers by latencies rather than a
  built tree.
* Some mutants survive the bench: 4 of 30 in the lane's draw and 2 of 20 in
  the top's control draw. Each changes no port, for a reason given in the
  testbench notes (section Surviving mutants), and the check's own proof does
  not settle them within its time.
* The top's routed timing repair takes 48 rounds, most of them on pins near
  the slew limit with the flow's 10% margin, so its routing stage takes about
  45 minutes on eight threads.
