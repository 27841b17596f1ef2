Top placement with the registered lanes
=======================================

This run places the third top netlist around the views of the lane with pin
registers (see the lane's third placement record). Floorplan, channels and
stitching are unchanged.

The top misses 909 ps by 53.5 ps after placement repair, on four endpoints,
all of them a lane's ``core_rst_n`` pin:

.. code-block:: text

    u_lane1/core_rst_n (match_lane)       221.74  275.22  -53.48 (VIOLATED)
    u_lane0/core_rst_n (match_lane)       219.82  248.22  -28.40 (VIOLATED)
    u_lane3/core_rst_n (match_lane)       221.89  227.10   -5.21 (VIOLATED)
    u_lane2/core_rst_n (match_lane)       220.92  223.63   -2.71 (VIOLATED)

The synchronized core reset leaves ``u_core_reset_sync.rst_n_out``, which the
placer already put at the middle of the column's west side (221.8, 105.6 um),
close to the centre of the four lane reset pins. From there one net feeds the
four lanes and the top's own 7,000 registers, and its buffer tree reaches
lane 1 after 275 ps. The lane view asks for the pin 653 ps before the clock,
which leaves 222 ps, less than the 250 ps that the lane's port budget allows
outside. The placement can't move the synchronizer much closer. A reset
register for each lane at the side of the column, as the lane's budget
assumes, or a view that agrees with the lane's own timing, would remove it.

After global placement ``checkpoint_ready`` of all four lanes fails again, by
up to 103.8 ps, because the lane view now asks for it 376 ps before the clock.
Placement repair meets it with 13.3 ps to spare.

========================================= ================== ==================
Figure                                    earlier lane views registered lanes
========================================= ================== ==================
Die (um)                                  520.02 x 260.01    520.02 x 260.01
Core (um)                                 517.86 x 257.85    517.86 x 257.85
Partition utilization, global / placed    14.9% / 15.1%      14.8% / 14.8%
utilisation_pct, global / placed          68.6% / 68.6%      68.5% / 68.6%
WNS / TNS, global (ps)                    -75.0 / -219.7     -103.8 / -1,084.1
WNS / TNS, placed (ps)                    +46.9 / 0          -53.5 / -89.8
Hold WNS / TNS, placed (ps)               -3.7 / -91.3       -3.8 / -106.4
SLVT share, global / placed               8.11% / 13.04%     5.55% / 6.64%
Cells, global / placed                    43,550 / 44,045    43,328 / 43,228
Rule check counts                         0, 0, 0            0, 0, 0
Core chains, longest                      16, 454            16, 454
Fabric chains, longest                    4, 269             4, 269
========================================= ================== ==================

The lanes are 11.928 um apart and 6.30 to 6.47 um from the column, and the
parser and merge again sit in the lane to lane channels.

Not checked or failing: the four ``core_rst_n`` ends above, and the 16 core
chains of 454 flops, which need 19 chains to stay within 400. The figures
rest on the lanes' ideal-clock views and the store macros' typical view, so
they are estimates. The early sign-off run was not repeated on this
placement.
