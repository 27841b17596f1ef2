Integrating match_engine
========================

``match_engine`` is the Deflate match engine of the offload processor. It
takes tagged byte streams on a 64-bit ingress port on its west edge and sends
LZ77 literals and length/distance pairs on a 128-bit egress port on its east
edge, one 32-bit token slot for each of its four lanes. Streams that do not fit
in its context store go to chip memory over the spill and fill ports on its
north edge, on a second clock. The chip places four engines.

The block is hard: four ``match_lane`` partitions, four 256x256 store macros
and the top's own logic, routed on M1 to M7, with the power grid on M8 and M9.
The chip team receives it as a GDS, an abstract, timing views at three corners,
netlists, parasitics and constraints, and uses them without changing the
block. This document gives what the chip needs to place, power, route and time
it. Figures carry the run they come from. The views in ``views/match_engine``
were written from the layout of commit bcfd9d5 (release 1.1, the 941-row
outline), and the outline, pins and clock figures below come from the files
that ``make handoff`` generates from that layout, so they are regenerated with
them.

Hand-off
--------

``make handoff`` writes everything into ``build/handoff`` from the routed
databases.

=============================== ===================================================================
File                            What it is
=============================== ===================================================================
match_engine.gds                the block with the lanes merged in; the store and lane macros have
                                no layout in the kit, so their cells are empty
match_engine.lef                the abstract (see Abstract)
match_engine_slow.lib           timing view, slow corner (SS, 0.63 V, 100 C)
match_engine_typical.lib        timing view, typical corner (TT, 0.70 V, 25 C)
match_engine_fast.lib           timing view, fast corner (FF, 0.77 V, 0 C)
match_engine.func.sdc           standalone constraints of the functional mode
match_engine.scan_shift.sdc     standalone constraints of the scan shift mode
match_engine.v, match_lane.v    netlists of the top, without fill and tap cells, and of the lane
match_engine_CORNER.spef        parasitics of the top, one file for each corner
match_lane_CORNER.spef          parasitics of the lane, one file for each corner
dfm_rules.py, rule_check.py     the manufacturability rule scripts (see Manufacturability rules)
abstract.json, pin_map.rst      what the abstract holds, and its pin map as a table
reserved_tracks.rpt             whether a chip wire fits on every reserved M7 track of the layout
README.rst                      the views and a note on running the rule scripts at chip level
=============================== ===================================================================

The abstract, the timing views and the constraints are also committed in
``views/match_engine``, each with its generator named in its first line.
``make handoff-views`` refreshes them, and sign-off's rebuilt check holds them
equal to what ``make handoff`` writes.

Each timing view is written in a session that loads only its own corner,
because with several corners loaded the fast view would take the slow
clock-to-output. Its constraints are the block's functional ones without the
port driver, which would otherwise be counted into every arc. The kit has one
extraction corner, so the three SPEF files of a level hold the same
extraction, made with the kit's extraction rules and its cut resistances, as
sign-off extracts.

