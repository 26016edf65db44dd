E4: the ECO stages on R5
========================

E4 is ``make eco`` inside run R5's ``make signoff`` from a clean checkout (1c8a2f6): the rounding
stage, then the overflow stage, on R5's final database, each with the patched RTL synthesized by
the flow's settings, the patch search (flow/eco_patch.py, tie nets named from the base netlist),
the sweep, local placement, incremental routing, diode rounds, fill and, for the overflow stage,
the GDS. Both stages took 2,665 s together at four threads.

Stages
------

=======================================  ======================  ======================
figure                                   rounding                overflow
=======================================  ======================  ======================
patch search                             12 nets differ, 12 cut  7 endpoints
cells added                              60                      87
cells removed by the sweep               24                      22
new flops, each on an existing leaf      1 (``k[8]``)            5
nets rerouted                            123                     190
antenna nets after the stage's rounds    0 (4 before)            0 (12 before)
=======================================  ======================  ======================

The rounding stage reproduces run E3 (on R4) exactly: the search cuts at the eleven ties that
drove ``u[8]`` and at ``k[8]``'s inputs, and sweeps the same 24 cells. The new flops and the
swept cells of both stages are exactly those of the committed frozen tables
(``scripts/eco_except.py`` on each stage log). Scan chains after both stages: 857, 835, 838, 864,
856, 837, 830 and 264 flops; the scan shift simulation passes on all eight (``make
eco-scansim``).

The delay split's worst setup slack at ss_100C_1v60 (``make eco-slack``): ``k`` 6.472 ns before
the rounding stage and 4.227 ns after it (nine registers with ``k[8]``), ``u`` 8.265 and 8.048 ns.
Both stay above the 1.5 ns the plan keeps for the change.

Sign-off of the rounding stage
------------------------------

``signoff run signoff/bre-eco.toml -D eco=rounding`` inside ``make signoff``
(runs/e4_signoff/summary_rounding.txt). It judges the stage against R5's final database:

=======================================  ======================================================
check                                    result
=======================================  ======================================================
equivalence to the rounding RTL          pass
frozen (ports, pins, outline,            pass: 60 added, 24 removed, every change listed
placement, clock tree)
antenna, routing, placement, grid        pass
setup, ss_100C_1v60                      -0.031 ns on 5 endpoints at the solver's multiplier
                                         (base: -0.024 ns)
clocks, slew and capacitance             the base's misses, unchanged in kind (178 slew pins)
lvs, rtl, power, ir                      fail or error: see below
=======================================  ======================================================

The rounding stage's database is an intermediate: its function is the base with the rounding
change alone, which neither the model's base revision nor its ECO revision describes, and it
streams no GDS. The configuration named the ECO revision's GDS (``eco/final.gds``) for it, so LVS
compared the rounding netlist with the overflow stage's layout (801 cells differ); the ``rtl``
check compared it with the RTL carrying both patches (20 registers differ, among them the
overflow bits); and the power and IR checks simulate the workload with the ECO revision's cases
on its netlist, whose records then differ at the overflow bit. These checks belong to the ECO
revision and are made on the overflow stage's database. ``make signoff`` now runs the rounding
stage's sign-off without them (``--only``, scripts/signoff_all.sh); equivalence to the rounding
RTL, frozen, timing, routing and antennas stay.

Sign-off of the ECO revision (overflow stage)
---------------------------------------------

Inside ``make signoff`` the overflow stage's sign-off ran out of memory: the two ECO sign-offs,
the views and the base's ``--record`` run were side by side, and the kernel ended the overflow
run after its antenna check. Its frozen check had failed on the table alone: eight antenna
diodes were listed as swept, and the sign-off command counts no diode, so it named them as
entries that match no change. The diodes were taken out of the table and of
``scripts/eco_except.py``, ``make signoff`` now runs the two ECO sign-offs one after the other,
and the overflow stage was signed again on its own (runs/e4_signoff/summary_overflow.txt):

=======================================  ======================================================
check                                    result
=======================================  ======================================================
equivalence to the RTL with both         pass
patches; rtl (netlist against RTL)
frozen (ports, pins, outline,            pass: 87 added, 22 removed against the rounding
placement, clock tree)                   stage's database; eco_instances 101 by the command
bench on the ECO RTL, gate simulation    pass: rounding_changed 1, overflow_flagged 1,
                                         burst_cycles 4,537, iteration_cycles 568
coverage, mutants                        pass
antenna, routing, LVS, grid, IR, power   pass (125.6 mW)
DRC                                      fails: 5 of nwell.2a (1.27 um nwell spacing) at the
                                         swept cells' places; see below
setup, ss_100C_1v60                      -6.886 ns on 6 endpoints, all into the new flop
                                         ``u_correlator/wrapped``; see below
hold                                     +0.094 ns
clocks                                   the base's misses: port registers 0.599 ns, 30 clock
                                         pins at 163.8 ps at tt
slew, capacitance (ss)                   315 and 41 pins (base 174 and 22)
record                                   error: no row for bre-eco in runs/signoff.csv yet
=======================================  ======================================================

``SIGNOFF FAIL bre-eco: 26 passed; failed: drc, record; open: slack, clocks, electrical``.

**Setup.** The overflow stage ORs the wrap flags of the twelve accumulators, spread over the
correlator's width, into ``u_correlator/wrapped``. The stage places its 87 new cells beside their
fan-in and routes them, but runs no repair: ``u_correlator/overflow_cell1/Y`` drives 214 fF
against a 44.9 fF limit, two of its nets read 6.8 ns of slew at their diodes, and the worst path
(``u_correlator/g_replica[0].u_acc_im/time_sum[0]`` to ``wrapped``) misses by 6.886 ns. The stage
needs a local repair of its own nets (buffers and sizing, judged with the sign-off RC) within the
300-instance budget, of which it uses 101. Not done in this run.

**DRC.** The five nwell.2a faults lie where the sweep destroyed cells (``u_regs/_1642_``,
``u_regs/_1644_`` and ``u_result`` logic): gaps of two and three sites with no fill. The stage's
``filler_placement`` runs in the session whose detailed placer built its grid before the sweep,
and leaves those places empty. A fresh session on the same database places 17 fill cells.
flow/eco_fill.tcl now fills each ECO stage's database in a session of its own. On a copy of E4's
overflow database refilled that way and streamed again, the sign-off command's DRC and LVS:
DRC passes (3 of 3 items) and LVS passes (11 of 11), with ``--only drc,lvs``
(runs/e4_signoff/summary_refill_drc_lvs.txt). The fix is shown on that copy; no ECO stage has run
with flow/eco_fill.tcl in its chain yet.

**Record.** The ECO configuration had never been run with ``--record``. A ``--record`` run on E4
followed (runs/e4_signoff/summary_overflow_record.txt, runs/signoff.csv rows ``bre-eco``):
``SIGNOFF FAIL bre-eco: 26 passed; failed: drc; open: slack, clocks, electrical``.
