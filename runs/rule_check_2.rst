Rule check of the routed top: the last trunk piece
===================================================

On the layout of commit 7300077 (and the release build of commit 5e5d4ba,
whose top is the same to the byte) the manufacturability rule check of the
routed top finds one clock trunk wire piece off the trunk layers, where
rule_check_1's layout had three and make_signoff_2's 69::

    trunk_wire_off_layers 1
    padded_cells_with_neighbour 0
    shapes_on_reserved_tracks 0
    # trunk: clknet_0_clock_tap_west_inner_net on M5

The ECO stage names the trunk nets that the check finds, takes their wires
out and routes them again, trunks first. With six rounds the count went 6, 2,
4, 1, 1, 1: the other nets found a clean route in a later round, this one
came back the same each time.

The piece sits at ``clkbuf_2_0__f_clock_tap_west_inner_net`` (BUFx12f at
x 71.334 um, y 126.900 um), whose input pin is an M1 bar from y 126.934 to
127.136 um. The via stack rises on the pin to M4, and the net's M6 track lies
at y 127.248 um, so the router joins them with an M5 jog from 127.152 to
127.260 um, 0.124 um past the top of the pin and outside the reach that the
check allows a via stack. An M5 strap of each supply stands beside the input pin, 1.6 um to the west
(VDD) and 1.3 um to the east (VSS), with M6 strap pieces by them, and the
router found no nearer M6 track free.

Trial
-----

In a scratch session from the ECO stage's database we moved the buffer by
two sites (0.108 um) east, and in a second session west, legalized, took out
the wires of its two nets and routed them again, trunks first, as the ECO
stage does. Both trials read zero on all three counts of the rule check, and
the router left no marker.

=========================== =========== =============== ===============
Routed top                  As built    Buffer 2 sites  Buffer 2 sites
                                        east            west
=========================== =========== =============== ===============
trunk_wire_off_layers       1           0               0
padded_cells_with_neighbour 0           0               0
shapes_on_reserved_tracks   0           0               0
router markers              0           0               0
=========================== =========== =============== ===============

The fix for the flow is a step in the ECO stage that moves a clock buffer
beside a piece that survives two reroute rounds by two sites and routes its
nets again. It was found after the release's sign-off run had started, so it
is not in release 1.0, and the row stays in ``signoff/pending``. The trial
did not time the moved buffer, whose clock arrival changes by a fraction of a
picosecond.
