Rule check of the routed top: row moves and a last repair in the ECO stage
==========================================================================

Before
------

The first layout of release 1.2 (the RTL of commit 406eb9b, with release
1.1's flow) left two clock trunk nets with M5 pieces after the ECO stage's six
reroute rounds (9, 5, 4, 4, 3, 2 and 2 nets)::

    trunk_wire_off_layers 2
    padded_cells_with_neighbour 0
    shapes_on_reserved_tracks 0
    # trunk: clknet_4_1__f_clock_tap_store_early_net on M5
    # trunk: clknet_2_3_0_clock_tap_west_inner_net on M5

Neither piece was a jog into a pin between the supply straps, which release
1.1's two-site move cures (rule_check_3). On ``clknet_2_3_0_clock_tap_west_inner_net``
the input pin of ``clkbuf_3_4__f_clock_tap_west_inner_net`` (row at
y = 125.820 um, 0.270 um tall) went up to an M6 track centred at 126.160 um
through an M5 wire from 126.000 to 126.172 um, 10 nm past the pin's reach of
two M2 pitches above the cell. On the other net the driver's pin went down to
an M6 track 58 nm past the reach below its cell. The two-site move put one
buffer back and forth between two sites and could not move the other at all,
because legalization returned it to the site it had left free. The M6 pitch
is 64 nm and the row 270 nm, so the tracks stand 14 nm further along at each
row and do not move against a cell that moves along its row.

Fix
---

A net that keeps its piece has its cell moved by the first of a list of
moves that reaches a site the cell has not stood on: two sites along the row
either way, a row up or down, a row with two sites, two rows, four sites. The
cell is held firm at the new site while the rest legalizes around it, and
reverted where that fails. The stage runs up to eight rounds.

With that alone, the next layout lost both pieces after five rounds, but
sign-off's timing of it (``signoff run --only timing``) failed two items::

    fail slew/func/SS: 1 pins over; worst load_slew11151/A 0.3692 ns (at most 0.32)
    fail output_setup/func/SS: -0.001264 ns (at least 0), u_lane1/scan_out[15] to scan_out[35]

Net ``_12752_`` had come back from the rounds with 199.8 um of wire between
cells 125 um apart, since a round's incremental global route also reroutes
the nets around the congestion that it meets, and the ECO stage had checked
slews before the rounds. The ECO stage now extracts again after the rounds,
and while a pin is over its limit or a path misses setup, it repairs limits
and setup once more (the sizing of small buffers now includes ``HB1xp67``
and port paths) and runs the rounds again, at most twice.

The same rounds and a last repair without flop sizing left the flow at -3.5
ps, on the path from the store's ``engine_state[1]`` through ten SLVT gates
and 200 um of wire to ``u_lane2/checkpoint_ready``, where setup repair had no
move left. Sign-off's timing read it as met (+2.7 ps), but the project's flat
timing of the engine failed by 4.5 ps on the same path into the lane's
``u_lane_input.ready`` register. The last repair now also sizes up the
register that launches a failing path, to SDFHx4 in SLVT, and repairs hold
after it. Sizing ``engine_state[1]`` and ``restore_read_count[7]`` took the
worst path into lane 2 from -3.5 ps to +7.0 ps in a trial on that layout.

After
-----

Layout of the RTL of commit 406eb9b with this ECO stage, in the working
build. From the ECO stage's log::

    eco: 9 trunk nets with wire off their layers after round 0
    eco: 4 trunk nets with wire off their layers after round 1
    eco: 3 trunk nets with wire off their layers after round 2
    eco: 5 trunk nets with wire off their layers after round 3
    eco: 1 trunk nets with wire off their layers after round 4
    eco: 0 trunk nets with wire off their layers after round 5
    eco: 0 pins over a slew or load limit and worst setup slack -6.1 after the trunk rounds
    eco: 6 buffers and registers on paths under 5 ps sized up
    eco: 0 trunk nets with wire off their layers after round 0
    eco: 0 pins over a slew or load limit and worst setup slack 6.8 after the trunk rounds

=========================== ============================ ============================
Routed top                  Release 1.1 ECO stage        This ECO stage
=========================== ============================ ============================
trunk_wire_off_layers       2                            0
padded_cells_with_neighbour 0                            0
shapes_on_reserved_tracks   0                            0
setup WNS, flow (ps)        -4.2                         +6.8
hold WNS, flow (ps)         +9.2                         +10.8
=========================== ============================ ============================

The flow's figures come from the final stage's report, with the flow's own
extraction. The sign-off and flat figures of the released layout are in
make_signoff_6.
