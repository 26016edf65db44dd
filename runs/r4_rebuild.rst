R4: full rebuild from the changed RTL
=====================================

R4 is built from synthesis to GDS with ``make gds`` at 1ecd44b, in one go. The RTL changes since
c029c96 are the ring node's read slot (the ring run failed) and the multipliers' stage register,
moved ahead of the last carry-save level (runs/r2_setup_paths.rst). Flow changes against R3:

* flow/droute.tcl puts the diodes in after detailed route, ahead of extraction, so that the ECO
  stage's repair sees their load. Up to three rounds, each stopping when it gains nothing.
* flow/eco.tcl keeps clkbuf_1 and buf_1 out of its repair, runs up to two diode rounds after its
  reroute, and saves no database with router violations (flow/route_procs.tcl).

Results
-------

The sign-off command in full on R4's final database (``--record``, runs/r4_signoff/summary.txt):

=======================================  ==================  ==================  ==================
check                                    R2                  R3                  R4
=======================================  ==================  ==================  ==================
setup, func, ss_100C_1v60                -0.191 ns, 15 ep.   -1.41 ns, 24 ep.    -0.083 ns, 11 ep.
setup TNS                                -0.79 ns            -3.78 ns            -0.28 ns
hold, every corner and mode              +0.081 ns           +0.034 ns           +0.082 ns
antenna nets                             5                   5                   2
slew pins over 1 ns (ss)                 395                 246                 328
capacitance pins (ss)                    44                  38                  28
clock-pin slew at tt                     193 ps (ring_clk)   153.8 ps (41)       163.8 ps (40)
port registers from the mean             0.509 ns            0.607 ns            0.610 ns
routing, DRC, LVS                        pass                4 shorts            pass
gate simulation                          pass                ring run fails      pass
bench, coverage, mutants                 pass (c029c96)      ring run fails      pass
cell area                                736,086 um2         736,890 um2         740,994 um2
power                                    124.4 mW            124.6 mW            125.6 mW
=======================================  ==================  ==================  ==================

The insertion script (``make insertion``) reads 3.418 ns worst at ss_100C_1v60, mean 2.784 ns,
1,118 pins over 3.0 ns (R1: 3.243 ns).

Antenna rounds
--------------

=========================  ======================  ======================
round                      nets before             diodes put in
=========================  ======================  ======================
detailed route, 1          278                     1,302
detailed route, 2          64                      478
detailed route, 3          19                      176
ECO stage, 1               21 (after reroute)      179
ECO stage, 2               5                       82
left                       2
=========================  ======================  ======================

The two nets left are a long met1 run into a clock gate's SCE pin and a met4 run into a placement
buffer (``place13522``), where eleven diodes on the sink side did not bring the ratio under the
limit. Each round costs a detailed route of 12 to 15 minutes.

What is open
------------

* Setup misses by 0.083 ns on 11 endpoints, all on the SRAM read path from ``u_rep`` into
  ``u_regs/acc_rdata``. Those paths rest on the SRAMs' typical-only timing views. The multipliers
  no longer appear among the worst paths.
* Slew and capacitance: the worst nets are chains of repair wire buffers in u_capture
  (``wire22476`` to ``wire22482``, up to 438 fF and 3.6 ns), which the ECO stage's own diode
  rounds loaded after its repair. The slew class moved, and the count did not drop.
* The clock figures are unchanged in kind: port registers and the far tiles' leaf slew at tt.

The ECO stage's repair and its diode rounds still interact. A second repair round on the finished
database, from its own extraction (flow/fix.tcl, ``make fix``), is tried as run R4F.

R4F: a second repair round
--------------------------

flow/fix.tcl (``make fix``) reads R4's finished database, extracts it again in a session of its
own, removes the fill, repairs from those parasitics with every other cell locked, reroutes the
152 changed nets, runs the diode rounds and fills again. It added 21 cells (10 repair buffers, 11
hold buffers) and resized 27. The sign-off command on the result (``-D run=`` a folder with the
stage's database and a GDS streamed from its DEF, not recorded):

=======================================  ==================  ==================
check                                    R4                  R4F
=======================================  ==================  ==================
setup, func, ss_100C_1v60                -0.083 ns, 11 ep.   -0.024 ns, 5 ep.
setup TNS                                -0.28 ns            -0.09 ns
hold, every corner and mode              +0.082 ns           +0.101 ns
antenna nets                             2                   0
slew pins over 1 ns (ss)                 328                 174
capacitance pins (ss)                    28                  22
port registers from the mean             0.610 ns            0.597 ns
clock-pin slew at tt                     163.8 ps            163.8 ps
routing, DRC, LVS, gate simulation       pass                pass
=======================================  ==================  ==================

The round gains on every class it touches, so it belongs in the chain to the GDS. It is not there
yet, because the ECO revision of this session was built on R4's database. Two things limit it:

* The flow's own timing, from its extraction, found 53 slew and 21 capacitance misses on R4 where
  the sign-off command finds 328 and 28, so repair never sees most of them. The worst net
  (``u_capture/place17226/A``, 3.25 ns after the round) is one of those. The two views of slew
  must be brought together before another round can close the class.
* The flow's setup figure on the finished database is -0.65 ns against the sign-off command's
  -0.083 ns, so the round repairs paths that sign-off already passes.