The kit gives the memories (the top's four 256x256 store macros and each
lane's register files and window macros) a typical view only. Their delays
and checks carry 10% each way at every corner, and every figure that passes
through them, in the timing views as in this document, is an estimate. The
power figures rest on them too.

Outline and placement
---------------------

The outline is 508.14 x 254.07 um, 129,103 um2 (``build/handoff/abstract.json``,
layout of commit bcfd9d5 of release 1.1).

The block must be placed in R0 with its origin on a multiple of 0.768 um in x
and of 2.16 um in y. In x that keeps its M5 and M7 tracks on the chip's own
(0.768 um is a whole number of M5 pitches and of reserved-track periods), so
its pins are on the chip's tracks and its reserved M7 tracks coincide with the
chip's. In y it keeps the M4 pins on the chip's M4 tracks and the block on the
chip's rows.

Abstract
--------

The abstract (``match_engine.lef``, class BLOCK) has 683 signal pins and the
two supply pins.

* Every signal pin is a single shape on its planned edge and layer, which
  ``make handoff`` checks against the Floorplan document's pin plan.
* ``VDD`` and ``VSS`` are the M9 straps (see Power).
* M1 to M8 are blocked over the whole outline. M8 carries the block's bus
  straps, so the chip routes nothing there either. M9 is not blocked.
* M7 is blocked except for a slot of 0.096 um centred on every reserved track
  (see Reserved M7 tracks). The strips between slots carry ``DESIGNRULEWIDTH
  0.032``, so a router spaces a wire on the track from them as from an M7 wire
  of minimum width, which is what the block has on the neighbouring tracks.

The layout tool writes the abstract with every layer blocked whole, and
``scripts/handoff_views.py`` opens the slots in it.

Pin map
~~~~~~~

The table is ``build/handoff/pin_map.rst`` of the layout of commit bcfd9d5
(release 1.1). Positions are the pin centres along the edge, in um from the
south-west corner, and each pin is 0.024 um wide on M4 and M5 and 0.032 um on
M7.

================== ===== ================ ===================
Edge               Layer Ports (pins)     Along the edge (um)
================== ===== ================ ===================
west (x = 0)       M4    in_data (64)     121.260 to 133.452
west (x = 0)       M4    in_tag (6)       124.620 to 129.708
west (x = 0)       M4    in_bytes (4)     125.100 to 125.484
west (x = 0)       M4    in_valid (1)     126.252
west (x = 0)       M4    in_ready (1)     126.348
west (x = 0)       M4    in_config (1)    126.636
west (x = 0)       M4    in_last (1)      129.804
east (x = 508.14)  M4    out_data (128)   83.724 to 164.748
east (x = 508.14)  M4    out_valid (1)    126.348
east (x = 508.14)  M4    out_ready (1)    126.444
north (y = 254.07) M5    spill_data (128) 209.100 to 341.388
north (y = 254.07) M5    fill_data (128)  264.876 to 299.916
north (y = 254.07) M5    fill_valid (1)   312.492
north (y = 254.07) M5    fill_ready (1)   312.588
north (y = 254.07) M5    fill_last (1)    312.780
north (y = 254.07) M5    spill_header (1) 342.924
north (y = 254.07) M5    spill_ready (1)  343.692
north (y = 254.07) M5    spill_valid (1)  344.844
north (y = 254.07) M7    fabric_clk (1)   254.096
south (y = 0)      M5    scan_out (104)   200.940 to 307.116
south (y = 0)      M5    scan_in (104)    202.860 to 305.196
south (y = 0)      M5    scan_en (1)      284.076
south (y = 0)      M5    core_rst_n (1)   299.436
south (y = 0)      M5    fabric_rst_n (1) 307.212
south (y = 0)      M7    core_clk (1)     254.096
================== ===== ================ ===================

Clocks
------

=========== ========= ====================== ===== ==============================================
Clock       Period    Uncertainty            Pin   Registers
=========== ========= ====================== ===== ==============================================
core_clk    909 ps    27 ps setup, 8 ps hold south lanes, parser, store, merge, core side of the
                                                   spill and fill FIFOs
fabric_clk  1,250 ps  38 ps setup, 8 ps hold north fabric side of the spill and fill FIFOs
=========== ========= ====================== ===== ==============================================

The clocks are asynchronous to each other. Both trees are built inside the
block from its clock pins, so the chip delivers each clock to one pin. Its
insertion delay, from the pin to the block's own registers, is given below as
the mean over the top's registers (views of the layout of commit bcfd9d5 of
release 1.1, ``build/match_engine/flow/views/clock_CORNER.txt``). The lanes'
registers and macros are inside the timing view's clock tree paths
(``min_clock_tree_path`` and ``max_clock_tree_path`` of the clock pin), which
the table also gives at the smallest input slew.

=========== ======= ========================= ======= ===================================
Clock       Corner  Top's registers, spread   Mean    View's clock tree paths
=========== ======= ========================= ======= ===================================
core_clk    slow    397.1 to 466.0 ps         430.6   369.7 to 489.1 ps
core_clk    typical 302.9 to 349.8 ps         325.7   285.4 to 369.0 ps
core_clk    fast    249.6 to 283.6 ps         265.9   238.3 to 302.5 ps
fabric_clk  slow    88.1 to 99.8 ps           92.6    84.3 to 103.5 ps
fabric_clk  typical 65.1 to 75.3 ps           70.1    62.8 to 77.8 ps
fabric_clk  fast    52.3 to 62.4 ps           57.7    50.6 to 64.2 ps
=========== ======= ========================= ======= ===================================

