Rule check of the routed top: the buffer move in the ECO stage
===============================================================

Before
------

In release 1.0 (commit 5e5d4ba, make_signoff_3) the manufacturability rule
check of the routed top found one clock trunk wire piece, an M5 jog of
0.108 um on ``clknet_0_clock_tap_west_inner_net`` from the via stack on the
input pin of ``clkbuf_2_0__f_clock_tap_west_inner_net`` to the net's M6 track,
between the M5 supply straps (rule_check_2). The ECO stage's six reroute
rounds found 6, 2, 4, 1, 1 and 1 nets and left it each time::

    trunk_wire_off_layers 1
    padded_cells_with_neighbour 0
    shapes_on_reserved_tracks 0

Fix
---

rule_check_2's trial moved the buffer two sites either way and routed its
nets again, and both read zero. The ECO stage now does this itself, for any
net and not for this buffer alone. The rule check's list of offending trunk
nets gives the centre of each net's first piece. A net that appears in two
rounds in a row has the standard cell nearest to its piece moved two sites
east, or west where legalization puts it back. Legalization then runs on the
whole layout, and the nets of every cell that moved are routed again, trunks
first, inside one incremental global route. Rounds in which no net repeats
route again as before.

After
-----

Layout of commit a299fbf, built in the working build (ECO and final stages
made again from the unchanged routed database). From the ECO stage's log::

    eco: 6 trunk nets with wire off their layers after round 0
    eco: wires of 6 nets routed again
    eco: 2 trunk nets with wire off their layers after round 1
    eco: clkbuf_2_0__f_clock_tap_west_inner_net moved from 71334 126900 to 71442 126900
    eco: wires of 3 nets routed again
    eco: 1 trunk nets with wire off their layers after round 2
    eco: wires of 1 nets routed again
    eco: 0 trunk nets with wire off their layers after round 3

Only the buffer moved: legalization moved no other cell. The net of round 3
(``clock_tap_east_inner_delay6_net``) was new in that round and found a
clean route when routed again. The router left no marker (an empty
6_eco.drc.rpt). The final stage's rule check::

    trunk_wire_off_layers 0
    padded_cells_with_neighbour 0
    shapes_on_reserved_tracks 0
    # 453 clock nets, 189 of them trunk nets, held to M6-M7
    # 11634 padded cells placed
    # 1985 reserved M7 tracks, 146599 shapes on M7

=========================== ====================== ======================
Routed top, final stage     Release 1.0 (5e5d4ba)  Commit a299fbf
=========================== ====================== ======================
trunk_wire_off_layers       1                      0
padded_cells_with_neighbour 0                      0
shapes_on_reserved_tracks   0                      0
ECO reroute rounds          6 (6, 2, 4, 1, 1, 1)   3 (6, 2, 1), then 0
setup WNS, flow (ps)        +7.4                   +7.6
hold WNS, flow (ps)         +10.4                  +10.4
clock skew, flow (ps)       74.7                   74.7
insertion, flow (ps)        507.1                  507.1
=========================== ====================== ======================

The flow's figures come from the final stage's report, which uses the flow's
own extraction. The sign-off figures of this layout are in make_signoff_4.
