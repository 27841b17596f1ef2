Port delays after the clock tree
================================

The clock tree stage of the placed lane ended with a hold slack of -264.6 ps
and 5,493 hold buffers, and its setup repair lost 37 ps to make room for them.
Almost every failing end was a register fed from a lane port:

.. code-block:: text

     0.0    0.0   clock network delay (propagated)
     0.0    0.0 v input external delay
     7.6    7.6 v restore_data[171] (in)
     0.6    8.2 v u_rehash_unit.next_data[171]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
   257.7  257.7   clock network delay (propagated)
                 -264.6   slack (VIOLATED)

The port delays count from the mean clock arrival at the registers, and the
constraints measure that arrival when they are read. The stage read them
before the tree existed, so every port delay still counted from an ideal
clock at 0 ps while the registers were clocked 240 to 260 ps later. The stage
now sets ``clock_tree_built`` and reads the constraints again once the tree is
in, before any repair. Of the 1,108 ends that failed hold, 1,059 were D pins
and 49 were scan SI pins.

======================================= ==================== ====================
Figure, lane after the clock stage      read once            read again
======================================= ==================== ====================
WNS / TNS (ps)                          -12.5 / -121.4       +5.1 / 0
Hold WNS / TNS (ps)                     -264.6 / -189,549.6  +5.3 / 0
Hold buffers                            5,502                1,218
Cells                                   35,503               30,731
SLVT share                              10.30%               6.24%
======================================= ==================== ====================

The same change at the top moved its clock stage from -1,123.3 ps setup and
-1,445.7 ps hold to -450.1 ps and +1.2 ps, but the top's tree itself is not
usable yet. The tree builder reported 426 to 991 ps of latency, 565 ps of skew
and 2,265 ps of slew at a register for the top's own registers.

Not checked: the lane's clock skew report after the repairs shows two rehash
queue registers at 220 and 460 ps of latency, while the tree builder reported
238 to 258 ps. We did not find the cause. The 1,218 hold buffers are close to
the 1,000 of the plan. Both clock stages are outside the placement work, and
the top's tree needs its own round.
