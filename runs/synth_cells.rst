First synthesis of each level
=============================

Each level was synthesized at the slow corner (SS, 0.63 V, 100 C) with the LVT, RVT and SLVT cells, the
register policy that keeps the RTL's registers, and the functional constraints. The cell counts below are the
kit's cells in the netlist, buffers and ties included and macros left out. The timing figures are the synthesis
estimate with ideal clocks and fan-out wires, so they only point at the paths to mend first.

Cell counts
-----------

The lane's first row is its first netlist of the full-size RTL, and its second row the next synthesis, after the
RTL fixes that the first one asked for. The top's row is its first netlist.

==================== ========== ========= ======== ========== ========== ========== ==============
Level                Estimate   Limit     Cells    Registers  SLVT cells SLVT share Clock estimate
==================== ========== ========= ======== ========== ========== ========== ==============
match_lane, first    22,000     44,000    25,517   6,705      1,716      6.7%       -217 ps
match_lane, second   22,000     44,000    25,830   7,288      1,297      5.0%       +1 ps
match_engine, first  16,000     32,000    33,011   8,055      1,332      4.0%       +4 ps
==================== ========== ========= ======== ========== ========== ========== ==============

The lane is 16% over the estimate and well inside the limit, and its SLVT share is far under the
specification's 28%. Of the first netlist's cells, 21,999 are RVT, 1,802 LVT and 1,716 SLVT. Both netlists
keep all 195 instantiated clock gates and hold the 12 macros (four fakeregfile_128x64 and eight fakeram_256x64).

The top is built around the four lanes as black boxes, so its row counts the top's own cells. At 33,011 it is
twice the estimate and 3% over the 32,000 of its limits file (sign-off's size check allows 1.5 times that, and
only 22 of the cells are buffers or ties). Its registers lie mostly in the context store (2,979), the spill and
fill block (2,147, most of them the two FIFOs' words) and the ingress parser (1,206). The latest path at the
top runs from a spill FIFO word straight to the ``spill_data`` port, so that port has no register in front of
it either.

Timing at the first synthesis
-----------------------------

Synthesis estimated that the lane missed the 909 ps clock by 217 ps. The two worst paths were these.

============================================================= ========= ======= ========
Path                                                          Arrival   Needed  Slack
============================================================= ========= ======= ========
``u_rehash_unit.phase[0]`` to ``u_rehash_unit.drop_count[9]`` 1,067 ps  850 ps  -217 ps
``u_lane_control.do_keep`` to the ``feed_ready`` port         603 ps    387 ps  -216 ps
============================================================= ========= ======= ========

The first went through the queue selection and the drop counter's adder, about 30 cells deep. The second showed
that ``feed_ready`` was decoded from lane control state in the same cycle, while the lane's port budget of
250 ps outside assumes a register at every lane pin. Synthesis relaxes the whole clock when one path misses by
this much, so both were mended in the RTL first. At the second synthesis the clock was met with 1 ps to spare
by the estimate, and the latest path ran from ``u_token_fifo.read_pointer[4]`` to the ``token_data`` port,
which is again a port without a register in front of it.

Equivalence with the RTL
------------------------

The first equivalence runs compared the lane netlist with its RTL and stopped undecided after 1,500 s. The
checker named the ``c_bytes`` registers of the candidate compare units, which load from a read of
``align_words`` that can pass the end of its three entries (synthesis warns of it too). The RTL gives x
there, and the job required the netlist to agree for every value of that x. Sign-off's own comparison with the
RTL lets an x match either value, so the job now does the same.

=================================== ===================== ==================== ========
Netlist                             x of the RTL          Verdict              Time
=================================== ===================== ==================== ========
second synthesis                    must agree for all    undecided            1,421 s
second synthesis                    any value             equivalent           14 s
placed and stitched, scan_en at 0   any value             equivalent           19 s
=================================== ===================== ==================== ========

The read past the end of ``align_words`` is still in the RTL and still gives x in simulation.
