E2: the ECO stages on R4
========================

``make eco`` on R4's final database, with the stage scripts of 7d27d4e and the ECO RTL (1ecd44b
with both patches). The first attempt of the rounding stage stopped in detailed route with
DRT-0352 (congested guides). The stages now route incrementally on the signal and trunk layers at
the tracks' full capacity, and the second attempt routed with 0 violations.

Rounding stage
--------------

The patch search found no named net that differs::

    eco_patch: round 0: 0 named nets differ, 0 cut, 0 registers merged
    eco_patch: rewired u_solver.delay_step[10]$_DFFE_PP_ D
    eco_patch: 216 cells added, 25 endpoints
    eco: 216 cells added, 114 removed by the sweep

On R2 (run E1) the same search cut at ``u[8]``, the split's top bit, which the base drives with
a constant and the rounding revision from the rounded sum. Since R3, flow/repair.tcl gives every
load of a constant its own tie cell, so R4's database has no net named ``u[8]``: each of its loads
in the solver reads an unnamed tie net. With no cut, the search copied the solver's delay-step
cone up to its registers instead, and the random vectors showed a difference at only some of the
registers that read the old constant. The sign-off command on the stage
(``-D eco=rounding``, without the GDS checks):

=======================================  ==================  ==================
check                                    E1 (on R2)          E2 (on R4)
=======================================  ==================  ==================
instances added, removed and moved       63                  330 (limit 300)
equivalence to the patched RTL           pass                fails: 9 registers
frozen (except list of the stage)        pass                pass
setup, ss_100C_1v60                      -0.187 ns           -4.46 ns (copied cone)
antenna nets                             not run             2 (rerouted patch nets)
=======================================  ==================  ==================

The nine registers whose next state differs are ``u_solver.delay_step[17]`` and
``u_solver.v[0]`` to ``v[7]``. They read the old constant through their own ties and were not
rewired.

Overflow stage
--------------

The overflow stage patched cleanly (87 cells added, 22 swept, one cut at
``u_result/beat_data[60]``, the five new flops on existing leaves and chains). It was stopped
during its detailed route, because it builds on the rounding stage's database, which is not
equivalent. Its sign-off was not run.

What follows
------------

flow/eco_patch.py now takes the base revision's synthesized netlist (``--base``, written flat by
the flow as ``base_flat.json``) and gives every tie net of the database the name that its loads'
pins have there. Run alone on the rounding stage's database dump of E2 it names 2,808 tie nets,
cuts at the eleven ties that were ``u[8]`` and at ``u[8]``'s other reader, and adds 60 cells
without touching the solver::

    eco_patch: 2808 tie nets named from the base netlist
    eco_patch: round 0: 12 named nets differ, 12 cut, 0 registers merged
    eco_patch: 60 cells added, 25 endpoints

E3: the rounding stage again, with the tie names (2548df5)
----------------------------------------------------------

The stage added 60 cells and swept 24 (the old k and word offset logic and the twelve ties that
drove ``u[8]``), 84 instances against the limit of 300. It routed with 0 violations and two diode
rounds (6 nets, then 1, then 0). The sign-off command on it (``-D eco=rounding``, part of the
checks, runs/e3_signoff/summary_rounding.txt):

=======================================  ==================  ==================
check                                    E2                  E3
=======================================  ==================  ==================
instances added, removed and moved       330                 84
equivalence to the patched RTL           fails: 9 registers  pass
frozen                                   pass                pass
antenna nets                             2                   0
setup, ss_100C_1v60                      -4.46 ns            -0.084 ns, 13 ep. (base R4: -0.083)
=======================================  ==================  ==================

The overflow stage on E3's database and the ECO revision's full sign-off were not finished in this
session.
