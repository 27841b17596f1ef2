Flat timing of in_tag to in_ready
=================================

The path from ``in_tag`` to ``in_ready`` is combinational by design: a
segment's first beat may only be taken once its lane can take its bytes at
once, which keeps the latency fixed. It has about 160 ps between the two
360 ps port budgets. On the layouts of make_signoff_2 it met sign-off at the
top alone by 2.2 ps at the slow corner and missed by 65.9 ps in the project's
flat timing.

We timed the path three ways on those layouts: sign-off's report, the top
alone in the open timer with the top's netlist, sign-off's SPEF and the lanes'
slow views, and the flat engine in the layout tool as the flat check does.

=========================================== ============================ ==============================
                                            Top alone (sign-off's rule)  Flat check, before
=========================================== ============================ ==============================
Reference register of the port budgets      u_spill_fill.u_spill_fifo.   u_lane2/u_token_fifo.
                                            memory[3][18]                gen_entry[53].value[10]
Reference arrival at launch                 449.5 ps                     475.45 ps (late)
Reference arrival at capture                449.5 ps                     408.15 ps (early)
Clock pessimism removed                     0                            0
Data path (six cells)                       159.8 ps                     160.6 ps
Slack                                       +2.18 ps                     -65.91 ps
=========================================== ============================ ==============================

The 68.1 ps go as follows:

* 67.3 ps come from the reference register's arrival. The layout tool times a
  ``-reference_pin`` delay with the pin's late arrival at the launch end of a
  path and its early arrival at the capture end, with no pessimism removed,
  where sign-off's timer takes one arrival at both ends, so that on a path
  from port to port it cancels. Of those 67.3 ps, 44.1 ps are the 5% derates,
  23.2 ps the tool's own early and late delays on the clock nets, and 7.7 ps
  the choice of reference: the flat script took the register nearest the mean
  of every register of the engine (441.8 ps), a lane's, where sign-off's rule
  counts from the registers of the level that owns the port (the top's, mean
  413.1 ps).
* 0.8 ps are wire. The flat check's SPEF loads the input buffer of ``in_tag``
  with 6.02 fF against sign-off's 5.89 fF.
* The cells are the same.

Fix
---

The flat check now holds back every ``-reference_pin`` delay while the
constraints are read and sets it afterwards as a plain delay from the top's
own register nearest the mean, late arrival for ``-max`` and early for
``-min``, which is sign-off's reading (``scripts/port_budgets.tcl``). On the
top alone it gives +2.17 ps against sign-off's +2.18 ps.

================================= ============ ===========
Flat timing, func                 Before       After
================================= ============ ===========
setup, slow corner                -65.9 ps     +1.4 ps
hold, fast corner                 +1.2 ps      +9.6 ps
boundary setup, slow corner       +30.7 ps     +30.7 ps
================================= ============ ===========

(make_signoff_2's layouts, before and after the script change.)

The flow read the budgets the same way, which is why the top's routed
repair saw ``in_ready`` about 60 ps worse than sign-off. On one layout of the
new outline its cells shrank to a BUFx2 of the regular flavor at the port and
the path read -39.2 ps flat. The ECO stage, and then the clock, global routing,
routing and final stages, now set the budgets as sign-off reads them (commits
60a41e9 and 6853546). On the layout of commit 6853546 the flow reads
``in_ready`` at -1.2 ps, the flat check at -12.5 ps and sign-off at -11.0 ps
(signoff_top_3). The path's data takes about 174 ps against a window of
162 ps, and the flow's extraction prices its nets lighter than the other two,
so the difference between flow and sign-off is now in the parasitics, not in
the budgets. That miss stays open.

Port-to-port report
-------------------

The flat check now lists every path from an input port to an output port, at
the top and in each lane seen flat. Only ``in_tag``, ``in_config``,
``in_bytes`` and ``in_last`` to ``in_ready`` are allowed. On make_signoff_2's
layouts it found, in every lane, ``core_rst_n`` reaching ``checkpoint_valid``,
``feed_ready``, ``restore_ready`` and ``token_valid`` through the reset gate
after each flop. Those gates were taken out of the RTL (commit 4e474c1), since
the flops are cleared by the lane's synchronous reset. The check failed as it
should on a copy of the top's netlist with ``in_valid`` wired to
``out_valid``. It finds paths through the timer's paths of each mode, so a
path cut by case analysis or a disabled arc is not listed.