The chip must clock the registers that exchange data with the block at the
block's mean arrival after its own arrival at the block's pin, because every
port budget below is measured from a register at that mean. For example, at
the slow corner a chip register that drives ``in_tag`` is clocked about 431 ps
after the clock edge reaches ``core_clk``. Inside the block the top's registers
spread over 68.9 ps at the slow corner. Through the lanes the skew of
``core_clk`` is 83.4 ps over every sink, each macro counted at its planned
offset, and also 83.4 ps over registers alone, with an insertion delay of
495.1 ps. The raw spread over every sink, with the macros as they are, is
104.7 ps. At the fast corner the skew is 46.2 ps (flat skew check, layout of
commit bcfd9d5 of release 1.1). The chip balances against the block's mean,
not its spread.

Port budgets
------------

Every port is timed against the clock of its own domain, and its budget is
the time outside the block, measured from the block register nearest its
tree's mean arrival. The budgets assume a ``BUFx4_ASAP7_75t_L`` driving every
input, 5 fF on every output, the clock uncertainty above and derates of 0.95
and 1.05 on every cell and net (0.90 and 1.10 on the typical-only macros).

===================================================== ===== ========== ======= =======================
Ports                                                 Dir   Clock      Outside In the standalone SDC
===================================================== ===== ========== ======= =======================
in_valid, in_data, in_tag, in_bytes, in_last,         in    core_clk   360 ps  821.4 max, 247.7 min
in_config
in_ready                                              out   core_clk   360 ps  -101.4 max, -247.7 min
out_valid, out_data                                   out   core_clk   410 ps  -51.4 max, -247.7 min
out_ready                                             in    core_clk   410 ps  871.4 max, 247.7 min
spill_valid, spill_data, spill_header, fill_ready     out   fabric_clk 625 ps  523.8 max, -53.0 min
spill_ready, fill_valid, fill_data, fill_last         in    fabric_clk 625 ps  726.2 max, 53.0 min
scan_in, scan_out of chains 0 to 99, 100 to 103       both  core_clk,  360 ps, as the data ports
                                                            fabric_clk 625 ps
===================================================== ===== ========== ======= =======================

The standalone SDC (``match_engine.func.sdc``) states each budget as a number
against the clock edge at the block's pin, so it needs neither the netlist's
register names nor a procedure. It adds the reference register's arrival to
every budget, as sign-off counts it: the slow corner's late arrival (461.4 ps
for ``core_clk``) to maximum delays and the fast corner's early arrival
(247.7 ps) to minimum ones (layout of commit bcfd9d5 of release 1.1). It
therefore times setup at the slow corner and hold at the fast corner as
sign-off does, and reads too tight at the other corners.

Timed alone with this file (run record integration_trial_3), the block reads
+6.7 ps on ``in_tag`` to ``in_ready``, +3.6 ps on ``out_valid`` and +9.2 ps
into the parser's input registers at the slow corner, and +3.9 ps of hold at
the fast corner (``fill_data`` into the fill FIFO). On the same layout
sign-off reads +7.2 ps of setup and +8.9 ps of hold, and the engine timed flat
+6.7 ps and +10.1 ps. The file is on the safe side of sign-off by 5.0 ps on
hold; that difference has not been traced to a path of sign-off's report.

