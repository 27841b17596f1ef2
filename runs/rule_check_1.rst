Trunk wire off its layers
=========================

The manufacturability rule check counts every piece of a clock trunk net
(one that clocks no register or clock gate) that lies off the trunk layers
(M4 and M5 in the lane, M6 and M7 at the top), except within two M2 pitches
(0.072 um) of a cell that the net connects, where a via stack reaches its
pin. In make_signoff_2 the routed lane read 1 and the routed top 69.

Causes
------

We listed each piece at the top with the cell nearest to it and the supply
straps around it (make_signoff_2's top).

* 53 pieces were M4 and M5 jogs beside clock buffers that stood under or
  beside one of the top's M5 straps. The strap and the stacks that feed it
  from M2 and up to M8 take the tracks over the buffer's pins, so the way up
  to M6 stepped out past the cell. For example, ``clkbuf_0_clock_tap_east_inner_net``
  had its input pin under the strap at x 459.808 um and its stack went up at
  459.660 um.
* 8 were the lanes' clock nets, which had to reach the lanes' M4 edge pins on
  M4 across the lane edge (review finding F4).
* 8 were the store macros' clock nets. A macro's clock pin is a 0.024 um
  square of M4 at its edge, with the macro's M4 blockage behind it, so a via
  can never land on it: the router comes in on M4 from outside, and the
  nearest M5 track that its via may use lies 0.12 um out. On a trunk net that
  piece always counts.

Fixes and results
-----------------

The lane's ``core_clk`` became an M5 bar reached from M6 through one via
(see lane_outline_1). Clock buffers at the top keep 0.15 um clear of the
straps: hand-placed ones take only such sites, and after each legalization
every clock buffer left under a strap moves to the nearest free site clear of
it, inside its own fence. The top's detailed routing takes the trunk nets
first. The store macros first hung on the leaf buffers' inputs with their four
nearest registers moved there too, and then share an early branch with the
store's transfer control, each moved after the tree is built onto that
branch's register leaf nearest to it. A net that clocks registers is a leaf,
and its wire into the macro pin is not trunk wire. Last, the top's ECO stage
runs the rule check on its own result and routes the wires of the nets that it
names again, trunks first, for up to three rounds.

=============================================== ======= ====== ======================
Layout                                          Lane    Top    Pieces at the top
=============================================== ======= ====== ======================
make_signoff_2                                  1       69     53 buffers, 8 lanes,
                                                                8 store macros
M5 lane pin, buffers off the straps             0       16     7 cells
Lane reset gates out, trunks routed first,      0       5      5 buffers (M5 stubs
store macros on leaf inputs with partners                      0.006 to 0.06 um past)
Early branch for the store (macros on leaves    0       13     10 store macros, 3
of their own), ECO reroute of named nets                       buffers
Macros moved onto register leaves (60a41e9)     0       4      2 buffers
Two registers onto each macro's leaf (6853546)  0       3      3 buffers
=============================================== ======= ====== ======================

The rows after the first are the working layouts of this change, each with
the stage scripts of its commit or of the working tree before it. In the
fourth row the tree builder gave each store macro a leaf of its own, which
clocks no register, and the ECO rounds left 6 nets of 13 (13, 6, 6 nets after
rounds 0 to 2). In the last row the ECO rounds took 11 nets to 4 and then
stopped gaining (11, 4, 4). The three pieces left are M4 and M5 stubs from a
buffer's via stack to an M6 track just past the reach of its pin, which the
router chose with a nearer track free:

.. code-block:: text

    # trunk: clknet_0_clock_tap_store_early_net on M5
    # trunk: clknet_0__10199_ on M5
    # trunk: clknet_4_10__f_clock_tap_column_north_net on M4

The top's rule check is therefore not yet zero. What would close it is a
straight stack pre-routed over each trunk buffer's pins, or buffer places
chosen where an M6 track crosses the pin within its reach; neither was tried
yet.
