Release 1.2
===========

Release 1.2 of match_engine is commit 3914571. It was built from a clean
checkout of that commit and judged by ``make signoff`` in one call, with
``--record`` (run record make_signoff_6). Sign-off's release bars
(``--release``, under which nothing may stay open and every figure is compared
with that record) passed on both levels in a second clean build, ``make
signoff`` in one call from a checkout of commit a41de19, which changes only
records, documents and the routed picture (run record make_signoff_7). The
integration notes (Integrating match_engine) tell the chip team how to place,
power, route and time the block.

Changes since release 1.1
-------------------------

Release 1.1 (commit bcfd9d5, run records make_signoff_4 and make_signoff_5)
had three faults in the RTL and one in the sign-off flow. The mended RTL gives
a new layout of the top, with its ports at new positions along their edges
(pin map in the integration notes). The lane is unchanged, to the byte of its
routed DEF.

* An ``in_last`` beat without bytes no longer carries byte lane 0 of
  ``in_data`` into its flush item, which had set bit 23 of the end token
  (internal flush) when ``in_data[0]`` was 1.
* A fabric reset in the cycle after the link's fabric half went up, before it
  raised the acknowledge, left the spill and fill link down until a core
  reset. A second reset 16 or 17 fabric edges after a short one met that
  cycle. The link now comes up after any spacing of two resets, and the first
  header keeps to the interface specification's restart table.
* The link FIFOs' storage enables no longer take the fabric reset, which
  asserts between edges and could have left a fill word half written behind a
  valid pointer. At the edge that first sees a fabric reset, the fill FIFO may
  take the beat on the port (top level design, Resets).
* Scan shift now runs on the netlists handed over, the routed lane and the top
  after its ECO stage. Releases 1.0 and 1.1 had shifted the placed lane and the
  top after its clock stage.
* The top's ECO stage moves a cell to another row where a trunk wire piece
  reaches an M6 track past its pin, and repairs slews, setup and hold once
  more after its reroute rounds, sizing up the register that launches a
  failing path (run record rule_check_4).
* The testbench's backlog run starts with ragged beats (bytes above
  ``in_bytes`` set at random) and its resets run ends with 93 pairs of resets
  across the link's restart. Both fail on release 1.1 and pass now (run record
  function_2).
* The specification closes gaps at the ports: beats held until the transfer,
  ignored and zero bits, the byte-presence rule under back-pressure, end
  tokens of empty ``in_last`` beats and internal flushes, the edges after a
  reset, chained fabric resets, and the start of the restore limit.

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

Both levels ended in SIGNOFF PASS in that run, the lane with 28 checks and
the top with 30, with both die-area goals met, and every project check
passed: the rule check of both routed levels, the flat timing and skew, the
layout targets, scan shift of the hand-off netlists and the four-state reset
check, each with its bad-input cases.

=============================== ===================================================
Figure                          make_signoff_6
=============================== ===================================================
Clock                           core_clk 909 ps (1.1 GHz), fabric_clk 1,250 ps
Setup, hold slack (lane)        +26.8 ps, +9.55 ps
Setup, hold slack (top)         +2.7 ps (``in_bytes`` to ``in_ready``), +10.3 ps
Flat setup, hold (engine)       +2.2 ps at the slow corner, +10.1 ps at the fast one
Clock skew, insertion           60.7 ps (slow), 42.6 ps (fast), 478.5 ps
Outline                         508.14 x 254.07 um, lane 155.79 x 119.88 um
Static drop                     lane 0.74% of 1%, top 1.57% and 1.65% of 2%
Power on the workload           423.4 mW (estimate, macros typical-only)
Throughput, latency             1.0 byte a cycle a lane, 48 cycles with spread 0
Restore of a 4 KB tail          1,318 to 1,369 cycles
Scan shift                      20 and 104 chains of the hand-off netlists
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
  paths: the integration trial clocked one at the late arrival, 38.7 ps after
  it at the fast corner, and it missed hold by 9.6 ps (run record
  integration_trial_4; 3.6 ps on the layout of release 1.1).
* Timed alone with the stand-alone constraints, the block reads its worst hold
  5.2 ps on the safe side of sign-off's (integration_trial_4). That difference
  has not been traced.
* The specification gives no figure for the chip's share of the static drop.
* The integration trial checked no DRC deck, LVS, antennas or drop of the
  chip, timed the fabric clock's ports and the scan shift mode only on the
  block alone, and clocked the chip's registers by latencies rather than a
  built tree.
* Some mutants survive the bench: 4 of 30 in the lane's draw and 1 of 20 in
  the top's control draw, where the check's proof shows two more equivalent. Each changes no port, for a
  reason given in the testbench notes (section Surviving mutants), and the
  check's own proof does not settle them within its time.
* The top's routed timing repair takes 48 rounds, most of them on pins near
  the slew limit with the flow's 10% margin, and ends short of its target.
* The reset pairs of the testbench run at one phase of the two clocks on an
  idle link, so no chain of fabric resets cuts a command and the latest edge
  after a chain is not exercised. The fault in the link FIFOs' enables needs a
  reset edge inside a flop's capture window, which no simulation here shows.