From the inputs to in_ready
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``in_ready`` answers the beat on the port in the same cycle, so it is a
combinational function of ``in_tag``, ``in_config``, ``in_bytes`` and
``in_last``, besides flops of the parser. The two 360 ps budgets leave
909 - 360 - 360 - 27 = 162 ps inside the block for that path (Top level
design document, sections Port handshake and Sizes). In the slow view, at the smallest slew and load,
the arcs to ``in_ready`` take up to 145 ps from ``in_tag``, 132 ps from
``in_bytes``, 90 ps from ``in_last`` and 105 ps from ``in_config``. From the
clock, ``in_ready`` leaves the block 831 ps after the edge at ``core_clk`` at
the slow corner (550 ps at the earliest), 607 ps at the typical corner and
483 ps at the fast one. The latest of these comes through the parser's port
gating, which includes the synchronized core reset. In the standalone SDC an
``in_tag`` that arrives at 821.4 ps must give ``in_ready`` by
909 + 101.4 - 27 = 983.4 ps. This is the block's worst path at sign-off
(+7.2 ps).

The chip must therefore present ``in_tag`` and the other inputs early in the
cycle and take ``in_ready`` late. The hold side of the inputs is large: the
slow view asks ``in_tag`` to stay for up to 346 ps after the edge at the pin,
272 ps at the typical corner and 227 ps at the fast one, because the block's
registers are clocked that much later.

Resets
------

============ =========== ====================================================================
Reset        Domain      Release
============ =========== ====================================================================
core_rst_n   core_clk    two-stage synchronizer in the block; must reach it within one core
                         period (909 ps from the pin, no input delay)
fabric_rst_n fabric_clk  two-stage synchronizer in the block; must reach it within one fabric
                         period (1,250 ps)
============ =========== ====================================================================

Both resets are low active, assert asynchronously and release through the
block's own synchronizers, so the chip needs no reset timing beyond the bound
above. ``in_ready`` and ``out_valid`` fall as soon as ``core_rst_n`` asserts,
and ``spill_valid`` and ``fill_ready`` as soon as ``fabric_rst_n`` asserts.

Each reset may assert alone, for any length. A core reset alone clears every
stream context, while the fabric side first closes the command in flight: it
pads a cut spill to its 256 beats and takes and drops the rest of a fill up to
``fill_last``, so chip memory never sees a short command. A fabric reset alone
resets the chip-memory side and empties the FIFOs, and the core then sends the
unconfirmed spill and the cut fill or sync again from their headers.

The ports take a transfer again a few edges after the reset pin rises, and a
data beat that opens a segment waits longer, while the lanes clear their hash
banks. The interface specification (Resets) gives both edges and the rest of
the reset behaviour.

Scan
----

Full scan uses 104 chains of at most 400 flops, with ``scan_en`` shared by
all of them.

=========== ========== ========================== ============================
Chains      Clock      Registers                  Flops a chain
=========== ========== ========================== ============================
0 to 79     core_clk   lane i takes 20i to 20i+19 371 or 372
80 to 99    core_clk   the top                    363 to 367
100 to 103  fabric_clk the top                    268 or 269
=========== ========== ========================== ============================

In shift mode both clock pins run at 100 MHz with ``scan_en`` high, and
every scan port has 3 ns outside against the clock of its chain
(``match_engine.scan_shift.sdc``). The scan flops have only an inverting
output, so every chain inverts at each flop. In functional mode ``scan_en``
must be held low, and the scan ports keep the budgets of their clock's data
ports, since the scan flops time their scan input whatever ``scan_en`` is.

Power
-----

The supply pins are the block's M9 straps, 2 um wide on a 12.5 um pitch, VDD
first at x = 3.205 um from the west edge and VSS 6.25 um east of each VDD
strap. There are 41 VDD straps from y = 1.071 to 252.999 um and 40 VSS straps
from y = 1.071 to 253.218 um (abstract of the layout of commit bcfd9d5 of
release 1.1). The chip joins them at M9, and the plan feeds them at bumps on a
50 um pitch for each rail, four straps of a rail between bumps. Under M9 the
block has its own M8 bus straps and via stacks down to the top's M5 straps and
the lanes' M5 straps.

============================================== ======================== ==============
Figure                                         Value                    Run
============================================== ======================== ==============
Power on sign-off's workload                   423.3 mW                 make_signoff_4
Current per rail at 0.7 V                      about 605 mA             make_signoff_4
Current per bump, 50 bumps a rail              about 12 mA              make_signoff_4
Static drop of the top, VDD and VSS            1.57%, 1.65% of 2%       make_signoff_4
Static drop of the lane                        0.74% of 1%              make_signoff_4
============================================== ======================== ==============

