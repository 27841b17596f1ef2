Top sign-off at 941 rows
========================

The whole sign-off run of ``match_engine`` was made on the routed top of
commit 6853546 (the last layout of records top_outline_1, clock_skew_1 and
rule_check_1), around the lane of signoff_lane_2, with the hand-off views of
commit 7f4e416 and ``--record``, at eight threads beside a CI run. It fails
three items: setup at the slow corner on two port paths and the slew limit at
one pin. Every other check passes, the die area within the specification's
new bound among them.

.. code-block:: text

    PASS  rebuilt      6 of 6 items passed, 6 s
    PASS  equiv        6 of 6 items passed, 274 s
    PASS  bench        16 of 16 items passed, 297 s
    PASS  lvs          7 of 7 items passed, 1307 s
    FAIL  electrical   11 of 13 items passed, 1463 s
            fail slew/func/SS: 1 pins over; worst rebuffer21655/A 0.3421 ns (at most 0.32)
            fail slew/scan_shift/SS: 1 pins over; worst rebuffer21655/A 0.3421 ns (at most 0.32)
    FAIL  slack        40 of 42 items passed, 1469 s
            fail setup/func/SS: -0.003981 ns (at least 0), out_ready to u_merge.out_end[2]$_DFFE_PP_/D; 7 of 19341 endpoints miss, by 0.01553 ns in all
            fail output_setup/func/SS: -0.010993 ns (at least 0), in_tag[1] to in_ready; 1 of 365 endpoints miss, by 0.01099 ns in all
    PASS  clocks       16 of 16 items passed, 2512 s
    PASS  ir           2 of 2 items passed, 2546 s
    PASS  mutants      2 of 2 items passed, 3086 s
    PASS  routing      6 of 6 items passed, 3377 s
    PASS  drc          3 of 3 items passed, 4203 s
    FAIL  goals        5 of 6 items passed, 0 s
            fail pending/die_area_um2: nothing fails under the pending row match_engine:goals:die_area_um2: remove the row
    SIGNOFF FAIL match_engine (not signed off): 27 passed; failed: slack, electrical, goals; not applicable: frozen, antenna, faults, record

The goals check failed only because the pending row of the die area still
stood when the run began: the die area, 129,103 um2, meets its bound of
130,000 um2, and the row is gone.

================================== ===================== ========================== ==========================
Figure                             Limit                 make_signoff_2             Now
================================== ===================== ========================== ==========================
Die area                           130,000 um2           135,210 um2                129,103 um2
Setup slack (SS)                   0                     +2.2 ps                    -11.0 ps (in_ready)
Hold slack (FF)                    0                     +6.6 ps                    +12.4 ps
Clock slew at the registers        60 ps                 49.4 ps                    27.4 ps
Static IR drop, VDD and VSS        2%                    1.44%, 1.45%               1.57%, 1.65%
Power on the workload              none                  422.4 mW                   423.3 mW (405.9 in macros)
Mutants caught (drawn, control)    sign-off's            29 of 30, 18 of 20         30 of 30, 18 of 20
Placed cells                       none                  46,531                     47,591
================================== ===================== ========================== ==========================

The power and drop rest on the macros' typical-only views and are estimates.
The smaller die carries the same power over fewer bumps, and the drop rose
toward its 2% share.

Diagnosis
---------

``in_ready``: the window between the two 360 ps budgets is 189 ps, or 162 ps
after the 27 ps of uncertainty, and the path takes about 174 ps at the slow corner with its
derates (nine cells, input and output buffers included; 160 ps and six logic
cells in make_signoff_2's layout, where it met by 2.2 ps). The flow now reads
the budgets as sign-off does, but its own extraction prices the path's nets
about 13% lighter than sign-off and the flat check (7.7 fF against 6.4 fF on
the input buffer's net), so its repairs stopped at -1.2 ps by their reading.
A trial ECO that let the repair rebuild and buffer the port paths with a
15 ps margin gained nothing (-1.2 ps again). ``out_ready`` into the merge's
``out_end`` registers misses by 4 ps for the same reason. The slew at
``rebuffer21655/A`` is on a net that the ECO stage's limit repair, on the
flow's extraction, saw under the limit.

What would close them: the flow's repairs priced with the extraction that
sign-off uses (or a margin on the port paths equal to the gap), and a shorter
logic cone for ``in_ready``. Both are open.
