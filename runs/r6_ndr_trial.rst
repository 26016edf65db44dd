Wide-wire rule on the clock root and row nets (trial on R6)
===========================================================

Cause named: the root and row nets of the ``clk`` tree run 1.4 to 3.7 mm at the minimum width, and
their wire RC sets the worst insertion delay and the slew at the far row drivers' inputs
(runs/r2_clock_stages.rst, runs/r5_clock_trials.rst). Change: a non-default rule of 0.6 um width and
0.6 um spacing (twice the minimum of met3 and met4) on the 66 nets driven by ``clk_root*`` and
``clk_row*`` cells, held to met3 and met4, as the reference on interconnect sizing and spacing
treats long, heavily loaded nets (wider wire for resistance, wider space for coupling). Setting:
``clock_ndr`` in flow/settings.tcl; code: flow/droute.tcl (section WIDE TRUNK WIRES).

Attempt 1: rule given at the tree stage
---------------------------------------

The rule assigned in flow/cts.tcl, after the tree was built. The global-route stage stopped in the
repair's incremental route::

  [ERROR GRT-0183] Net clk_root5_0_clk: heap underflow during 3D maze routing.
  Error: groute.tcl, 29 GRT-0183

The rule is therefore assigned after the global route, in the detailed-route stage. The global
router's estimate does not read the rule's width (checked on the kit's small example: the wire
capacitance of an estimated net is the same with and without the rule), so only an extraction of
the routed wires shows the rule's effect.

Attempt 2: rule given at the detailed-route stage
-------------------------------------------------

Input: R6's global-route database (``13_groute.odb``, commit e5892ef). The detailed-route stage run
with the rule (66 nets, 0.6 um, met3:met4), against R6's own detailed-route database. Both
measured with scripts/insertion_delay.tcl (the kit's calibre-derived RC per corner: maximum at ss,
nominal at tt, minimum at ff), latest rising arrival at 5,947 clock pins. The detailed route with
the rule ended with no router violation; its diode rounds went 265 -> 46 -> 21 -> 5 nets (R6:
261 -> 39 -> 15 -> 7).

===========================  ==========  ==========  ==========  ==========  =========  ======
database (detailed route)    ss mean     ss max      ss macro    port dev.   tt max     misses
===========================  ==========  ==========  ==========  ==========  =========  ======
R6, minimum width            2.844       3.445       2.972       0.582       1.924      2,292
R6 route, 0.6 um rule        2.810       3.232       2.520       0.379       1.798      1,854
===========================  ==========  ==========  ==========  ==========  =========  ======

(ns; "port dev." is the largest distance of a port register's arrival from the mean at ss, limit
0.5 ns; "misses" counts clock pins over 3.0 ns at ss plus port registers over the spread limit.)

Slew at the sinks of the root and row nets at ss (the same extraction; scripts/root_slew.tcl,
worst ``slew_max`` over each net's input pins):

::

  minimum width                       0.6 um rule
  clk_root4_0_clk   1.262             clk_root7_0_clk   1.170
  clk_root5_0_clk   1.113             clk_root5_1_clk   1.128
  clk_root5_1_clk   1.084             clk_root5_2_clk   1.112
  clk_root6_0_clk   1.078             clk_root5_0_clk   1.103
  clk_root7_0_clk   1.043             clk_root6_0_clk   1.098
  (5 nets over 1.0 ns)                (5 nets over 1.0 ns)

Reading: the rule takes 0.21 ns off the worst insertion, 0.45 ns off the worst SRAM clock pin and
brings the port registers within the spread limit, but the worst insertion is still 0.23 ns over
3.0 ns, and the root nets' slew is not better: the wider wire's lower resistance is paid back in
area capacitance on the root nets, which carry the largest loads. The rule was set in the flow
(``clock_ndr {met3:met4 0.6 0.6}``) at commit a36be2f and taken on through the later stages.

Later stages with the rule (attempt 2 continued)
------------------------------------------------

The same database taken on through the ECO stage (flow/eco.tcl), fill and the second repair round
(flow/fix.tcl) with the flow of a36be2f:

- ECO stage: 184 cells added, 845 nets rerouted; the diode repair's own incremental route left
  1,341 flagged guides on 45 nets, then 440 on 16 (cleared by ``clear_congested_guides``, the
  DRT-0352 fix of 2a853c5); diode rounds 24 -> 3 -> 1 nets; no router violation. No root or row net
  was rerouted.
- Second repair round: 390 cells added, 1,584 nets rerouted, none of them a root or row net (all 68
  nets under the rule kept their wires; 68 = the 66 root and row nets and the two ``ring_clk``
  nets that the tree stage gives the rule). The detailed route then stopped::

    Error: checkConnectivity break, net clk_row1e0_clk
    [ERROR DRT-0206] checkConnectivity error.
    Error: fix.tcl, 124 DRT-0206

  on 44 of the rule's nets, each with pins not visited: the met1 and met2 access pieces at the
  tap buffers were left apart from the met3 and met4 trunk. The ECO stage's detailed route, on the
  same nets read from the same kind of database, had kept them whole; the cause inside the router
  is not found.
- The second round again, with the rule taken off the 68 nets at the start of the session and
  their wires kept (a trial script, not committed): the same nets reported pins not visited after
  the router's first iteration (``clk_root1_0_clk``, ``clk_row1e0_clk`` and others), so the rule's
  presence in the session is not what breaks them; the trial was stopped there.

Decision: ``clock_ndr`` is empty by default from commit 5697d1d, and run R7 is built without the
rule. The attempt counts toward the insertion target as measured (3.232 ns at the detailed-route
stage, 0.23 ns over) and is stopped by the router, not by its figure.
