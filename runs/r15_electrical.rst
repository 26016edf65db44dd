R15 and R16: the electrical round; E8 and E9: the ECO stages on them
====================================================================

Cause
-----

R14 (runs/r14_channels.rst) met setup and hold at sign-off and left two classes open, both named
pin by pin in its sign-off run:

* 33 slew pins at ss_100C_1v60 on ten nets. The flow's own extraction of the first sign-off
  round's result reads the same figures as the sign-off command (1.556, 1.097, 1.091, 1.078,
  1.070 ns on the five worst). Nine nets are 450 to 585 um runs behind one ``buf_4`` or ``buf_6``
  placement repeater with one to six loads, each with 3 to 9 ns of setup slack; one is a
  ``nand2_1`` in a multiplier tree of ``u_correlator`` driving 475 um (1.556 ns); one an
  ``o2111ai_4``, the largest of its function, driving 304 um (1.007 ns). The sign-off rounds size
  cells for timing only, and their repeaters are off (runs/r9q_polish_trials.rst), so nothing in
  the flow acted on these nets.
* 5 SRAM data-out pins over the kit's 27.56 fF (``u_bb0o/u_sram/dout1[3]`` 36.36 fF): 84 to 135 um
  nets with one or two loads and 2.5 to 4.1 ns of setup slack, no buffer at the pin.
* One clock pin over the 150 ps bar at tt_025C_1v80: ``u_ring_node/ring_out_data[0]`` (169.5 ps)
  on ``clknet_1_1__leaf_ring_clk``, the branch net of ``clkbuf_1_1__f_ring_clk``, which drives
  eight leaf buffers and this one register 318 um north of it; the leaf buffer
  ``clkbuf_leaf_3_ring_clk`` stands 33 um from the register.

Change
------

An electrical round (flow/electrical.tcl) inside the second sign-off round (flow/polish2.tcl),
after its timing repair and before its legalization and reroute, on the extraction of the first
round's result:

1. Nets read over ``electrical_slew`` (0.97 ns) at the slow corner: the driver takes the smallest
   drive of its own function that brings the slew, scaled by the drive ratio, under 0.7 ns; a
   logic cell or register with no larger size gets a ``buf_8`` at its pin where the net is over
   1 ns; a buffer with none is left as it is.
2. SRAM outputs over ``electrical_macro_load`` (25.5 fF) get a ``buf_8`` at the pin, where the
   pin keeps 0.5 ns of setup slack (added for R16, below).
3. A register clock pin on a clock tree's branch net farther than 150 um from the net's driver
   moves to the nearest leaf buffer on that net.

The ECO sign-off round (flow/eco_polish.tcl) runs the first part on the overflow stage's own
cells only (E9).

R15 is R14's database (the same build folder; every stage up to the first sign-off round is R14's
by its input hash, and the first sign-off round ran again on the changed flow/polish.tcl and wrote
a database byte for byte equal to R14's) with the round's parts 1 and 3 (flow of 9ff1964). R16 adds
part 2 (flow of 1d8411a), since R15's sign-off read one more SRAM pin over its limit.

Figures
-------

Sign-off command on the final database unless a row names another source.

============================================  ======================  ======================  ==========================
figure                                        R14                     R15                     R16
============================================  ======================  ======================  ==========================
electrical round                              none                    32 drivers sized, 1     32 drivers sized, 21
                                                                      buffer, 1 clock pin     buffers (20 at SRAM
                                                                      moved, 99 nets          outputs), 1 clock pin
                                                                      rerouted                moved, 154 nets rerouted
setup, ss_100C_1v60                           +0.133 ns               +0.137 ns               **+0.132 ns**
hold, every corner                            +0.101 ns               +0.099 ns               +0.101 ns
slew over 1 ns (ss)                           33 pins                 **0**                   **0** (worst 0.639 ns, an
                                                                                              SRAM address pin)
capacitance over the limit (ss)               5 SRAM data-out pins    1: u_der1/u_sram/dout0  **0** (worst 25.46 fF)
                                              (36.36 fF)              [22] 27.98 fF
clock-pin slew at tt (150 ps)                 1 pin, 169.5 ps         **0** (worst 125.2 ps)  **0** (worst 125.2 ps)
port registers from the mean (clk, ring_clk)  0.308, 0.396 ns         0.310, 0.110 ns         0.309, 0.109 ns
insertion, own script (mean, worst, misses)   2.769, 3.211 ns, 829    2.766, 3.201 ns, 787    2.767, 3.205 ns, 802
scan shift, own script                        8 chains pass           8 chains pass           8 chains pass
verdict                                       OPEN: clocks,           FAIL: clocks (its row   **SIGNOFF PASS bre** (29
                                              electrical              to remove); OPEN:       passed)
                                                                      electrical
