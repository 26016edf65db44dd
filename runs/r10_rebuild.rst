R10: make signoff from a clean checkout with the port budgets read after the parasitics
=======================================================================================

How it ran
----------

R10 is ``make signoff`` in a fresh clone with build/ empty (a link to a new folder under
/var/cache). It was started at e0ffb7d (the flow of 2cdaf2b) and restarted twice in the same
build folder, each time at a stage boundary, the earlier stages kept by their input hashes:

* after the detailed route, at 2af3ac5: the ECO stage, the second repair round and the sign-off
  round read the port budgets after their SPEF (runs/r9q_polish_trials.rst), and the sign-off
  round legalizes the cells it adds;
* after the second repair round, at e084a1a: the sign-off round sizes alone and runs twice.

Neither commit changes an input of the stages before the restart, so the result is the one that a
clean ``make signoff`` at e084a1a gives. The stages up to the detailed route are bit-identical to
R9's (same MD5 for ``9_stitch`` to ``14_droute``), and synthesis to ``9_stitch`` to R7's: the
flow repeats from synthesis at the pinned thread counts.

Flow figures
------------

Setup and hold at ss_100C_1v60 and ff_n40C_1v95, the flow's own extraction where the database is
routed (flow/extract.tcl), before and after each round's repair:

==============================  =====================  =====================
stage                           R9 (budgets read       R10 (budgets read
                                before the SPEF)       after the SPEF)
==============================  =====================  =====================
detailed route, extracted       -0.96 ns               -0.96 ns (same database)
ECO stage, hold in              -1.05 ns               -0.00 ns
ECO stage, cells added          240                    74
second round in (extracted)     -1.11 ns               -0.19 ns
second round after its repair   -0.25 ns               +0.13 ns
second round, cells added       83                     77
sign-off round 1 in             -0.74 ns               -0.17 ns
sign-off round 1 after sizing   -0.34 ns (then the     +0.05 ns, 16 cells
                                router stopped)        sized, 17 nets rerouted
sign-off round 2 in             not reached            -0.14 ns (extracted)
sign-off round 2 after sizing   not reached            +0.08 ns, 4 pin swaps,
                                                       1 hold buffer
==============================  =====================  =====================

Sign-off command (base)
-----------------------

``make signoff`` ran the sign-off command in full on R10's final database (build/signoff_all):
``SIGNOFF FAIL bre (not signed off): 26 passed; failed: clocks, record; open: slack, electrical``.
Clocks failed only on its pending row, which asked to be removed: every clock item passes now. The
record group failed on excepted endpoints (2,802 against R7's recorded 2,816). The pending row for
clocks is removed, and the command ran again with ``--record`` (runs/r10_signoff/summary.txt,
runs/signoff.csv).

==================================  =====================  =====================
figure (ss_100C_1v60 unless named)  R7                     R10
==================================  =====================  =====================
setup                               -0.248 ns, 17          -0.020 ns, 1 endpoint
                                    endpoints, TNS -1.879  (u_solver/g_lane[1].
                                    ns (SRAM read into     centred_held[73])
                                    u_regs)
hold, every corner, both modes      +0.095 ns              +0.103 ns
port registers from the mean clk    0.541 ns, 9 of 175     0.473 ns, 0 of 175
clock-pin slew at tt_025C_1v80      117 ps                 118 ps
slew over 1 ns                      185 pins (2.063 ns)    149 pins (1.517 ns); 4 at tt
capacitance over the Liberty limit  3 SRAM data-out pins   5 SRAM data-out pins
input ports without a buffer        5                      0
clock insertion (own script)        3.449 ns, mean 2.853   3.504 ns, mean 2.859 ns,
                                                           2,585 misses
power                               129.49 mW              129.46 mW
==================================  =====================  =====================

The remaining setup miss: ``u_solver/place10864`` (clkbuf_16) drives 439 fF to
``centred_held[73]``, whose D pin sees 1.32 ns of slew and so 1.39 ns of library setup time; the
launch clock comes through ``clk_row5e14`` (1.69 ns on that stage). The second sign-off round read
it at -0.138 ns, swapped pins on four cells to +0.08 ns by its own timing, and the reroute of
those cells' nets brought it back to -0.020 ns. It is a slew problem, not a sizing one: a repeater
at the register, placed where a route is still to come (the second repair round), is the fix; the
sign-off rounds keep to sizing (runs/r9q_polish_trials.rst).

The port spread passes although the tree is the same as R7's and R9's: the tree stage's database
is bit-identical to R9's, and the routed rounds, with 74 rather than 240 cells in the ECO stage
and no hold buffers for the inflated output budgets, route the clock nets differently; the worst
port register (m_axis_tdata[63]) arrives at 3.197 ns against 3.265 ns in the R9 trials.

ECO revision
------------

``make signoff`` went on to the ECO stages on R10 (E6). They and the ECO revision's sign-offs had
not finished when this record was written and were stopped unfinished: the stages built (the
scan shift and the delay-split slack checks pass; the own insertion check reads 3.555 ns and a
port spread of 0.544 ns), the sign-offs gave no verdict. The ECO figures in the README stay E5's
(on R7).

Pictures: runs/r10_layout.png, runs/r10_congestion.png (flow/image.py).
