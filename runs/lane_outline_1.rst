Lane outline, clock pin and macro clock
=======================================

In make_signoff_2 the routed lane read 55.1% partition utilization against
the specification's 52% (50 to 54%), the placed lane 52.4%. Its core_clk pin
was an M4 shape on the inner edge, which the top could only reach by M4 across
the lane edge, below the top's trunk layers, and its macros were clocked 58 to
129 ps before the registers' mean on the routed lane, where the plan asked for
60 ps.

Outline
-------

The macros and their halos take a fixed 8,486 um2 of the core, so the room
for cells grows with the width alone. Placement repair, the clock tree, hold
buffers and routed repair add about 5% of cell area between placement and the
routed lane (5,033 to 5,290 um2 in make_signoff_2), so 52% within two points
at both ends needs a room between 9,800 and 10,060 um2. The lane keeps its
444 rows, which routing set, and grows from 2,840 to 2,885 sites.

=============================== ================== ==================
Figure                          make_signoff_2     Now
=============================== ================== ==================
Die                             153.36 x 119.88 um 155.79 x 119.88 um
Die area                        18,385 um2         18,676 um2 (limit 19,400)
Room for cells                  9,605 um2          9,893 um2
Partition utilization, placed   52.4%              50.9%
Partition utilization, routed   55.1%              53.2%
=============================== ================== ==================

(Placed figure on commit d6de7cf, routed figure on the layout of commit
4e474c1, by the layout targets check.) Global routing ends as before, with
no overflow after its repairs.

Clock pin
---------

``core_clk`` is now an M5 bar of 0.12 by 0.6 um, 0.2 um inside the inner edge
at its middle. The abstract blocks M1 to M5 over the lane and leaves M6 and
above open, so the top's last clock net comes over the lane on M6 and drops
onto the bar through one via. The lane's own router reaches the bar on M4 and
M5, its trunk layers.

Macro clock
-----------

The old scheme hung each macro on a buffer of its own, fed from the tree net
nearest to it whose arrival was closest to the target. The nearest nets with
the right arrival lay 60 to 140 um away, and that wire alone added up to 69 ps,
so the choice kept changing between passes.

.. code-block:: text

    clkbuf_macro_2 tap clknet_1_0_0_core_clk dist 140.7 tapAT 66.4 A 135.6 Y 196.7 wclk=203.1
    clkbuf_macro_8 tap clknet_2_0_0_core_clk dist  27.6 tapAT 150.8 A 155.9 Y 188.6 clk=191.8

The macros now have a tree of their own under one root buffer at their
centroid, built by the tree builder (1.7 ps of skew at placement). The root
hangs on the tap, or the clock pin's own net, that leaves the tree's own
delay and the wire before the target, and delay buffers (BUFx2 or BUFx4)
ahead of the root close the rest, first at the clock stage and again at
global routing, where the register leaves come out about 20 ps slower than
placement shows.

.. code-block:: text

    clock: macro tree of 16 pins, 159.5 ps deep, on core_clk
    macro clock: registers 317.1 ps, macros 261.7 ps (259.3 to 264.6), -4.6 ps to add   (global routing)
    macro clock: registers 283.4 ps, macros 228.4 ps (225.1 to 231.6), -5.0 ps to add   (routed)

======================================== ================== ==================
Figure                                   make_signoff_2     Now (flat, slow)
======================================== ================== ==================
Lane macros before their registers' mean 58 to 129 ps       58.5 to 63.3 ps
Spread of the lane macros                64 ps              4.8 ps
======================================== ================== ==================

(The flat figures are those of the skew check on the lane of commit 4e474c1
inside the top of commit 6853546; the macros lie -3.3 to +1.5 ps from their
planned 60 ps at the slow corner and 5.3 to 8.5 ps from their planned 39 ps
at the fast corner.)

The routed lane meets setup by 5.6 ps and hold by 10.1 ps in the flow's own
extraction, and its rule check reads zero. Sign-off passes on it
(signoff_lane_2).
