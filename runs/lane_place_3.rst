Lane placement after the pin registers
======================================

The lane RTL now registers every lane output and the feed and restore inputs
at the pins, and two out-of-range window reads are gone. We synthesized the
lane again (25,790 cells and 7,429 registers, against 26,167 and 7,288) and
placed it with the same floorplan and the out and back chains, to see whether
the 3,510-site outline still holds.

It does. The lane reads 51.8% after global placement and 51.9% placed, and it
meets 909 ps after placement repair with +64.1 ps. The worst path at global
placement still runs into a window macro's write data, now from the lane's
own ``window_position`` register rather than from a port:

.. code-block:: text

    u_history_window.gen_way[2].u_even.u_macro/wd_in[21] (fakeram_256x64)  827.00  850.66  -23.66 (VIOLATED)
    u_history_window.gen_way[0].u_even.u_macro/wd_in[21] (fakeram_256x64)  827.00  836.65   -9.65 (VIOLATED)

Ways 0 and 2 have the westmost window pairs, farthest from the write
assembly, which sits with the inner strip. Placement repair meets both.

============================== ================ ================
Figure                         before the RTL   after the RTL
============================== ================ ================
Die (um)                       189.54 x 97.20   189.54 x 97.20
Core (um)                      188.46 x 96.12   188.46 x 96.12
Partition utilization          51.7% / 52.0%    51.8% / 51.9%
utilisation_pct                65.3% / 65.4%    65.4% / 65.4%
WNS / TNS, global (ps)         -27.7 / -155.8   -23.7 / -68.9
WNS / TNS, placed (ps)         +49.0 / 0        +64.1 / 0
Hold WNS / TNS, placed (ps)    -10.4 / -142.7   -10.4 / -1,105.6
SLVT share                     9.01% / 9.45%    7.49% / 8.07%
Cells                          28,987 / 29,105  28,705 / 28,835
Rule check counts              0, 0, 0          0, 0, 0
Chains, longest                16, 456          16, 465
============================== ================ ================

Where a row has two figures, the first is after global placement and the
second after placement repair.

The views were written again from this placement. In the slow view the
``scan_out`` pins take 100 to 179 ps and ``token_valid`` 231 ps. The
``core_rst_n`` pin must now arrive 653 ps before the clock, against 520 ps in
the view of the earlier netlist. That is more than the lane's own timing
shows, where the worst path from ``core_rst_n`` leaves 82 ps of slack at the
250 ps budget. We did not find where the view's figure comes from, and at the
top it is the path that fails.

The early sign-off run on this globally placed lane passed all five of its
groups.

Not checked or failing: 16 chains of 465 flops, over the limit of 400. With
20 chains they would hold 372. Hold is with ideal clocks, and the higher hold
total is scan SI and pin register ends that the clock stage repairs.
