R6 and R7: make signoff with the tree of eight registers a gate
===============================================================

Both runs are ``make signoff`` from a clean clone with an empty build/ folder, on 15 cores at the
pinned thread counts, with the tree that flow/settings.tcl builds since R5: clock gates of at most
eight registers, SRAM clock pins on taps of their own (runs/r5_clock_trials.rst), and the second
repair round of aed2bfe and 5a200e2 (runs/r6_repair_trials.rst).

R6 (commit e5892ef)
-------------------

Synthesis to global route and the detailed route ran as planned (global route: setup -0.04 ns and
hold +0.10 ns with the flow's estimate; detailed route with 0 router violations, diode rounds
261 -> 39 -> 15 -> 7 nets). The ECO stage (flow/eco.tcl, hold and setup repair on the routed
database) then stopped::

  [INFO GRT-0015] Inserted 166 diodes.
  [ERROR DRT-0352] Input route guides are congested.
  Error: eco.tcl, 100 DRT-0352

The stage's own incremental route had been cleared of congestion flags (e5892ef: 0 flagged guides
after it); the flags came from the diode repair's incremental route inside the stage's diode round,
which e5892ef did not clear. Every check after the GDS failed for want of the final database.
Fixed in 2a853c5: ``antenna_rounds`` (flow/route_procs.tcl) clears the flags after each
``repair_antennas``.

R7 (commits a36be2f and 5697d1d)
--------------------------------

R7 was started at a36be2f, with the 0.6 um rule on the clock root and row nets. The trial of that
rule on R6's route stopped in the second repair round (DRT-0206, runs/r6_ndr_trial.rst) while R7
was in its detailed route, so R7 was stopped there and ``make signoff`` started again in the same
build folder at 5697d1d, which turns the rule off. The stages up to the repair stage (synthesis to
``10_repair``) were kept, since their inputs' content is the same at both commits (the stage
hashes, flow/Makefile); the tree stage onwards ran again. 5697d1d differs from a36be2f only in the
``clock_ndr`` setting; the figures below are 5697d1d's flow. Later commits up to the record change
only records and the pending rows.

Flow figures (the flow's own extraction and estimates, not the sign-off command's):

=====================================  =================================================
stage                                  R7
=====================================  =================================================
detailed route                         0 violations; diode rounds 261 -> 39 -> 15 -> 7
ECO stage                              171 cells, 717 nets rerouted; flagged guides cleared
                                       after the diode repair: 1,026 on 41 nets, then 456
                                       on 10; diode rounds 26 -> 5 -> 3; 0 violations
second repair round                    78 nets over a limit in the extraction; 68 cells
                                       added (9 by repair, 59 by the local pass), 243 nets
                                       rerouted; diode rounds 12 -> 2 -> 0; setup +0.04 ns
                                       after repair, flow RC
GDS                                    9,677 s from the restart (tree stage to GDS)
=====================================  =================================================

Base revision, the sign-off command in full inside ``make signoff`` (build/signoff_all/bre),
extracted parasitics:

``SIGNOFF FAIL bre (not signed off): 26 passed; failed: record; open: slack, clocks, electrical``

The record group failed on two figures that moved since R5's record (power 125.6 -> 129.49 mW,
excepted endpoints 2,716 -> 2,816). Signed again on the same database with ``--record``
(``signoff run signoff/bre.toml -j 6 -D run=build/flow --record``, runs/r7_signoff/summary.txt,
runs/signoff.csv):

``SIGNOFF OPEN bre (not signed off): 26 passed; open: slack, clocks, electrical``

=======================================  ==================  ==================
check                                    R5                  R7
=======================================  ==================  ==================
setup, func, ss_100C_1v60                -0.024 ns, 5 ep.    -0.248 ns, 17 ep.
setup TNS                                -0.092 ns           -1.879 ns
hold, every corner and mode              +0.101 ns           +0.095 ns
antenna nets                             0                   0
slew pins over 1 ns (ss)                 174, worst 3.25 ns  185, worst 2.063 ns
capacitance pins (ss)                    22                  3 (SRAM dout pins)
input ports without a buffer             not in summary (*)  5
clock-pin slew at tt                     163.8 ps (40)       passes
port registers from the mean             0.597 ns (3)        0.541 ns (9)
routing, DRC, LVS, gate simulation       pass                pass
cell area                                741,340 um2         752,150 um2
power                                    125.6 mW            129.49 mW
=======================================  ==================  ==================

(*) R5's summary lists 12 of its 13 electrical misses and leaves one to its report, which was not
kept; whether it was this item is not known.

Own checks on R7 (build/signoff_all): scan shift on 8 chains pass, four-state simulation pass,
floorplan check pass (44.03% at the floorplan, 44.82% placed), clock insertion fail::

  corner         flop_min flop_mean flop_max macro_max port_dev   pins
  ss_100C_1v60      1.368    2.853    3.449    2.976    0.570   5947
  tt_025C_1v80      0.787    1.593    1.923    1.669    0.329   5947
  ff_n40C_1v95      0.530    1.037    1.246    1.074    0.209   5947
  limit 3.000 ns, 175 port registers within 0.5 ns of the mean
  FAIL: 2454 misses

