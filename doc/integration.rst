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
were written from the layout of commit 3914571 (the 941-row outline), and the
outline, pins and clock figures below come from the files that ``make
handoff`` generates from that layout, so they are regenerated with them.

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
layout of commit 3914571).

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

The table is ``build/handoff/pin_map.rst`` of the layout of commit 3914571.
Positions are the pin centres along the edge, in um from the south-west
corner, and each pin is 0.024 um wide on M4 and M5 and 0.032 um on M7.

================== ===== ================ ===================
Edge               Layer Ports (pins)     Along the edge (um)
================== ===== ================ ===================
west (x = 0)       M4    in_data (64)     121.164 to 133.644
west (x = 0)       M4    in_tag (6)       125.676 to 129.804
west (x = 0)       M4    in_config (1)    126.540
west (x = 0)       M4    in_valid (1)     126.636
west (x = 0)       M4    in_ready (1)     127.116
west (x = 0)       M4    in_bytes (4)     129.996 to 130.380
west (x = 0)       M4    in_last (1)      130.476
east (x = 508.14)  M4    out_data (128)   86.412 to 163.212
east (x = 508.14)  M4    out_valid (1)    126.060
east (x = 508.14)  M4    out_ready (1)    126.156
north (y = 254.07) M5    spill_data (128) 207.660 to 305.100
north (y = 254.07) M5    spill_header (1) 210.732
north (y = 254.07) M5    spill_ready (1)  211.116
north (y = 254.07) M5    spill_valid (1)  211.212
north (y = 254.07) M5    fill_last (1)    212.748
north (y = 254.07) M5    fill_ready (1)   212.844
north (y = 254.07) M5    fill_valid (1)   215.724
north (y = 254.07) M5    fill_data (128)  247.980 to 294.540
north (y = 254.07) M7    fabric_clk (1)   254.096
south (y = 0)      M5    scan_out (104)   200.940 to 307.116
south (y = 0)      M5    scan_in (104)    202.860 to 305.196
south (y = 0)      M5    core_rst_n (1)   208.620
south (y = 0)      M5    fabric_rst_n (1) 208.716
south (y = 0)      M5    scan_en (1)      284.748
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
the mean over the top's registers (views of the layout of commit 3914571,
``build/match_engine/flow/views/clock_CORNER.txt``). The lanes' registers and
macros are inside the timing view's clock tree paths (``min_clock_tree_path``
and ``max_clock_tree_path`` of the clock pin), which the table also gives at
the smallest input slew.

=========== ======= ========================= ======= ===================================
Clock       Corner  Top's registers, spread   Mean    View's clock tree paths
=========== ======= ========================= ======= ===================================
core_clk    slow    405.8 to 462.1 ps         434.1   351.2 to 472.4 ps
core_clk    typical 304.4 to 345.6 ps         328.2   270.3 to 358.0 ps
core_clk    fast    246.5 to 278.7 ps         268.0   224.8 to 295.3 ps
fabric_clk  slow    94.2 to 100.9 ps          98.0    90.9 to 105.2 ps
fabric_clk  typical 70.2 to 77.6 ps           73.8    68.0 to 79.5 ps
fabric_clk  fast    57.0 to 64.0 ps           60.7    55.5 to 65.6 ps
=========== ======= ========================= ======= ===================================

The chip must clock the registers that exchange data with the block at the
block's mean arrival after its own arrival at the block's pin, because every
port budget below is measured from a register at that mean. For example, at
the slow corner a chip register that drives ``in_tag`` is clocked about 434 ps
after the clock edge reaches ``core_clk``. Inside the block the top's registers
spread over 56.3 ps at the slow corner. Through the lanes the skew of
``core_clk`` is 60.7 ps over every sink, each macro counted at its planned
offset, and also 60.7 ps over registers alone, with an insertion delay of
478.5 ps. The raw spread over every sink, with the macros as they are, is
107.2 ps. At the fast corner the skew is 42.6 ps (flat skew check of ``make
layout-checks``, layout of commit 3914571, run record integration_trial_4).
The chip balances against the block's mean, not its spread.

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
in_valid, in_data, in_tag, in_bytes, in_last,         in    core_clk   360 ps  825.0 max, 250.0 min
in_config
in_ready                                              out   core_clk   360 ps  -105.0 max, -250.0 min
out_valid, out_data                                   out   core_clk   410 ps  -55.0 max, -250.0 min
out_ready                                             in    core_clk   410 ps  875.0 max, 250.0 min
spill_valid, spill_data, spill_header, fill_ready     out   fabric_clk 625 ps  517.8 max, -55.7 min
spill_ready, fill_valid, fill_data, fill_last         in    fabric_clk 625 ps  732.2 max, 55.7 min
scan_in, scan_out of chains 0 to 99, 100 to 103       both  core_clk,  360 ps, as the data ports
                                                            fabric_clk 625 ps
===================================================== ===== ========== ======= =======================

The standalone SDC (``match_engine.func.sdc``) states each budget as a number
against the clock edge at the block's pin, so it needs neither the netlist's
register names nor a procedure. It adds the reference register's arrival to
every budget, as sign-off counts it: the slow corner's late arrival (465.0 ps
for ``core_clk``) to maximum delays and the fast corner's early arrival
(250.0 ps) to minimum ones (layout of commit 3914571). It therefore times
setup at the slow corner and hold at the fast corner as sign-off does, and
reads too tight at the other corners.

Timed alone with this file (run record integration_trial_4), the block reads
+2.2 ps on ``in_tag`` to ``in_ready`` at the slow corner, its worst setup, and
+5.1 ps of hold at the fast corner (``fill_data`` into the fill FIFO).
``out_valid`` and the parser's input registers are not among the five worst
endpoints of that report, the fifth of which reads +8.95 ps. On the same
layout the engine timed flat reads +2.2 ps of setup and +10.1 ps of hold, so
the file is on the safe side of the flat timing by 5.0 ps on hold. That
difference has not been traced to a path.

