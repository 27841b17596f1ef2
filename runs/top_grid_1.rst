Top power grid against static drop and the M6/V6 rules
=======================================================

The top's whole run signoff_top_1 read a static drop of 3.46% on VDD and
3.10% on VSS against the top's 2% share, worst at the lanes, and 72,342 DRC
markers in two rules at the grid's M5 to M8 via stacks: 898 M6 pads taller
than the 0.64 um that M6 allows across its direction (M6.W.2), and V6 cuts
34 nm apart where 45 nm are needed (V6.S.1-2-3). Both came from the stacks
under the 2 um M8 straps, whose M6 pads were as tall as the strap.

The grid variants below were built on the power stage of the top (the same
floorplan, with the M8 width, pitch and offset and the stacks' rows changed
in a scratch copy of the power stage) and measured with the project's own
estimate, ``make grid-drop`` (``scripts/grid_drop.tcl``). It runs the
static drop analysis of OpenROAD with each lane at the 91.2 mW of its own
sign-off run and each store macro at 7 mW, and reports the worst lane node of
each rail. Like sign-off's ir check, the analysis draws a macro's whole current
at one node, which for a lane lies at its centre, on the nearest supply strap.
On the first grid it gave 24.1 mV at the worst lane, where sign-off's run read
24.2 mV, so it was taken as a guide between variants. The top's own cells are
not in it, because the power stage has none placed.

============================================== ========== ========== ===========
M8 straps and stacks                           VDD (mV)   VSS (mV)   M6 pads
============================================== ========== ========== ===========
2 um at 10.8 um, stacks as the grid drew them  24.1       not run    2 um tall
2 um at 10.8 um, 5 rows at a 0.08 um pitch     28.1       not run    0.37 um
2 um at 10.8 um, 7 rows                        25.9       not run    0.53 um
1 um at 5.4 um, 5 rows                         17.8       not run    0.37 um
2 um at 5.4 um, 5 rows                         11.2       not run    0.37 um
0.8 um at 3.6 um, 5 rows                       13.4       not run    0.37 um
0.5 um at 2.7 um, 5 rows                       8.9        13.6       0.37 um
0.4 um at 2.06 um, 5 rows, lanes centred       10.7       10.8       0.37 um
0.5 um at 2.748 um, 5 rows, lanes centred      9.9        10.0       0.37 um
============================================== ========== ========== ===========

Two things decide the drop: how many stacks carry a lane's current and how
far the lane's centre lies from the nearest M8 strap of each rail. With 0.5 um
straps on a 2.7 um pitch the lane centres lay 0.24 um from a VDD strap and
1.11 um from a VSS strap, and VSS read 53% more drop than VDD. The pitch is now
2.748 um, 1/48 of the 131.856 um between the two rows of lanes, so both rows
have the same phase, and each lane's centre lies midway between a VDD and a
VSS strap (0.66 to 0.71 um from each). The grid starts with a VDD strap 0.446
um above the core, so a strap of each rail also crosses the short M5 strap ends
in the rows below and above the lanes. On the 2.7 um pitch the grid had added
M8 pieces there that stood 0.30 um from a regular strap, and the router found
two M8 spacing markers.

The five-row stacks leave M6 pads 0.054 by 0.374 um, and the V6 cuts stand
0.08 um apart (48 nm of space). The stacks now block about 30% of the M6
tracks over the lanes, against about 37% for the 2 um pads before.

Not checked here: the DRC deck was not run on these variants (the whole top
is left to sign-off's drc check), and the estimate has no figure for the top's
own logic.