Of the 3% of static drop per rail that the specification allows, the block
spends all of it below its M9 straps, 2% in the top and 1% in each lane, and
sign-off measures it from the M9 straps. Whatever the chip loses between its
bumps and the M9 straps is the chip's own share, on top of the 3%. The
specification gives no figure for that share, so it must be agreed. Nearly all
of the power is the macros' (405.9 mW), whose views are typical only, so these
figures are estimates.

Reserved M7 tracks
------------------

The chip's buses cross the block on M7, on the reserved tracks. They are the
tracks of the M7 grid (first track 0.016 um from the block's west edge, pitch
0.064 um) with indices 3, 7, 11 and so on, at x = 0.208 um plus multiples of
0.256 um from the west edge: 1,985 tracks over the 508.14 um outline. The
block keeps every shape off them by at least the M7 spacing from a wire of the
track's width, and ``make handoff`` checks that on the routed layout
(``reserved_tracks.rpt``: 0 of 1,985 blocked, layout of commit bcfd9d5 of
release 1.1). The abstract opens each of them over the whole height
(``abstract.json``: 1,985 of 1,985 open). The last slot runs 0.02 um past the
east edge and is open up to it. A bus wire must be 0.032 um wide on the
track's centre line, and it enters M7 outside the outline, since every layer
below is blocked over the block.

In all three integration trials (see below) eight nets from registers south of
the block to registers north of it routed straight across on reserved tracks,
with no router marker.

Manufacturability rules
-----------------------

The block was built under a tightening of the kit's rules that the product
takes from its defect data (Floorplan document, section Manufacturability
rules): a site of padding on each side of every cell with six or more signal
pins, the reserved M7 tracks, and clock trunk nets held to M6 and M7 at the
top. ``dfm_rules.py`` reads the installed kit and writes those settings, and
``rule_check.py`` counts the faults of each rule in a DEF. The README of the
hand-off gives their command lines at chip level. There the padding count
applies to the chip's own cells, the trunk count to the clock ports given to
it, and the reserved-track count lists the chip's own shapes on those tracks,
which over the block are its bus wires. In the first integration trial it
counted 27 such shapes, whose examples are bus and clock wires.

Integration trial
-----------------

``make integration-trial`` (outside CI) reads the hand-off as the chip team
will. It places the abstract in a chip with 200 um around it, joins its
supplies at M9, routes the bus above and registers to ``in_tag``, ``in_ready``
and ``out_data[3:0]``, and times each path at every corner through the timing
view and through the block's own netlists and parasitics. The first trial ran
on the layout of make_signoff_2, in a chip of 920.832 x 660.960 um, and its
record is the run record integration_trial_1. The two agree within 0.7 ps on
every path at every corner, once the timing views carry the block's derates on
their delay arcs, and with the chip's registers clocked at the block's
reference arrival every path meets (the least is 18.9 ps of hold from the
block to ``in_ready``'s register at the fast corner). The second trial, on the
layout of commit 7300077 in a chip of 909.312 x 656.640 um (run record
integration_trial_2), joined all 81 supply pins at M9, routed the bus across
on reserved tracks with no marker, and found view and flat block within 0.5 ps
on every path at every corner. One chip path misses there: ``out_data`` into a
chip register at the fast corner, by 3.6 ps of hold. The third trial, on the
layout of commit bcfd9d5 (release 1.1) in the same chip (run record
integration_trial_3), had the same outcome: all 81 supply pins joined, the bus
on reserved tracks with no marker, view and flat block within 0.5 ps, and the
same miss of 3.6 ps on ``out_data``'s hold at the fast corner. The trial
checks hold at the late arrival of the block's reference, 39.1 ps after the
early one, while the block's budget of 0 ps counts from the early arrival, as
sign-off does, and the block meets it. A chip that clocks the registers that
capture ``out_data`` later than the block's reference early arrival must pad
those paths by that much on its side.

Open items
----------

Nothing of the block stands open in ``signoff/pending`` at release 1.1. For
the chip, one item is open: the specification gives no figure for the chip's
share of the static drop.