Worst setup path at ss (excerpt of build/signoff_all/bre/timing/func/ss_100C_1v60/setup.rpt)::

  Startpoint: u_rep/u_sram (falling edge-triggered flip-flop clocked by clk)
  Endpoint: u_regs/acc_rdata[10]$_DFFE_PP_
    251.0772 0.2706 0.4863  7.2992 v clk_root1_0/X (sky130_fd_sc_hd__clkbuf_16)
    325.0517 0.3424 0.6478  7.9470 v clk_row1w1/X (sky130_fd_sc_hd__clkbuf_16)
      7.7244 0.0477 0.4740  8.4210 v clk_tap1_m4_0/X (sky130_fd_sc_hd__clkbuf_16)
      5.3784 0.0041 0.4439  8.8650 v u_rep/u_sram/dout0[10]
     28.0519 0.2006 0.2897  9.1547 v wire22760/X (sky130_fd_sc_hd__clkbuf_2)
     ... four more wire repeaters in u_regs, 10.6692 ...
    124.1182 0.9421 0.9202 11.8594 ^ u_regs/place13213/X (sky130_fd_sc_hd__buf_2)
    381.1219 0.2318 0.3384 13.5192 v wire22725/X (sky130_fd_sc_hd__buf_12)
     58.1557 0.7296 0.9569 14.4761 ^ u_regs/_1433_/Y (sky130_fd_sc_hd__o211ai_4)
                                14.9189   data arrival time
    658.3042 0.9825 0.7616 14.2825 ^ clk_root5_0/X (capture side)
    267.7044 0.4194 1.0867 15.3692 ^ clk_row5e5/X
                                14.6707   data required time
                                -0.2483   slack (VIOLATED)

Reading:

* Setup: the SRAM taps give the macros a clock 0.95 ns ahead of the register file's capture
  register (1.75 ns against 2.70 ns of insertion), and the read data crosses from the south-west
  macro to ``u_regs`` on five wire repeaters, a 124 fF net at 0.94 ns of slew and a 381 fF net.
  R4 missed on the same path (-0.083 ns). The second round's repair reads +0.04 ns on this
  database with the flow's RC, so the flow's extraction is about 0.29 ns optimistic here.
* Clocks: the tt clock-pin slew passes with eight registers a gate. The port spread improved
  (0.597 -> 0.541 ns) but 9 port registers are over.
* Electrical: capacitance misses fell from 22 to 3 (SRAM data-out pins, 30.02 fF against their
  27.56 fF limit), the worst slew from 3.25 to 2.063 ns, the count of slew pins rose from 174 to
  185. Five input ports reach logic with no buffer (``ring_in_data[1]``, ``[5]``, ``[7]``,
  ``ring_rst_n``, ``scan_in[5]``): the flow has no port-buffer step, and on R7's pin-stage,
  stitch-stage and repair-stage databases ``ring_in_data[1]`` already drives a scan flop, a nand4
  and an inverter in ``u_ring_node`` directly. A buffer per input port in the repair stage is the
  fix; no run has it yet.
* Insertion: 3.449 ns, no better than R5's 3.408 ns; the global-route figure of this tree
  (3.182 ns in runs/r5_clock_trials.rst) did not hold at the sign-off RC.

Pictures (flow/image.py on R7's run folder): runs/r7_layout.png, runs/r7_congestion.png.

ECO revision on R7 (run E5)
---------------------------

Both ECO stages ran on R7's routed database inside the same ``make signoff`` (3,489 s), with the
stages' local repair and refill in the chain. The rounding stage added 60 cells and removed 24
(84 instances); the overflow stage counts 125 by the sign-off command. Own checks: the delay
split keeps 4.511 ns of setup slack at ss after the rounding stage (``make eco-slack``), the scan
shift passes on the ECO database, clock insertion 3.452 ns (fail, as the base).

The sign-off command on the overflow stage's database (build/signoff_all/bre-eco-overflow):

``SIGNOFF FAIL bre-eco (not signed off): 27 passed; failed: record; open: slack, clocks, electrical``

=======================================  ==================  ==================
check                                    E4 (on R5)          E5 (on R7)
=======================================  ==================  ==================
setup, func, ss_100C_1v60                -6.886 ns, 6 ep.    -0.311 ns, 19 ep.
setup TNS                                -7.34 ns            -2.632 ns
hold                                     +0.094 ns           +0.096 ns
slew / capacitance pins (ss)             315 / 41            237 / 7
port registers from the mean             0.599 ns            0.547 ns
DRC                                      5 nwell.2a          pass
LVS, frozen, equivalence, bench          pass                pass
=======================================  ==================  ==================

The worst setup path is the base's (``u_rep/u_sram/dout0[2]`` to ``u_regs/acc_rdata[2]``); the
overflow stage's ``u_correlator/wrapped`` is not among the misses. Its new nets are the worst
electrical pins (``u_correlator/overflow_cell2/A`` 3.613 ns; ``wrapped`` Q 248.6 fF against
102.5 fF). The record group fails on figures that moved since E4's record (setup, power,
excepted endpoints, ECO instances 101 -> 125). The rounding stage's sign-off and the views ran
after these figures were taken and are not recorded here.
