R11 to R13, E6 and E7: repeaters on the routed wires, and the ECO sign-off round
================================================================================

Cause
-----

R10's one setup miss and most of its slew pins sit on nets that the router took round the SRAM
macros. A survey of R10's final DEF (routed length against the half-perimeter of the pins, signal
and clock nets longer than 600 um) finds 363 nets routed more than 1.6 times their
half-perimeter. ``u_solver/net10864``, the net into ``g_lane[1].centred_held[73]``, has 537 um
between its pins and 2,065 um of wire: from its driver at (1,601, 974) it runs west under the
band macros to the 54 um channel at x = 850 and back east above them (439 fF, 1.45 ns of slew at
the register). The second repair round's resizer buffers a net from a Steiner tree of its pins,
which runs straight over the macros; it saw a short net and sized the driver to clkbuf_16.

The clock root nets of row 5 have the same cause: the root buffers sit at the south ``clk`` pin
under ``u_der1``, whose met4 blockage and the band macros' send the three trunks of row 5 west to
the same channel (2.3 to 3.2 mm of wire for 1.67 mm between the pins); their 20 row drivers see
1.09 to 1.37 ns of slew at ss.

Change tried
------------

The second repair round (flow/fix.tcl) placed the repeaters of the extraction's slew and
capacitance violators on their routed wires (flow/route_repeaters.py): the wires are read
from the finished database's DEF as a graph, each load joins the wires through its pin's shape,
and going up from the loads a repeater (buf_8) is put where a branch's wire passes 600 um (100 um
for an SRAM output). The repeaters' nets went through the round's local repair with the other
added cells; from R13 on, no repeater went within 30 um of a macro. It is withdrawn from the
second repair round (R13 below), and the flow's base stages are R10's again (same content as at
e084a1a).

Runs on the way
---------------

