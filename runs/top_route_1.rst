Top clock trees, routing and fill
==================================

The top was taken from placement through its clock trees, global and detailed
routing and fill, from commit 00551f3 with the top's stage scripts of this
record (``flow/match_engine`` and ``flow/top.mk``), around the views that the
lane's own flow wrote from the routed lane (153.36 by 119.88 um), and the
lane's GDS is merged into the top's. The die is unchanged at 520.02 by
260.01 um.

Clock tree
----------

The trial clock stage hung every sink of the top on one tap at the die
centre and let the tree builder do the rest. It reported 426 to 991 ps of
latency, 565 ps of skew and 2,265 ps of slew at a register.

We now build the H ourselves. The die centre lies between the four store
macros, where no cell can stand, so the trunk splits at the column's south
end. A root buffer by the south pin drives one buffer at each south corner of
the column, and from each a trunk repeated every 70 um runs north along the
column's side to an arm buffer level with the centre. Each arm runs north and
south to a buffer beside each lane pin. All of these are BUFx16f (BUFx24 at
the lane pins) and are fixed where they are put, on the nearest free site of
a row. In the first tries the legalizer moved them by up to 19 um, and the
lane pin delay changed with the stub.

The top's own sinks are grouped by where they lie (parser strip, merge strip,
the feed and token stages beside the lanes, the column north of the store
macros and its two sides), and each group gets a tap fed from the nearest arm
through repeaters. Each of the three clock gates gets a tap of its own beside
it, because the tree builder does not balance a gated branch against the
free ones. The tree builder then builds only the nets below the taps, and the
fabric clock's tree from its north pin. The store macros' clock pins hang one
level above the nearest leaf buffer.

The balance counts each lane as its pin plus the mean of the clock tree paths
in its slow view (147 to 338 ps). Every branch can only be made later, so
each tap, and each lane pin buffer, gets delay buffers ahead of it until its
registers' mean is within half a buffer of the latest branch. The target is
the latest branch as first measured. With a moving target, a branch that
overshot raised it for all the others, and one run ended with every branch
near 830 ps.

.. code-block:: text

    clock: column_west at 445.1 ps (444.0 to 446.6, 355 registers) after 6 delay buffers, target 436.7
    clock: west at 430.6 ps (421.1 to 455.3, 1243 registers) after 2 delay buffers, target 436.7
    clock: u_lane0 at 435.6 ps (435.6 to 435.6, 1 registers) after 0 delay buffers, target 436.7

Three faults of the flow showed up on the way and were fixed:

* A fence kept every cell that had once joined its group. After repair a
  buffer of the reset tree in the parser's group drove loads 300 um east and
  the clock stage read -1,361 ps. A group is now rebuilt from its registers
  before every legalization, and cells placed by hand never join one.
* The tree builder put the buffers of a fenced module's tree outside its
  fence. The fences are opened while the tree is built, and the buffers whose
  loads all lie in a group join it.
* Design repair after global routing buffered 50,592 nets that run over a
  lane and took the top from 50,394 to 83,350 cells. It now runs in the clock
  stage on the placement estimate with 35% slew and 25% load margins, and the
  global routing stage repairs only setup and hold.

Routing and fill
----------------

Global routing uses M2 to M7 with every fourth M7 track blocked and the trunk
nets held to M6 and M7. It ended with no overflow:

.. code-block:: text

    Total         14225759       1378655            9.69%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (205.2, 87.8) (207.5, 90.1) um: 120% of what detailed routing can fill

Detailed routing closed with no violation. Two power faults had to be fixed
before it did. The top's M5 straps ended at a south lane's edge, 37 nm from
the lane's own M5 (50 spacing markers), so the straps now stop 0.5 um short of
every lane. Two short strap ends beside the lanes then got via stacks out of
phase with the regular straps, whose M7 pads sat on reserved tracks, and these
stacks are taken out down to M5. Fillers fill the rows, padding sites
included, because the kit's wells need whole rows. The clock pins moved from
M5 to M7 tracks clear of the reserved ones, so that no trunk has to start on
M5.

Results
-------

The flow's slack figures are at the slow corner for setup, with placement
estimates up to the clock stage, global routing estimates after it, and
extraction at the end. Sign-off's come from its own extraction. Latency and
skew are through the hierarchy: the top's registers, and each lane pin plus
the range of its view's clock tree paths.

