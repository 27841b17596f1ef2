Top placement with 24 chains of its own
=======================================

The top's scan ports are now ``scan_in[103:0]``: lanes on bits 0 to 79, the
top's ``core_clk`` chains on 80 to 99 and its ``fabric_clk`` chains on 100 to
103. We placed the top twice around the 20-chain lane views, because its
netlist changed between the two runs: first a netlist of 33,680 cells and
8,343 registers, then one of 34,397 cells and 8,403 registers.

Both placements pass the floorplan check. The core chains hold at most 364
and 367 flops, and the fabric chains 269. The rule check counts 0, 0 and 0.
The lanes are 11.928 um apart and 6.30 to 6.47 um from the column.

Neither meets 909 ps after placement repair, and both misses are RTL paths:

.. code-block:: text

    first netlist, placed
    spill_data[77] (output)     284.00  310.93  -26.93 (VIOLATED)
    second netlist, placed
    in_ready (output)           522.00  684.69 -162.69 (VIOLATED)
    spill_data[94] (output)     284.00  298.12  -14.12 (VIOLATED)

``spill_data`` still comes from the spill FIFO's words through the read
multiplexer with no register, and its slack has moved between -59 and +47 ps
from one placement to the next. In the second netlist ``in_ready`` is decoded
from ``in_tag`` in the same cycle, ten cells deep, while the ingress budget
leaves 162 ps inside the top for it. The lanes' ``core_rst_n`` pins, which
failed in the previous record, now pass, because the 20-chain lane view asks
for them 549 ps before the clock instead of 653 ps.

.. image:: top_place_5.png
   :alt: The placed top, lanes in pink and the store column in the middle

========================================= ==================== ====================
Figure                                    33,680 cells         34,397 cells
========================================= ==================== ====================
Die (um)                                  520.02 x 260.01      520.02 x 260.01
Core (um)                                 517.86 x 257.85      517.86 x 257.85
Partition utilization, global / placed    14.8% / 15.0%        not measured, 15.3%
utilisation_pct, global / placed          68.5% / 68.6%        not measured, 68.7%
WNS / TNS, global (ps)                    -218.3 / -165,171.8  -221.8 / -14,916.2
WNS / TNS, placed (ps)                    -26.9 / -367.4       -162.7 / -246.2
Hold WNS / TNS, placed (ps)               -3.7 / -100.9        +1.4 / 0
SLVT share, global / placed               8.64% / 10.26%       6.12% / 8.42%
Cells, global / placed                    43,278 / 43,641      44,346 / 44,967
Rule check counts                         0, 0, 0              0, 0, 0
Core chains, longest                      20, 364              20, 367
Fabric chains, longest                    4, 269               4, 269
========================================= ==================== ====================

With the first netlist, global placement missed by 218 ps on the spill
FIFO's words and ``spill_data``, which placement repair brought to -26.9 ps.

The early sign-off run on the second placement fails its constrained group
in scan shift mode. The top's scan shift constraints still give port delays
to chains 0 to 79 and 100 to 103 only, so ``scan_in[99:80]`` and
``scan_out[99:80]`` have none. The lane's early run on its 20-chain placement
passed all five groups.

Not checked or failing: the two RTL paths above, and the scan shift delays of
the top's core chains. The top's figures rest on
the lanes' ideal-clock views and the store macros' typical view, so they are
estimates. Nothing is routed, so congestion on M6 over the lanes is unknown.