* R11 (flow of 22a3645, R10's build folder from the finished database on): 115 repeaters on 64
  of 79 violating nets. They were made before the round's incremental global route started, so
  their nets were never routed: the sign-off command's parasitics check failed on 62 nets
  without parasitics, and its slack and slew figures (-0.089 ns, 49 slew pins) do not describe
  a routed database. Stopped; not a result.
* R11C, the same with clock repeaters (clkbuf_16 at 1.6 mm) on the violating clock nets, a trial
  branch: 5 on four trunks. Its repeaters were made before the incremental route as R11's were,
  so its port spread at sign-off (0.613 ns, 3 of 175) and setup (-0.095 ns) say nothing of the
  idea. Not a result.
* R12 (flow of 59a0138, the repeaters made after the incremental route starts): the second
  round's own extraction read -2.00 ns (TNS -83.8 ns) where R10's read -0.17 ns. The worst path
  runs through ``route_rep_19`` driving 607 fF: its load ``route_rep_18`` was put on the old
  route inside the 54 um channel between ``u_bb1e`` and ``u_bb0o``, and the new nets into and
  out of the channel were routed round the macros. Stopped after the second round; the keep-out
  round the macros is the fix (R13).
* E6 (the ECO stages on R10) was signed: the overflow stage ``SIGNOFF FAIL bre-eco: 27 passed;
  failed: record; open: slack, clocks, electrical``, setup -0.282 ns on 4 endpoints (the
  half-cycle read of ``u_rep``'s SRAM into ``u_regs/acc_rdata[2]``, through the stage's new
  nand2_1 ``u_regs/overflow_cell54`` with 0.56 ns of slew and 1.09 ns of setup time), port
  spread 0.515 ns (35 of 175), 196 slew pins (worst ``u_correlator/overflow_cell2/A`` 3.507 ns
  behind the new flop ``u_correlator/wrapped``, 241 fF on its output), 126 instances; the
  rounding stage (its listed checks) ``SIGNOFF FAIL bre-eco: 20 passed; failed: clocks; open:
  slack, electrical``, setup -0.025 ns (the base's miss), port spread within the bar, so its
  pending clocks row failed as stale. Split slack k 6.425 ns before the rounding stage and
  4.141 ns after.
* E6P: the new ECO sign-off round (flow/eco_polish.tcl) on E6's overflow database: its
  extraction read -0.28 ns, sizing the stage's own cells (overflow_cell54 only) took it to
  -0.09 ns by the round's timing. With repeaters on the stage's violating nets it crashed in the
  global router's diode repair (signal 11): the diode names ANTENNA_1 to ANTENNA_5208 have a gap
  at 3987, and the router names a new diode from the count of those placed, so its first name
  was taken. The rounds now fill the gaps with unplaced placeholder diodes while the repair
  runs; E6P with them ran to the end (8 repeaters on 5 nets, 0 antenna nets).
* R13 (flow of 542a1d3, with the keep-out): 106 repeaters on 64 nets. The second round's
  extraction read -2.29 ns (TNS -48.0 ns); the first sign-off round's sizing (80 cells) reached
  -0.53 ns by its own timing. The worst path is the same net, ``u_solver/net13181``:
  ``route_rep_15``, put at (1,646.6, 1,003.1) just below the keep-out, drives 544 fF with
  1.24 ns of slew towards ``route_rep_14`` at (1,496.4, 1,654.3), which the old route reached
  through the channel; the new net was routed round the band macros again. A repeater on the
  old route does not hold the new route to it, so the idea is withdrawn from the base. Stopped
  in the first sign-off round. R13C, the same with the clock repeaters: -2.19 ns, then -0.90 ns
  after sizing; stopped with it.

Both the slack and the slew that remain on R10 come from routes round the macros, which a
repair on the routed database can't shorten: the nets cross the band of four 2 KB macros
through 54 um channels. The fix belongs to the placement (the centred sums' registers beside
``u_centre``, or the crossing nets' drivers and loads on one side of the band), which is a new
run from placement.

ECO sign-off round (E7)
-----------------------

The ECO revision gets a round of its own after the overflow stage (flow/eco_polish.tcl,
``eco/3_polish``): the stage's database is extracted with the sign-off rules, the nets that its
own cells drive and that the extraction reads over a slew or capacitance limit get repeaters on
their routed wires (at most 300 um each, clear of the macros), and only the stage's cells (those
of ``eco/2_overflow`` that ``eco/1_rounding`` lacks) and the repeaters are sized for setup; the
base's and the rounding stage's cells are held, so the frozen table (placement, clock tree, pins,
ports, outline) still holds. Hold is not repaired there, since a hold buffer would rewire a held
cell.

E7 is that round on E6's stages, which the flow of 3101a41 takes from R10's build folder
unchanged (same input hashes): 135 cells of the stage, 6 of its nets over a limit, 7 repeaters
on 5 of them (one net of 102 um left as it is), the extraction's -0.28 ns taken to -0.085 ns
by the round's own timing (2 cells sized up; the worst endpoint left is the base's
``centred_held[73]``, whose cells are held), 1 placeholder diode while the diode repair
ran, 3 antenna nets repaired in one round, 0 router violations.

================================  =====================  =====================
figure (ss_100C_1v60 unless       E6 (ECO stages on      E7 (E6 and the ECO
named), sign-off command          R10)                   sign-off round)
================================  =====================  =====================
setup                             -0.282 ns, 4           -0.065 ns, 1 endpoint
                                  endpoints, TNS -0.386  (the base's
                                  ns (u_rep's SRAM read  centred_held[73];
                                  into acc_rdata[2])     base R10 -0.020 ns)
hold, every corner, both modes    +0.094 ns              +0.098 ns
port registers from the mean clk  0.515 ns, 35 of 175    0.499 ns, 0 of 175
slew over 1 ns                    196 pins (3.507 ns at  173 pins (1.518 ns,
                                  overflow_cell2/A)      a base net); 5 on the
                                                         stage's cells
capacitance over the limit        8 pins (wrapped Q      the base's 5 SRAM
                                  241.2 fF)              data-out pins
instances, overflow stage         126                    133
clock insertion (own script)      3.555 ns, port spread  3.534 ns, mean 2.864,
                                  0.544 ns               port spread 0.526 ns
equivalence, frozen, bench,       pass                   pass
gatesim, DRC, LVS, antennas, IR
================================  =====================  =====================

The clock rows differ only through the routes that the round changed: the tree is frozen. The
own script's port spread (0.526 ns) is taken over every clock pin at the script's own
extraction and reads above the sign-off command's 0.499 ns. The split-slack check (delay split
k after the rounding stage) is unchanged at 4.141 ns, since the rounding stage is E6's. The
scan shift passes on all eight chains of E7, and the hand-off views of both revisions build
and pass their own content check.

The first E7 sign-off with ``--record`` gave ``SIGNOFF FAIL bre-eco (not signed off): 27 passed;
failed: clocks; open: slack, electrical``: clocks failed only on its pending row, which asked
to be removed since every clock item passes. The row is removed and the command ran again with
``--record``: ``SIGNOFF OPEN bre-eco (not signed off): 28 passed; open: slack, electrical``
(runs/e7_signoff/summary.txt, runs/signoff.csv). The rounding stage's run (its listed checks, on
E6's unchanged rounding database) gives ``SIGNOFF PARTIAL bre-eco: 21 passed; open: slack,
electrical``, setup -0.025 ns on the base's endpoint.
