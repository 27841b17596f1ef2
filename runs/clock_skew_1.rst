Clock skew through the hierarchy
================================

The skew check times ``core_clk`` flat, with both levels' routed netlists and
parasitics and without derates, over every register and macro clock pin, at
the slow and fast corners. Each macro group has a planned early offset for
each corner, stated in the floorplan document (section Macro clock offsets)
before these runs: 60 and 39 ps for the lanes' macros, 35 and 23 ps for the
store macros. Every macro must lie within 20 ps of its level's register mean
less its offset, the skew is taken with each macro at its arrival plus its
offset and over registers alone, both within 100 ps, and the raw spread is
reported beside it.

In make_signoff_2 the skew read 159.9 ps over every sink and 107.7 ps over
registers alone. The check then knew no offsets.

.. code-block:: text

    core_clk    top      register     7310     388.2     457.2     421.9
    core_clk    u_lane0  macro          16     339.0     402.9     365.9
    core_clk    u_lane0  register     7429     432.4     491.0     460.4

Causes
------

* The top balanced its registers to each lane's pin plus the midpoint of the
  shortest and longest clock tree paths of the lane's slow view. The shortest
  path is a macro's, clocked early on purpose, so the midpoint lay about 40 ps
  before the lanes' registers' mean.
* Each lane macro had a buffer of its own on the tree net nearest to it with
  the right arrival, often 60 to 140 um away, so the wire set its arrival: 58
  to 129 ps before the registers' mean where 60 was planned (lane_outline_1).
* The store macros hung one level above the leaves, but a leaf of the top's
  tree costs only a few ps, so they came 0 to 14 ps early, not 35.

Fixes
-----

The lane's views now give its registers' mean clock arrival from the pin for
each corner, and the top balances its branches to the lanes' pins plus that
mean. The lane macros have a tree of their own, set to their offset at the
clock stage and again at global routing (lane_outline_1). The store macros
share a branch of their own with the store's transfer control, which the
balance sets 35 ps before the others, and each macro sits on that branch's
register leaf nearest to it.

Results
-------

Flat skew check, func mode, on make_signoff_2 and on the working layouts of
this change, in order. Figures in ps at the slow corner unless stated; the
last row is the layout of commit 6853546.

.. list-table::
   :header-rows: 1

   * - Layout
     - Top registers' mean
     - Lanes' registers' means
     - Lane macros off offset
     - Store macros off offset
     - Skew (registers alone)
     - Insertion
     - Raw spread
     - Fast corner skew, worst macro
   * - make_signoff_2
     - 421.9
     - 457.5 to 465.4
     - not judged
     - not judged
     - 159.9 raw (107.7)
     - 495.9
     - 159.9
     - \-
   * - top balanced to the lanes' mean
     - 427.4
     - 425.4 to 431.3
     - 3.8 to 9.6
     - 20.7 to 38.4 late
     - 88.4 (88.4)
     - 477.8
     - 108.6
     - 48.9, 27.0
   * - store macros on leaf inputs with four registers each
     - 448.9
     - 446.9 to 453.4
     - -3.3 to 1.5
     - 20.5 to 44.7 late
     - 73.1 (72.9)
     - 493.5
     - 109.9
     - 40.6, 27.3
   * - early store branch, macros on leaves of their own
     - 447.8
     - 446.4 to 473.7
     - -3.3 to 1.5
     - -10.6 to 3.5
     - 84.1 (84.1)
     - 506.0
     - 122.9
     - 52.2, 10.0
   * - early store branch, macros moved onto register leaves (60a41e9)
     - 440.5
     - 442.4 to 469.9
     - -3.3 to 1.5
     - 18.1 to 52.1 late
     - 84.9 (81.3)
     - 489.0
     - 109.9
     - 48.2, 32.0
   * - early store branch, two registers onto each macro's leaf (6853546)
     - 445.3
     - 448.7 to 469.9
     - -3.3 to 1.5
     - -8.5 to 6.2
     - 91.6 (91.6)
     - 491.1
     - 105.7
     - 53.0, 12.4

In the last layout every macro lies within its 20 ps at both corners, and the
skew meets its 100 ps with 8.4 ps to spare. The fourth row left each store
macro on a leaf that clocked no register, a trunk net by the rule check, and
the fifth row, which moved each macro onto a register leaf instead, made it
late behind that leaf's own load; in the last, two registers move onto each
macro's own leaf. The lanes' means spread over 21 ps because the balance gave
lanes 2 and 3 a delay buffer each (they stood just over half a step before the
target), which overshot; that spread is most of what is left of the skew. The
early branch is also what the store's transfer control needed: with the top
balanced to the lanes, the path from ``engine_state`` into a lane's
``checkpoint_ready`` missed by 27.5 ps flat, and with the branch the boundary
reads +22.3 ps (60a41e9's layout).