Sign-off reads +2.7 ps of setup and +10.3 ps of hold on this layout
(make_signoff_6), so the file is on the safe side of sign-off by 5.2 ps on
hold.

From the inputs to in_ready
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``in_ready`` answers the beat on the port in the same cycle, so it is a
combinational function of ``in_tag``, ``in_config``, ``in_bytes`` and
``in_last``, besides flops of the parser. The two 360 ps budgets leave
909 - 360 - 360 - 27 = 162 ps inside the block for that path (Top level
design document, sections Port handshake and Sizes). In the slow view, at the smallest slew and load,
the arcs to ``in_ready`` take up to 149 ps from ``in_tag``, 150 ps from
``in_bytes``, 146 ps from ``in_last`` and 120 ps from ``in_config``. From the
clock, ``in_ready`` leaves the block 920 ps after the edge at ``core_clk`` at
the slow corner (573 ps at the earliest), 681 ps at the typical corner and
547 ps at the fast one. The latest of these comes through the parser's port
gating, which includes the synchronized core reset. In the standalone SDC an
``in_tag`` that arrives at 825.0 ps must give ``in_ready`` by
909 + 105.0 - 27 = 987.0 ps. This is the block's worst path, alone and in the
flat timing of the engine.

The chip must therefore present ``in_tag`` and the other inputs early in the
cycle and take ``in_ready`` late. The hold side of the inputs is large: the
slow view asks ``in_tag`` to stay for up to 337 ps after the edge at the pin,
269 ps at the typical corner and 227 ps at the fast one, because the block's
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
commands that the reset cut again from their headers, as the interface
specification (Resets) lists them.

The ports take a transfer again a few edges after the reset pin rises, and a
data beat that opens a segment waits longer, while the lanes clear their hash
banks. The interface specification (Resets) gives both edges and the rest of
the reset behaviour.

Scan
----

Full scan uses 104 chains of at most 400 flops, with ``scan_en`` shared by
all of them. The flop counts below are those of the hand-off netlists of the
layout of commit 3914571.

=========== ========== ========================== ============================
Chains      Clock      Registers                  Flops a chain
=========== ========== ========================== ============================
0 to 79     core_clk   lane i takes 20i to 20i+19 371 or 372
80 to 99    core_clk   the top                    365 or 366
100 to 103  fabric_clk the top                    301 or 302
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
from y = 1.071 to 253.218 um (abstract of the layout of commit 3914571). The
chip joins them at M9, and the plan feeds them at bumps on a 50 um pitch for
each rail, four straps of a rail between bumps. Under M9 the block has its own
M8 bus straps and via stacks down to the top's M5 straps and the lanes' M5
straps.

============================================== ======================== ==============
Figure                                         Value                    Run
============================================== ======================== ==============
Power on sign-off's workload                   423.4 mW                 make_signoff_6
Current per rail at 0.7 V                      about 605 mA             make_signoff_6
Current per bump, 50 bumps a rail              about 12 mA              make_signoff_6
Static drop of the top, VDD and VSS            1.57%, 1.65% of 2%       make_signoff_6
Static drop of the lane                        0.74% of 1%              make_signoff_6
============================================== ======================== ==============

Of the 3% of static drop per rail that the specification allows, the block
spends all of it below its M9 straps, 2% in the top and 1% in each lane, and
sign-off measures it from the M9 straps. Whatever the chip loses between its
bumps and the M9 straps is the chip's own share, on top of the 3%. The
specification gives no figure for that share, so it must be agreed. Nearly all
of the power is the macros' and the lanes' (405.9 mW in make_signoff_6), whose views are typical only, so these
figures are estimates.

Reserved M7 tracks
------------------

The chip's buses cross the block on M7, on the reserved tracks. They are the
tracks of the M7 grid (first track 0.016 um from the block's west edge, pitch
0.064 um) with indices 3, 7, 11 and so on, at x = 0.208 um plus multiples of
0.256 um from the west edge: 1,985 tracks over the 508.14 um outline. The
block keeps every shape off them by at least the M7 spacing from a wire of the
track's width, and ``make handoff`` checks that on the routed layout
(``reserved_tracks.rpt``: 0 of 1,985 blocked, layout of commit 3914571). The
abstract opens each of them over the whole height (``abstract.json``: 1,985 of
1,985 open). The last slot runs 0.02 um past the east edge and is open up to
it. A bus wire must be 0.032 um wide on the track's centre line, and it enters
M7 outside the outline, since every layer below is blocked over the block.

In all four integration trials (see below) eight nets from registers south of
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
same miss of 3.6 ps on ``out_data``'s hold at the fast corner. The fourth, on
the layout of commit 3914571 in the same chip (run record
integration_trial_4), again joined all 81 supply pins and routed the bus on
reserved tracks with no marker, and found view and flat block within 0.7 ps on
every path at every corner. There ``out_data``'s hold misses at the fast and
typical corners, mainly because ``out_data`` now leaves the block earlier. The
trial checks hold at the late arrival of the block's reference, 38.7 ps after
the early one at the fast corner, while the block's budget of 0 ps counts from
the early arrival, as sign-off does, and the block meets it. A chip that
clocks the registers that capture ``out_data`` later than the block's
reference early arrival must pad those paths on its side. Clocked at the late
arrival, as in the trial, they need 9.6 ps at the fast corner and 2.0 ps at
the typical one.

Open items
----------

Nothing of the block stands open in ``signoff/pending``. For the chip, one
item is open: the specification gives no figure for the chip's share of the
static drop.
