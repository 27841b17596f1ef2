Top port paths: in_ready, out_ready and the hold buffers
==========================================================

signoff_top_3 (layout of commit 6853546) failed setup at the slow corner on
two port paths: ``in_tag[1]`` to ``in_ready`` by 11.0 ps and ``out_ready`` into
``u_merge.out_end[2]`` by 4.0 ps (7 endpoints). The record of that run put both
down to the flow's extraction pricing nets about 13% lighter than sign-off.
This record shows that diagnosis was wrong, gives the three causes that the
reports do show, and the fixes.

What was read
-------------

On the routed top of commit 6853546 we timed both paths in one session at the
slow corner with three sources of parasitics: the flow's extraction handed
straight to the timer, the same extraction with the kit's cut resistances
through a SPEF (as the hand-off views take it), and sign-off's own SPEF of
signoff_top_3.

=================================== =============== ================ ==============
Slack at the slow corner (ps)       Flow extraction With cuts (SPEF) Sign-off SPEF
=================================== =============== ================ ==============
in_tag[1] to in_ready               -12.53          -12.53           -11.17
out_ready to u_merge.out_end[2]     -6.23           -6.23            -0.25
=================================== =============== ================ ==============

The flow's extraction reads both paths slightly *worse* than sign-off, not
lighter. Three faults of the flow came out of the reports instead.

1. **The final stage's figures had no wires.** The final stage ran a plain
   extraction, which reaches the timer only through a SPEF, so its figures
   (-1.2 ps setup and -45.5 ps hold on that layout) timed the pins' loads
   alone. That -1.2 ps was the "flow's reading" of signoff_top_3's record. The
   ECO stage, which handed its extraction to the timer, had read in_ready at
   about -12.5 ps and could not mend it by sizing.
2. **The input budgets mixed the corners.** Where both corners are loaded
   (the clock, routing, ECO and final stages), each ``-reference_pin`` budget
   was set as one plain delay carrying the reference register's earliest
   arrival over both corners, which is the fast corner's (254.7 ps, against
   468.5 ps late). At the slow corner every input path then arrived about
   200 ps too early for hold, and hold repair padded them: ``out_ready``'s
   path into the merge had 18 hold buffers in series, about 310 ps at the slow
   corner, and missed setup by 4 ps through them. Sign-off, one corner at a
   time, read that path's hold at +196 ps (slow) and +98 ps (fast) with all the
   buffers in.
3. **The repair rebuilt in_ready's compare into a slower form.** The six gates
   between ``in_tag`` and ``in_ready`` share nodes with the acceptance logic.
   At placement, after the electrical repair, the path read -10.4 ps; the setup
   repair, free to rebuild logic, turned it into seven gates with an OR5x1 of
   40 ps and it read -27.1 ps, and later stages rebuilt it again. The tool's
   highest repair effort gave the same -27.1 ps, and so did synthesis at its
   highest effort (which kept its normal build, rating the other 0.9% worse).

Fixes
-----

* The ECO and final stages extract with the kit's cut resistances and read the
  SPEF at every loaded corner (``extract_for_timing`` in flow/extraction.tcl),
  so the flow's final figures are timed on its wires (commit 1505fa9).
* Where several corners are loaded, an input's budget keeps its reference pin,
  which the timer evaluates at each corner with the launch side's own arrival,
  as sign-off does; an output's keeps the plain delay, whose mixing only makes
  the fast corner's setup and the slow corner's hold read better, where
  neither binds (scripts/port_budgets.tcl, commit 1505fa9). On the layout of
  6853546 the flow then read ``out_ready``'s hold at +197.6 ps (slow) and
  +98.0 ps (fast), equal to sign-off's.
* The top's repairs keep the logic as synthesis built it and close the ends
  within reach when others miss (tools/pnr_top.tcl, set at placement and kept
  in the database); a second setup repair after legalization changes a few
  cells at a time on the failing paths alone (flow/match_engine/place.tcl).

Trials at placement
-------------------

Placement stage alone from the same global placement (commit 6853546's), slow
corner, ideal clocks:

==================================================== ============= ============
Repair settings                                      in_ready (ps) WNS (ps)
==================================================== ============= ============
as before (logic rebuilt freely)                     -27.1         -27.1
highest repair effort                                -27.1         -27.1
area worth 20% per 1% of period, close reachable     -28.2         -57.9
rebuilding of few and small cones                    -15.2         -15.2
logic kept                                           -78.6         -78.6
logic kept, close reachable                          +8.6          -28.5
logic kept, close reachable, then few-cell repair    +8.7          -2.2
==================================================== ============= ============

With the logic kept but no closing of reachable ends, the repair judged the
target out of reach and left the path unsized. With the logic kept, the store's
directory paths missed by up to 28.5 ps once legalization had moved their
repaired cells; the few-cell repair after legalization mended them. A trial in
which the clock stage freed the logic again read in_ready at -29.0 ps at global
routing, where the logic kept through every stage read +4.9 ps, so the setting
stays for all stages.

Figures of the flow
-------------------

================================== ================ ============== ==============
Top, flow's own figures            6853546          budgets only   this change
================================== ================ ============== ==============
placement WNS (in_ready)           -27.1 ps         -27.1 ps       +8.7 ps
hold buffers in the final netlist  3,705            2,412          2,697
final setup WNS                    -1.2 ps (pins)   -23.9 ps       +7.2 ps
final hold WNS                     -45.5 ps (pins)  +10.4 ps       +10.4 ps
SLVT share of the top's cells      10.1%            9.7%           19.5%
================================== ================ ============== ==============

"(pins)": timed on the pins' loads alone, before the first fix. "Budgets only" is the layout of commit 1505fa9 (this record's first two fixes,
from the clock stage on); "this change" adds the kept logic from placement on.
The routed repair of this change took 48 rounds, most of them on pins near the
slew limit with the flow's 10% margin, and the routing stage about 50 minutes.

Sign-off and flat timing of this layout
---------------------------------------

On the layout of commit 760fbcf, ``signoff run --only slack,electrical``
passed every slack item: setup +7.2 ps at the slow corner (in_ready) and hold
+8.9 ps, against -11.0 ps and +12.4 ps in signoff_top_3. Its electrical check
found one pin over the slew limit, ``rebuffer4/A`` at 461 ps against 320 ps
(and 413 ps even at the fast corner, so the wire, not the driver): a buffer
that the ECO stage's limit repair had added drives 303 um of new wire to three
loads 194 um apart, routed only after the repair had judged it. The ECO stage
now extracts its new wires again and repeats the limit repair while any pin is
over its limit (up to two more rounds).

The project's flat timing of the same layouts (both levels' routed netlists and
parasitics, every mode, both corners): setup +6.7 ps (func, slow), +15.0 ps
across the boundary, hold +29.5 ps (slow) and +10.1 ps (fast), no port path
but in_ready's. Clock skew through the hierarchy 83.4 ps (slow) and 46.2 ps
(fast) over every sink with each macro at its offset, every macro within
20 ps of its offset, insertion 495.1 ps.
