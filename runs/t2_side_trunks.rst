T2: side trunks for the clk tree (trial on R16's placement)
===========================================================

Cause named: in R16 every row driver of the ``clk`` tree sits on the centre line (x 1,574 um, above
the pin), so each root net detours round ``u_der1`` (x 1,233 to 1,916 um at the south edge) and back
to the centre line, and the row nets reach across half the die. R16's worst sink is
``u_solver/phase_new[28]`` at 3.205 ns (scripts/clock_stages.tcl on R16's ``final.odb``, the kit's
calibre-derived maximum RC at ss_100C_1v60)::

  kind   driver                 cell       x, y (um)     in_ps   cell   wire  fan  length  layers (um)
  port   clk                    port       -                 0  0.000  0.225   12      64  met1 28, met2 36
  root   clk_root5_2            clkbuf_16  1574, 24        286  0.779  0.185    7    2350  met3 339, met4 1614, met5 343
  row    clk_row5e18            clkbuf_16  1574, 1667      867  0.928  0.109    4    1647  met3 1435, met4 191
  tap    clk_tap5_5_1           clkbuf_16  2954, 1594      657  0.551  0.002    7     187  met3 106, met4 63
  gate   u_solver/u_gate/u_cell_c292  sdlclkp_4  2922, 1621   138  0.424  0.002    5      99  met1 57, met2 43

The root net is 2,350 um for a rise of 1,640 um, and the row driver and tap see input slews of 867
and 657 ps, which set their delays. Change tried: each side gets a trunk line of its own at the
median x of its taps (x 899 and 2,341 um, in the bank channels), so the root nets leave the pin
sideways instead of round ``u_der1`` and back, and no row net is longer than about 800 um.

Method
------

Each variant is flow/cts.tcl changed as described, run on R16's repaired placement
(``10_repair.odb``) and judged by scripts/clock_trial.tcl: a plain global route of the whole
design, no repair, latest rising arrival at the 5,929 ``clk`` flop and macro clock pins at
ss_100C_1v60 from the global route's estimate. R16's own tree reads 3.142 ns there and 3.205 ns at
sign-off, so the trial reads about 0.06 ns short of sign-off on this tree. The code of variant F is
runs/t2_side_trunks.patch (against flow/cts.tcl of 8178ffc).

=======================================================  =========  =========  =====  =====  ===========
variant                                                  worst      mean       over   roots  port delays
=======================================================  =========  =========  =====  =====  ===========
R16's tree (reference)                                   3.142      2.651      304    12     51
A: side trunks, a tile joins its side by column          3.006      2.662      12     18     86
B: as A, a tap joins the nearer side trunk               3.059      2.666      35     18     98
C: two side trunks and the centre line, nearest          3.284      2.769      182    24     65
D1: as A, inner row drivers above their taps             3.054      2.688      113    18     64
D2: as D1, 12 row drivers a root                         3.055      2.709      106    17     64
E: as D1, port delays from a global route                3.023      2.683      12     18     56
F: as E, rows of a side share roots, highest first       2.991      2.605      0      9      63
=======================================================  =========  =========  =====  =====  ===========

(ns at ss_100C_1v60; "over" counts clock pins over 3.0 ns; "port delays" counts the clkbuf_2 cells
that flow/cts.tcl puts ahead of early port registers.)

Stages to the worst sink (arrival at each driver's input, ns):

=========  ======  ======  ======  ======  ======  ======================================
variant    root    row     tap     gate    sink    worst sink
=========  ======  ======  ======  ======  ======  ======================================
R16 tree   0.246   1.193   2.179   2.711   3.142   u_solver/phase_new[21], row 5 east
E          0.351   1.408   2.193   2.604   3.023   u_result/slot0[29], row 4 east
F          0.193   1.303   2.125   2.556   2.991   u_coarse/u_multiplier/real_sum_q[5], row 6 west
=========  ======  ======  ======  ======  ======  ======================================

Reading
-------

* The side trunks take 0.2 ns off the row stage and 0.1 ns off the tap stage, since the row nets
  are half as long and the tap inputs sharper. The root stage gains about 0.1 ns, as each root
  net now carries the sideways leg.
* Every root is a clkbuf_16 input (7.45 fF at ss) on the port net, which the SDC drives from a
  clkbuf_8. With one root for each row and side (18) the port stage rose from 0.246 to 0.351 ns.
  Packing the rows of one side onto shared roots, highest rows first, brings the roots down to 9
  and the port stage to 0.193 ns (F). A lower row's drivers sit on the higher row's root net on
  its way up, so they cost it little wire.
* Taps between the centre line and a side trunk that join that trunk (A) double back along the
  row. Taps that join the nearer trunk (B), or a third trunk on the centre line (C), put more
  registers on the port delay loop, and those registers ended over the limit behind up to four
  delay cells. The loop judged them from the placement estimate, which reads the long root nets
  short. It now reads a global route each round (E), and its delay cells fall from 64 to 56.
* F is the first tree with no pin over 3.0 ns at this point. At the 0.06 ns that sign-off reads
  above the trial on R16's tree, it would still miss by about 0.05 ns. The 0.6 um rule on the root
  and row nets took 0.21 ns off at detailed route on R6 (runs/r6_ndr_trial.rst), so F was taken to
  detailed route with that rule.

Detailed route of F with the 0.6 um rule
----------------------------------------

F's tree went through the flow's post-tree repair, global route and detailed route (flow of
8178ffc with the patch, ``clock_ndr`` set to ``{met3:met4 0.6 0.6}`` and ``route_threads`` 6;
every earlier stage is R16's, unchanged by input hash). Global route read setup at +0.03 ns
(R16: +0.01 ns). The detailed route ended with no router violation after three diode rounds
(456, 109 and 33 nets; R16's route: 493, 105 and 37). scripts/insertion_delay.tcl on the
detailed-route database, against R16's own detailed-route database:

============================  =========  =========  =========  =========  ======
database (detailed route)     ss mean    ss max     ss macro   port dev.  misses
============================  =========  =========  =========  =========  ======
R16                           2.759      3.205      2.482      0.317      711
F with the 0.6 um rule        2.763      3.898      3.356      1.092      1,535
============================  =========  =========  =========  =========  ======

(ns at ss_100C_1v60 with the kit's calibre-derived maximum RC; "misses" counts clock pins over
3.0 ns and port registers over the 0.5 ns spread.)

The worst sink is ``u_result/slot0[29]`` at 3.898 ns (scripts/clock_stages.tcl)::

  kind   driver           cell       x, y (um)     in_ps   cell   wire  fan  length  layers (um)
  port   clk              port       -                 0  0.000  0.176    9      50  met1 21, met2 29
  root   clk_root6        clkbuf_16  1584, 14        223  0.432  1.262    7    3189  met1 495, met2 1043, met3 789, met4 861
  row    clk_row4e3       clkbuf_16  2343, 1458     2473  1.108  0.086    6     840  met1 130, met2 71, met3 602, met4 38

The root nets that the packing made long, from the pin to the drivers of two or three rows, were
laid partly on met1 and met2, which the rule does not cover: ``clk_root3`` has 1,243 um there of
3,991 um, ``clk_root6`` 1,538 of 3,189 um, and the root stage of ``clk_root6`` alone costs 1.7 ns
with a 2.47 ns slew at the row driver. Of the 24.8 mm on F's 9 root nets, 3.9 mm (16%) lies on
met1 and met2; R16's 12 root nets have 0.3 of 22.8 mm there (1%). The row nets came out as
intended, 34.4 mm against R16's 62.4 mm. The trial reads its estimate from the global route,
whose root nets keep to met3 to met5, so it could not see the detailed router's move to the
lower layers. The same tree without the rule was being routed when this record was written (the
detailed route through its second diode round, with no figure yet), to tell the tree's share from
the rule's.

Not run on T2: the ECO stage, the repair rounds, the sign-off rounds and the sign-off command.
The patch is not in the flow. A next attempt would keep every root net on met3 to met5 (a rule
that covers the lower layers as well, or the layer range set on those nets for the detailed
route) before the tree is judged again.
