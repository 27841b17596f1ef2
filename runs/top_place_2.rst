Top placement with the scan chains turned back
==============================================

After the first top placement, three lane chains missed their ``scan_out``
budget at the top because they ended far from their lane pins. We first
stitched every chain toward its pins. That made the top worse, because the
long wire moved to the chain's start, and the kit's scan flops time SI in
functional mode too (the lane's scan chain record has the path). The top's
own chains suffered most, since their ``scan_in`` pins on the south edge were
placed by the tool far from their strips.

The chains now run out and back, so both ends sit at their pins. The top's
own scan pins are placed in pairs across the south end of the column, and the
lanes' in pairs along their inner edges. The die and everything else are as
in the first top placement record.

.. code-block:: text

    toward the pins, placed
    spill_data[77] (output)                                      284.00  342.99  -58.99 (VIOLATED)
    u_store.dir_position[249]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)  838.95  887.82  -48.87 (VIOLATED)

    out and back, placed
    spill_data[90] (output)                                      284.00  292.63   -8.63 (VIOLATED)
    u_lane2/checkpoint_ready (match_lane)                        561.84  581.67  -19.83 (VIOLATED)

After placement repair 14 endpoints fail: 12 bits of ``spill_data`` by at
most 8.6 ps and ``checkpoint_ready`` of lanes 2 and 3 by 19.8 and 18.8 ps.
Both are the RTL paths of the first record. No scan path fails any more.

========================================= ================== ================== ==================
Figure                                    first placement    toward the pins    out and back
========================================= ================== ================== ==================
WNS / TNS, global (ps)                    -242.7 / -24,228.5 -194.0 / -64,613.9 -192.7 / -26,275.8
WNS / TNS, placed (ps)                    -23.4 / -211.4     -59.0 / -4,158.3   -19.8 / -73.4
Hold WNS / TNS, placed (ps)               +2.9 / 0           -3.2 / -31.7       +0.1 / 0
SLVT share, placed                        14.69%             10.58%             10.08%
Cells, global / placed                    42,712 / 43,029    42,452 / 42,864    42,274 / 42,580
========================================= ================== ================== ==================

The top of this run reads as follows. The die is 520.02 by 260.01 um and the
core 517.86 by 257.85 um. The top's own cells take 6,334 um2, a partition
utilization of 14.6% (``utilisation_pct`` 68.5%). The rule check counts 0, 0
and 0. There are 16 core chains of at most 437 flops and 4 fabric chains of at
most 269. The lanes are 11.928 um apart and 6.30 to 6.47 um from the column.
The early sign-off run on the placed top, with the lanes' placed views, passed
all five of its groups (lock, placement, exceptions, constrained and sdc).

Not checked or failing: the core chains are over the limit of 400, as in the
first record. Everything rests on the lanes' ideal-clock views and the store
macros' typical view, so the figures are estimates. Nothing is routed.