============================================  ======================  ======================  ==========================

R15's net at 27.98 fF is one that the flow's extraction reads at the same 27.98 fF, yet the flow's
own limit check (``report_check_types -max_capacitance``) did not report it; the SRAM outputs'
loads in the flow's extraction put 20 of them over 25.5 fF, up to 36.36 fF. Part 2
therefore reads each SRAM output's load itself, with a margin under the limit.

ECO stages on R14 and R16
-------------------------

E8 is the two ECO stages and the ECO sign-off round on R14 (flow of 964a073), signed in full
(overflow) and on the rounding stage's listed checks:

* Overflow: ``SIGNOFF FAIL bre-eco: 26 passed; failed: frozen, slack, clocks, record; open:
  electrical``. Setup +0.105 ns and hold +0.094 ns, so the ``bre-eco:slack`` row asked to be
  removed; clocks failed on R14's ring_clk pin; 59 slew pins, the worst two on the stage's own
  gates (``u_correlator/overflow_cell1`` into ``wrapped`` 1.573 ns, ``u_regs/overflow_cell54``
  into ``acc_rdata[2]`` 1.110 ns), the rest R14's; 6 SRAM capacitance pins. ``frozen`` failed
  because the ``except`` lists named R10's swept cells (``u_regs.place11660``), where R14's
  overflow stage swept ``u_regs.place11713`` and ``u_regs.place12013``: the lists follow the base
  database they were made on and are written again from each stage's log by
  scripts/eco_except.py. The record failed on figures that moved from E7 (ECO instances 133 ->
  155, excepted endpoints).
* Rounding stage: ``SIGNOFF FAIL bre-eco: 19 passed; failed: frozen, slack, clocks; open:
  electrical``, the same causes; 85 instances.

E9 is the same on R16 (flow of 1d8411a), with the ECO sign-off round's electrical part on the
overflow stage's own cells and the ``except`` lists printed again from E9's stage logs
(scripts/eco_except.py). Before the ECO sign-off round the flow's extraction read 10 nets over a
limit, all of them the stage's own: the round put 8 repeaters on 7 of them and sized 9 of the
stage's cells (the new flops ``u_refine/overflow``, ``u_correlator/wrapped`` and
``u_result/slot0[214]``, ``slot1[214]`` from ``sdfxtp_1`` up, and five gates).

=============================================  ==========================  ==========================
figure                                         E8 (on R14)                 E9 (on R16)
=============================================  ==========================  ==========================
instances, rounding stage                      85                          85 (60 added, 25 removed)
instances, overflow stage and ECO round        155                         154 (139 added, 15 removed)
setup, ss_100C_1v60                            +0.105 ns                   +0.059 ns
hold, every corner                             +0.094 ns                   +0.096 ns
slew over 1 ns (ss)                            59 pins                     **0**
capacitance over the limit (ss)                6 pins                      **0** (worst 25.79 fF)
clock-pin slew at tt (150 ps)                  1 pin, 169.5 ps (R14's)     **0** (worst 125.2 ps)
port registers from the mean (clk, sign-off)   not read                    0.311 ns, 0 of 175
insertion, own script (mean, worst, misses)    not run                     2.769, 3.205 ns, 816
delay split slack after rounding, own script   not run                     4.543 ns (6.871 before)
scan shift, own script                         not run                     8 chains pass (875, 837
                                                                           in chains 4 and 5)
verdict, overflow (the ECO revision)           FAIL: frozen, slack,        **SIGNOFF PASS bre-eco**
                                               clocks, record; OPEN:       (30 passed)
                                               electrical
verdict, rounding stage (listed checks)        FAIL: frozen, slack,        **SIGNOFF PARTIAL** (23 passed, every listed check)
                                               clocks; OPEN: electrical
=============================================  ==========================  ==========================

E9's worst setup path, ``u_solver/pick[2]`` to ``u_solver/g_lane[0].centred_held[112]``, is a base
path whose wires the stages' reroutes moved: +0.059 ns against R16's +0.132 ns on
``centred_held[69]``. The views of both revisions build and their content check passes
(``make views``, scripts/check_views.sh).

What stays open
---------------

* Insertion, by the project's own script: 3.205 ns against 3.0 ns (R16 and E9). The sign-off
  command's clock checks pass.
* ``signoff run --release`` on R16's build gives ``SIGNOFF PASS bre: 30 passed``
  (runs/r16_signoff/release_summary.txt); on E9 it is not run.
* ``make signoff`` from a clean checkout has not been run on this flow: R15 and R16 reuse R14's
  build folder up to the first sign-off round by input hashes, and E9 reuses R16's. Release 1.0
  waits for it.
