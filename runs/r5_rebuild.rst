R5: make signoff from a clean checkout
======================================

R5 is the first ``make signoff`` from a fresh clone of 1c8a2f6 with an empty build/, in one go on
15 cores. 1c8a2f6 is R4's RTL and flow with the second repair round (flow/fix.tcl, run R4F) in
the chain to the GDS: the finish stage now writes ``15_finish``, the round extracts it with the
sign-off RC, repairs from those parasitics with every other cell locked, reroutes the changed
nets, runs its diode rounds, fills again and writes ``final``. The flow is deterministic at its
pinned thread counts: R5's detailed route, repair stage and second round reproduce R4 and R4F
step for step (278 antenna nets after the first detailed route, 21 cells added and 152 nets
rerouted by the round), and the sign-off figures equal R4F's.

Times: synthesis to GDS 11,356 s (3 h 9 min); the base's sign-off 1,764 s beside the ECO stages.

Base revision
-------------

The sign-off command in full on R5's final database, inside ``make signoff``
(build/signoff_all/bre), and again with ``--record`` once the pending rows carried R5's figures
(runs/r5_signoff/summary.txt, runs/signoff.csv):

=======================================  ==================  ==================
check                                    R4                  R5
=======================================  ==================  ==================
setup, func, ss_100C_1v60                -0.083 ns, 11 ep.   -0.024 ns, 5 ep.
setup TNS                                -0.28 ns            -0.092 ns
hold, every corner and mode              +0.082 ns           +0.101 ns
antenna nets                             2                   0
slew pins over 1 ns (ss)                 328                 174
capacitance pins (ss)                    28                  22
clock-pin slew at tt                     163.8 ps (40)       163.8 ps (40)
port registers from the mean             0.610 ns            0.597 ns
routing, DRC, LVS, gate simulation       pass                pass
cell area                                740,994 um2         741,340 um2
power                                    125.6 mW            125.6 mW
=======================================  ==================  ==================

Inside ``make signoff`` the antenna group failed on its pending row alone ("nothing fails under the
pending row bre:antenna"): the antenna check itself passes with 0 nets, and the row was removed.
The worst setup path moved from the SRAM read path to the solver's multiplier
(``u_solver/v[9]`` to ``u_solver/u_mul_x/level4_q[23]``).

Own checks on R5 (build/signoff_all):

=======================================  ======================================================
check                                    result
=======================================  ======================================================
scan shift, 8 chains                     pass
four-state simulation                    pass
clock insertion (``make insertion``)     3.408 ns worst at ss_100C_1v60, mean 2.780 ns; port
                                         registers 0.625 ns from the mean (open)
floorplan and scan targets               pass when run by hand on the placed database; inside
                                         ``make signoff`` it failed, since the chain to the GDS
                                         does not copy ``placed.odb`` (fixed in 5f9b3e9)
=======================================  ======================================================

The insertion script's port figure (0.625 ns) is its own mean over flop pins; the sign-off
command's port skew is 0.597 ns.

What is open on the base
------------------------

* Setup misses by 0.024 ns on 5 endpoints at the solver's multiplier.
* Slew and capacitance: 174 and 22 pins at ss, on about 53 nets (a net's diode pins count as
  pins; ``u_capture/place17226/A`` and ``ANTENNA_1594/DIODE`` read the same 3.25 ns). The second
  round reads the sign-off RC and finds those nets, but its ``repair_design`` runs with
  ``[WARNING EST-0027] no estimated parasitics. Using wire load models``: a net it changes is then
  judged without its wire, so the buffers it puts on long nets come out too weak (the worst pin
  went from 3.60 to 3.25 ns, not under 1 ns). A trial that set the resizer's parasitics source to
  the detailed route (``est::set_parasitics_src detailed_routing`` after reading the SPEF, on a
  copy of R5's final database) stopped in ``repair_design`` with ``RSZ-0074`` (no global-route
  tree for a pin of ``u_coarse/u_multiplier``). Next: estimate the changed nets from placement
  with the sign-off RC per layer, or buffer the listed nets by script. ``scan_out[7]`` reads
  2.04 ns at tt.
* Clocks: port registers 0.597 ns from the mean; 40 clock pins at 163.8 ps at tt behind gates of
  twelve registers. Eight registers a gate took the misses at global route from 233 to 20
  (runs/r5_clock_trials.rst); that tree is for the next base run.
* Insertion delay: 3.408 ns against 3.0 ns (runs/r5_clock_trials.rst gives the attempts).

The ECO revision built on R5 (run E4) is recorded in runs/r5_eco_stages.rst.
