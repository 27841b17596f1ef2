Top placement of the revised top netlist
========================================

The top RTL changed in the context store, the spill and fill block and the
top module after the second top placement, so we synthesized the top again
and placed it with the same floorplan, lane views and scan stitching. The new
netlist has 33,606 cells and 8,343 registers (32,594 and 8,059 before).

Both RTL paths of the first top placement are gone. ``checkpoint_ready`` now
has 87 ps to spare after placement repair and ``spill_data`` 47 ps. The top
meets 909 ps at placement with +46.9 ps. The worst path after global
placement is the store's own select fanning out to the 256-bit restore word:

.. code-block:: text

    0.0    0.0 ^ u_store.engine_state[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    ...
  179.5  788.1 ^ _38135_/Y (AO332x1_ASAP7_75t_L)
    6.3  904.8 ^ u_store.restore_data[18]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
               -75.0   slack (VIOLATED)

Placement repair buffers that select and meets it, as it does the next paths,
from the feed registers at the column into lane 1's ``feed_data`` (-51.3 ps)
and into lane 3's ``restore_data`` (-12.2 ps).

========================================= ==================== ====================
Figure                                    second netlist       third netlist
========================================= ==================== ====================
Die (um)                                  520.02 x 260.01      520.02 x 260.01
Core (um)                                 517.86 x 257.85      517.86 x 257.85
Partition utilization, global / placed    not measured, 14.6%  14.9% / 15.1%
utilisation_pct, placed                   68.5%                68.6%
WNS / TNS, global (ps)                    -192.7 / -26,275.8   -75.0 / -219.7
WNS / TNS, placed (ps)                    -19.8 / -73.4        +46.9 / 0
Hold WNS / TNS, placed (ps)               +0.1 / 0             -3.7 / -91.3
SLVT share, global / placed               9.28% / 10.08%       8.11% / 13.04%
Cells, global / placed                    42,274 / 42,580      43,550 / 44,045
Rule check counts                         0, 0, 0              0, 0, 0
Core chains, longest                      16, 437              16, 454
Fabric chains, longest                    4, 269               4, 269
========================================= ==================== ====================

The lanes are 11.928 um apart and 6.30 to 6.47 um from the column, as before.
The parser and merge again sit in the lane to lane channels, and the strips
are nearly empty. The early sign-off run on this placed top, with the lanes'
placed views, passed all five of its groups.

Not checked or failing: the top now has 7,264 core flops, so 16 core chains
hold 454 each, and the floorplan check fails on them. At most 400 a chain
needs 19 core chains (383 each). The fabric flops fit in three. The hold
figure is with ideal clocks. The lanes are timed through their placed views
with ideal clocks and the store macros through a typical view, so all figures
are estimates.
