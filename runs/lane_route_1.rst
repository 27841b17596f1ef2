Lane clock tree and routing
===========================

The lane now goes from placement through the clock tree, global and detailed
routing, fill and a final stage that writes the DEF, netlist, SPEF and GDS,
and its abstract and three timing views come from the routed database. The
run was made from commit 00551f3 with the flow changes below not yet
committed (the lane's stage scripts, ``flow/common.tcl``, ``flow/flow.mk``,
``tools/pnr_hooks.tcl``, ``scripts/gds_merge.py`` and the lane's sign-off
configuration).

Clock tree
----------

In the trial tree each macro clock pin hung straight on a tree net. A pin
loads 25 fF, and three or four of them on one BUFx4 net gave 184 ps of slew,
so the registers below that net were clocked at 385 ps against the 276 ps
that the tree builder reported. This was the unexplained late register of
the trial. Each macro now gets a BUFx12f of its own on the tree net nearest
to it whose arrival brings the macro clock about 60 ps before the registers'
mean. Clock gates whose registers miss that mean by more than 10 ps move to
an earlier or later net in the same way (8 gates).

Hold is now repaired at the fast corner. With plain buffers that took 1,640
of them, nearly all on the pin registers of the restore bus and on scan
inputs, which need 30 to 40 ps at the fast corner. The kit's delay cells are
freed for hold repair alone, which brought the count to 1,041 on the old
floorplan. Hold is now repaired 10 ps past its limit, which takes 792 buffers
at the tree, 437 at global route and 31 after routing. The trunk nets (319)
are held to M4 and M5 after the repairs.

The tree builder reported 249.4 to 269.6 ps of latency and 20.2 ps of skew
before the repairs. The stage then prints:

.. code-block:: text

    clock: registers' mean arrival 273.6 ps, 229 taps
    clock: 8 clock gates moved to other taps, registers' mean arrival now 273.6 ps
    figure hold_buffers 792

Routing capacity and the lane outline
-------------------------------------

The first global route of the placed lane overflowed by 32,744 gcell edges
(16,230 on M2 and 16,514 on M4). The lane routes on M2 to M5, and M2 and M4,
its only horizontal layers, are blocked over every macro. With the two macro
rows on a 97.2 um lane, all horizontal wires between the west and the inner
strip had a band of about 10 um. The router counted 852 nets that had to
leave the west 84.4 um of the lane eastward, over 536 tracks.

We first tried one row of window copies along the north edge and the head
banks along the south edge. That brought the overflow to between 40 and 123
edges, but the banks' channels then opened to one side only, and wires around
them left the global route 120 to 283 ps short. The lane is now taller and
narrower with the planned arrangement kept: 2,840 sites by 444 rows
(153.36 by 119.88 um). The band between the macro rows is 35 um, the
partition utilization is 52.4%, and global routing ends with no overflow.
Two lanes and their 12 um channel take 251.76 um of the top's 257.85 um core
height.

Two smaller causes were found on the way. A compare channel's mouth has about
600 vertical tracks, and the placer filled the channel until 726 nets had to
cross there, so each compare channel and 4 um of band in front of its mouth
carry a soft blockage. Hold repair at global route padded ends that already
met the margin (1,154 buffers), and rerouting around them cost 70 ps of
setup. It now takes only the ends that miss, in two rounds.

Detailed routing
----------------

The router stopped with 870 markers, and a second call on its wires left 1
to 10. These sat at head bank pins whose rows overlap the bank's own M4
supply bars, which end 0.024 um behind the pins. Reached from M5, such a pin
gets a via whose M4 enclosure is too close to the bar (end-of-line and metal
spacing on M4). An M5 blockage over each macro's pin strip during
routing has the router come in on M4 from the side, and the route ends with
no marker. Wires at any marker left after that are taken out and routed
again.

Fill and padding
----------------

With fillers in the padding sites, every padded cell has a neighbour in the
rule check (8,715). We held those sites empty for one layout, and the whole
sign-off run then failed lvs and drc on it:

