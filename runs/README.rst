Runs
====

Each row is a run that decided something, with its record beside this file.
Placement figures are at the slow corner, 909 ps, with ideal clocks, scan
flops, clock gates, 5% OCV and the specification's uncertainty, and rest on the
macros' typical-only views, so they are estimates. Nothing has been routed yet,
so there is no overflow or DRC figure. Area is the die.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um)
   * - synth_cells
     - both
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - lane_place_1
     - lane
     - placement
     - +38.4
     - 0
     - not reported
     - not routed
     - not routed
     - 189.54 x 97.20
   * - lane_place_2
     - lane
     - placement
     - +49.0
     - 0
     - -10.4
     - not routed
     - not routed
     - 189.54 x 97.20
   * - lane_place_3
     - lane
     - placement
     - +64.1
     - 0
     - -10.4
     - not routed
     - not routed
     - 189.54 x 97.20
   * - lane_place_4
     - lane
     - placement
     - +58.4
     - 0
     - -10.2
     - not routed
     - not routed
     - 189.54 x 97.20
   * - clock_ports_1
     - lane
     - clock tree (trial)
     - +5.1
     - 0
     - +5.3
     - not routed
     - not routed
     - 189.54 x 97.20
   * - top_place_1
     - top
     - placement
     - -23.4
     - -211.4
     - +2.9
     - not routed
     - not routed
     - 520.02 x 260.01
   * - top_place_2
     - top
     - placement
     - -19.8
     - -73.4
     - +0.1
     - not routed
     - not routed
     - 520.02 x 260.01
   * - top_place_3
     - top
     - placement
     - +46.9
     - 0
     - -3.7
     - not routed
     - not routed
     - 520.02 x 260.01
   * - top_place_4
     - top
     - placement
     - -53.5
     - -89.8
     - -3.8
     - not routed
     - not routed
     - 520.02 x 260.01
   * - top_place_5
     - top
     - placement
     - -26.9
     - -367.4
     - -3.7
     - not routed
     - not routed
     - 520.02 x 260.01
   * - top_place_6
     - top
     - placement
     - -41.3
     - -57.8
     - -3.9
     - not routed
     - not routed
     - 520.02 x 260.01

The lane's latest figures (lane_place_4) are for the RTL as it now stands. The
top's latest (top_place_6) are for its netlist with the compare form of
``in_ready``, placed with fenced parser, merge and FIFO regions.

The testbench and sign-off's function checks were run with ``signoff run
--only lock,design,bench`` and ``--only mutants`` on both levels in CI. The
record function_1 has their report lines, and the README's table the figures
with the commit they ran on.
