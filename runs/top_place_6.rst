Top placement with the parser, merge and FIFOs fenced
======================================================

The top was placed at 909 ps at the slow corner around the lanes' placed
views, with the same netlist (33,695 cells, 8,348 registers) before and after.
Before this run it read WNS -69.7 ps and TNS -531 ps after placement repair.

Cause
-----

Three endpoints failed, and on each of them the wire cost more than the logic:

.. code-block:: text

    in_ready (output)                     522.00  591.70  -69.70 (VIOLATED)
    spill_data[29] (output)               284.00  328.18  -44.18 (VIOLATED)
    u_lane1/token_ready (match_lane)      379.53  394.30  -14.77 (VIOLATED)

``in_tag[1]`` to ``in_ready`` had about 160 ps of logic and 90 ps of
rebuffers. The ports are at y = 130 um on the west edge, but the compare
logic was at x = 73 um, in the channel between lanes 0 and 1, so the path ran
about 145 um out and back. The west strip, where the plan puts the parser,
was empty. The spill FIFO's words were at y = 55 um, beside the south store
macros, while ``spill_data`` leaves at the north edge, and five rebuffers
after the read multiplexer carried it 200 um north.

Fix
---

The parser, the merge and the spill and fill FIFOs are now each held in an
exclusive region (``flow/match_engine/fences.tcl``, called from the
floorplan). The parser takes the west strip and the merge the east strip,
each from the core edge to the lanes and over the whole core height. The
FIFOs take the top 32 um of the column, under their pins.

Only registers keep their module's name in the netlist, so a group takes its
module's registers by name (``u_parser.*`` and so on) and then every cell
whose loads all lie in the group or on the group's own ports. Cells shared
with other modules stay free. The legalizer keeps every cell outside a group
out of its region, and repair buffers join no group, so the groups are
filled again before every legalization.

We placed three times:

=================================================== ============ ============
Fences                                              WNS placed   TNS placed
=================================================== ============ ============
FIFO fence down to the store macros                 -70.7 ps     -2,663 ps
same, with the token register stages by their lanes -125.3 ps    -24,376 ps
FIFO fence cut to the top 32 um (kept)              -41.3 ps     -57.8 ps
=================================================== ============ ============

In the first run the FIFO fence and the store macros made a wall along the
whole column. Buffers on the token paths from the east side to lane 0 had to
go around it, and ``u_lane0/token_ready`` fell to -70.7 ps. Cutting the fence
to 32 um (the group's 1,311 um2 at 48%) leaves a 27 um crossing above the
store macros. In the second run the token register stages were held next to
their lanes, which fixed ``token_ready`` but left 290 um between a west stage
and the merge. The stage's read multiplexer select then drove that wire and
the merge's input registers missed by 125 ps, so the token fences were
dropped.

Result
------

.. code-block:: text

    in_ready (output)                     522.00  563.25  -41.25 (VIOLATED)
    spill_data[84] (output)               284.00  292.66   -8.66 (VIOLATED)
    u_lane2/token_ready (match_lane)      379.60  387.44   -7.84 (VIOLATED)

``in_ready`` is now logic alone. The path from ``in_tag[4]`` has seven cells
and no rebuffer, and the cells take 192 ps against the 162 ps that the
ingress budget leaves inside the top. The rest of the miss must come from the
RTL or the budget. ``spill_data[84]`` keeps one buffer after the multiplexer,
and the slow clock-to-output of its FIFO word (110 ps) is most of what is
left. ``token_ready`` of lane 2 comes from ``u_token_reg2``, which timing
pulls next to the merge at x = 493 um, 184 um from the lane's pin.

.. image:: top_place_6.png
   :alt: The placed top, with the parser, merge and FIFO fences in dark grey

=========================================== ====================== ======================
Figure                                      before                 fenced
=========================================== ====================== ======================
WNS / TNS, global (ps)                      -230.6 / -51,475.1     -745.3 / -62,624.7
WNS / TNS, placed (ps)                      -69.7 / -531.3         -41.3 / -57.8
Hold WNS / TNS, placed (ps)                 +0.3 / 0               -3.9 / -12.5
Cells, global / placed                      43,397 / 44,060        44,401 / 44,505
SLVT share, global / placed                 7.86% / 7.43%          10.15% / 13.18%
Partition utilization, placed               15.2%                  15.5%
utilisation_pct, placed                     68.7%                  68.8%
Rule check counts                           0, 0, 0                0, 0, 0
Core chains, longest                        20, 364                20, 364
Fabric chains, longest                      4, 269                 4, 269
Floorplan check                             pass                   pass
=========================================== ====================== ======================

The die is unchanged at 520.02 by 260.01 um, and no strip was widened. The
parser's group (4,269 cells, 801 um2) fills 17% of its strip and the merge's
(2,182 cells, 405 um2) 8%.

Global placement reads worse than before. Its worst path runs from the
merge's end-token registers in the east strip to ``u_store.move_ends`` in the
column, through a full adder of the smallest drive on a 25 fF wire, and
placement repair clears it.

The new hold misses are the ``in_bytes`` ports into ``u_parser.peek_bytes``,
which now sit right at the west pins. They are at ideal clocks and are left
to the hold repair of the clock tree stage.

Not checked or failing: the three endpoints above, and the hold of the parser's
input registers. The clock tree stage has not been run with the fences, and
nothing is routed, so congestion in the crossing above the store macros is
unknown. The figures rest on the lanes' ideal-clock views and the store
macros' typical view.