=========================================== ====================== ======================
Figure                                      trial clock stage      this run
=========================================== ====================== ======================
WNS / TNS at the clock stage (ps)           -450.1 / not recorded  -173.8 / -25,687
WNS / TNS after global routing (ps)         not run                -67.9 / -257.2
WNS / TNS routed, flow's extraction (ps)    not run                -40.7 / -40.7
WNS / TNS routed, sign-off (ps)             not run                -43.7 / -118.1
Hold WNS routed, sign-off (ps)              not run                +5.9
Top register latency (ps)                   426 to 991             275 to 376
Lane register latency (ps)                  not measured           262 to 454
Skew through the hierarchy (ps)             565 (top alone)        192
Insertion through the hierarchy (ps)        991                    454
Largest slew at a register, tree (ps)       2,265                  124
Hold buffers                                not recorded           2,296
Cells                                       not recorded           45,245
Global routing overflow                     not run                0
Detailed routing violations                 not run                0
Rule check counts                           0, 0, 0 (placed)       79, 0, 0
=========================================== ====================== ======================

.. image:: match_engine_routed.png
   :alt: The routed top

What failed or was not checked
------------------------------

The rule check counts 79 trunk wire segments off M6 and M7. Of these, 75 are
pads shorter than 0.3 um on M4 and M5 where a via stack from the trunk comes
down more than two M2 pitches from the buffer whose pin it serves (for
example ``core_clk`` on M5 at 259.92, 2.30 um, beside the root buffer). The
other four are jogs of 0.3 to 0.45 um between buffers that abut, such as the
delay buffers ahead of a tap. Keeping the router's vias inside their pins up
to M5 changed little (440 to 428 before the check allowed pin access two M2
pitches past a cell).

The skew through the hierarchy is 192 ps against 100. The lane's view spreads
its clock tree paths over 192 ps (its macro clock pins, which hang early, are
among them), so the top cannot meet the limit from that view alone. Among the
top's own registers the spread is 101 ps. The parser's and the merge's trees
have 114 and 124 ps of slew at a register at the slow corner, over the 60 ps
that sign-off allows at the typical one.

The GDS was written with the routed lane's GDS merged in (KLayout). The store
macros and the lane's own macros have no layout in the kit and stay empty
cells. DRC and LVS were not run, and neither was the whole sign-off.

Sign-off's slack and electrical checks
--------------------------------------

``signoff run --only slack,electrical`` on this layout, with its own
extraction and one corner a session:

.. code-block:: text

    FAIL  electrical   7 of 13 items passed, 915 s
            fail slew/func/SS: 26 pins over; worst remap17952/B 0.4849 ns (at most 0.32), _36426_/A 0.4742 ns (at most 0.32)
            fail slew/func/TT: 13 pins over; worst u_token_reg0.entry[54]$_DFFE_PP_/SE 0.4369 ns (at most 0.32), ...
    FAIL  slack        40 of 42 items passed, 916 s
            fail setup/func/SS: -0.043668 ns (at least 0), u_store.restore_read_count[2]$_DFFE_PP_/QN to u_lane2/checkpoint_ready; 3 of 19335 endpoints miss, by 0.1181 ns in all
            fail output_setup/func/SS: -0.00316 ns (at least 0), in_tag[5] to in_ready; 1 of 365 endpoints miss, by 0.00316 ns in all
    figures: period_ns=0.909 setup_slack_ns=-0.043668 hold_slack_ns=0.005903

Hold passes there (+5.9 ps), while the flow's own session with both corners
loaded reads -27.3 ps. The run before this one, without port buffers and with
a 20% slew margin, read -86.5 ps of setup over 88 endpoints of the store's
directory (``u_store.move_tag`` to ``u_store.dir_place``), -29.5 ps on
``in_ready``, 67 pins over the slew limit, and 185 ports without a buffer.
``in_ready`` is now 3 ps short and is logic alone from ``in_tag`` through the
tag compares. The path into ``u_lane2/checkpoint_ready`` comes from the store
column's north tap, whose registers are clocked 250 ps after the lane pin,
against the lane view's setup of 265 ps at that pin. The slew misses at the
SE pins of ``u_token_reg0`` are on the scan enable tree. The clock stage's
design repair takes the nets of ports under case analysis too
(``-case_ports``), and the result was the same with and without it, so the
cause is still open.