.. code-block:: text

    fail wells: 462 n-wells reach no tap (fill every row)
    fail rule/FIN.W.2: 1160 of 'Min. horizontal width of WELL : 108nm'
    fail rule/WELL.W.1: 121 of 'Min. horizontal width of WELL : 108nm'

A one-site gap cuts the n-well and the fins of the row. The rows are now
filled completely, padding sites included, and the rule check counts those
fillers. The masks of a padding site then hold no device, only the well,
fins and rails that every filler carries.

Sign-off
--------

The first ``--only slack,electrical`` run failed on 39 pins over the 320 ps
slew limit, all on the scan_en tree, which the functional constraints hold
constant, so the flow never saw its slews, and on 36 ports that met logic
without a buffer. Placement now buffers every port, and slew repair runs with
scan_en free. The second run passed both checks.

.. code-block:: text

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    figures: period_ns=0.909 setup_slack_ns=0.02641 hold_slack_ns=0.008877

The whole sign-off run on this layout passed every check but one:

.. code-block:: text

    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for match_lane: run once with --record, and commit it
    SIGNOFF FAIL match_lane (not signed off): 27 passed; failed: record

Its figures: register skew 60.0 ps, latency 272 ps at the slow corner, clock
slew 37.7 ps at the registers, port skew 30.8 ps, static drop 0.93% (6.5 mV)
against the lane's 1%, and 91.2 mW, of which 83.1 mW are the macros.

==================================== ========================== ==========================
Figure                               trial tree, 189.54 x 97.2  routed, 153.36 x 119.88
==================================== ========================== ==========================
Global route overflow                32,744                     0
WNS at global route (ps)             not routed                 +21.1
WNS / hold WNS, routed (ps)          not routed                 +22.5 / +10.2
Sign-off setup / hold (ps)           not run                    +26.4 / +8.9
Router markers                       not routed                 0
Hold buffers                         1,218 (slow corner only)   792 + 437 + 31
Cells                                30,731                     31,351
SLVT share                           6.24%                      7.62%
Partition utilization                52.0%                      52.4%
Rule check counts                    0, 0, 0 (placed)           25, 8,715, 0 (1, 0, 0 below)
==================================== ========================== ==========================

Failed or unchecked
-------------------

The rule check on the routed lane fails on two counts. The 25 trunk wire
pieces off M4 and M5 are all pin stubs of clock buffers and gates: an M2 or
M3 piece that reaches 15 to 35 nm past the cell's edge, or an M2 piece
between two abutting cells of the same net. The check exempts only wire
inside the outline of one connected cell. The 8,715 padded cells with a
neighbour all have a filler there (see above). Neither is fixed in the
layout.

The whole sign-off run fails only on record, because the lane's figures
have not yet been recorded in runs/signoff.csv. The static drop leaves 0.07
points of the lane's share.

The macro clocks come 12 to 94 ps before the registers' mean rather than the
planned 60 ps, because the wire from a tap to the macro's buffer changes with
the tap. Timing is met with it. The hold buffers (1,260) are above the 1,000
of the plan. The flow's own extraction works from the technology LEF's
layers, so its figures and the timing views are estimates against sign-off's
extraction. All macro paths rest on typical-only views. The top has not yet
been placed around the new outline.

Rule check after this run
-------------------------

The rule check then took two readings of the rules that the floorplan
document now states: fill, tap and decap cells, which carry no signal, may
stand in a padding site, and wire within two M2 pitches (0.072 um) of a cell
that the net connects is pin access, not trunk wire. Its three bad inputs
still fail. On the same routed lane (``make build/match_lane/flow/9_final.rules``)
it reads:

.. code-block:: text

    trunk_wire_off_layers 1
    padded_cells_with_neighbour 0
    shapes_on_reserved_tracks 0
    # trunk: clknet_4_1__f_core_clk on M3

The one piece left is a real M3 jog of 0.114 um in the middle of a trunk
net, 3.5 um from any of its cells. It is not fixed, and the lane's rule
check stays open with it.

