Lane placement with 20 scan chains
==================================

The lane now has 20 scan ports (``scan_in[19:0]``), and the flow stitches 20
chains on ``core_clk``. Everything else is as in the lane's third placement
record: 3,510 sites by 360 rows, pin registers, chains out and back.

The floorplan check passes on both placed stages for the first time. The
chains hold 371 or 372 flops (7,429 in all), under the limit of 400:

.. code-block:: text

    partition_utilization_pct            52.0  pass    50 to 54
    scan_in width                          20  pass    20
    scan chains on core_clk                20  pass    20 (0 to 19)
    longest chain on core_clk             372  pass    at most 400

The worst path after global placement runs from ``u_lane_input.next_position``
in the inner strip to the bypass select of head bank 1 in the west corners
(-32.6 ps), the whole width of the lane. Placement repair meets it, and the
lane closes at +58.4 ps.

.. image:: lane_place_4.png
   :alt: The placed lane, inner edge to the east

============================== ================== ==================
Figure                         16 chains          20 chains
============================== ================== ==================
Die (um)                       189.54 x 97.20     189.54 x 97.20
Core (um)                      188.46 x 96.12     188.46 x 96.12
Partition utilization          51.8% / 51.9%      51.8% / 52.0%
utilisation_pct                65.4% / 65.4%      65.3% / 65.4%
WNS / TNS, global (ps)         -23.7 / -68.9      -32.6 / -114.9
WNS / TNS, placed (ps)         +64.1 / 0          +58.4 / 0
Hold WNS / TNS (ps)            -10.4 / -1,105.6   -10.2 / -1,579.4
SLVT share                     7.49% / 8.07%      7.44% / 6.49%
Cells                          28,705 / 28,835    28,882 / 28,953
Rule check counts              0, 0, 0            0, 0, 0
Chains, longest                16, 465            20, 372
============================== ================== ==================

Where a row has two figures, the first is after global placement and the
second after placement repair.

In the slow view written from this placement the ``scan_out`` pins take 101
to 181 ps, and ``core_rst_n`` must arrive 549 ps before the clock (653 ps in
the previous view), which the top now meets.

Not checked: hold is with ideal clocks, and the scan chains have not been
simulated in shift mode.
