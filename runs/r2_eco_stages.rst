R2 ECO stages
=============

The rounding and overflow stages (``flow/eco_rounding.tcl`` and ``flow/eco_overflow.tcl``) were
run on a copy of run R2's routed database with its kit views and stitch log. The rounding stage ran
with the scripts at 1072bdb and the overflow stage at 76f7607, whose patch search gives the
rounding stage the same patch. The ECO RTL is the base RTL at c029c96 with ``eco/rounding.patch``
and ``eco/overflow.patch`` at d15317b.

Each stage copied the changed cones into the database, swept the logic they replaced, placed the
new cells with every other cell locked, rerouted the touched nets and repaired antennas. Both
stages are proved equivalent to their synthesized RTL by the sign-off command (``signoff run
signoff/bre-eco.toml --only equiv,frozen,routing -D run=build/r2``, with ``-D eco=rounding`` for
the first stage). From the stage logs::

    eco_patch: round 0: 1 named nets differ, 1 cut, 0 registers merged
    eco_patch: new register u_delay_split.k[8]$_DFFE_PP_
    eco_patch: redriven net u\[8\]
    eco_patch: 49 cells added, 14 endpoints
    eco: u_delay_split/k\[8\]$_DFFE_PP_ clocked by clk_leaf5_3_35_clk (8 sinks)
    eco: u_delay_split/k\[8\]$_DFFE_PP_ in chain 5 between u_result/slot1\[185\]$_DFF_P_ and u_delay_split/k\[5\]$_DFFE_PP_

The rounding stage rewires k[7:0] to the incrementer and the correlator's replica word offset
(word[10:7]) to the new k[8], and drives u[8] from u[7]. The cut at u[8] keeps the solver, which
reads u[8] as a module input, untouched. The overflow stage adds the six detectors on the
accumulators' ``time_next[39]``, the pass, burst, slot and STATUS flags, and the new STATUS read
bit and record bit 60.

=================================  ==================  ==================
figure                             rounding            overflow
=================================  ==================  ==================
cells added (frozen check)         49                  88
cells removed (swept)              14                  15
cells moved                        0                   0
instances, the goal's figure       63                  103
new flops                          1                   5
antenna diodes added, removed      89, 0               242, 12
nets rerouted (frozen check)       243                 571
equivalence                        pass (52 s)         pass (67 s)
frozen (ports, pins, outline,      pass                pass
placement, clock tree)
routing                            pass, 0 violations  pass, 0 violations
antenna nets left (stage check)    0                   0
=================================  ==================  ==================

Delay-split setup slack at ss_100C_1v60, from SPEF extracted with the calibre-derived maximum RC as
``flow/extract.tcl`` writes it (``make eco-slack``):

================  ============  ==============  ===========
endpoints         base (R2)     after rounding  change
================  ============  ==============  ===========
k (9 with k[8])   7.489 ns      5.783 ns        -1.706 ns
u                 8.649 ns      8.638 ns        -0.011 ns
whole block       -0.191 ns     -0.187 ns
================  ============  ==============  ===========

The incrementer takes 1.7 ns of the loop path's 7.5 ns margin. The worst path still starts at the
bank controller's ``refine_bank`` and ends at k[7].

Three faults were found on the way and fixed in the stage script:

* The antenna repair stopped with signal 11 in ``RepairAntennas::setDiodeLoc`` after the sweep had
  destroyed cells and diodes inside the incremental route. Swept cells are now cut loose there and
  destroyed after routing.
* The chain trace took ``dlygate4sd3_1`` for a logic cell, since its name has no underscore after
  ``dlygate``, so traces of the routed database stopped at the first hold cell and every new flop
  went into the few chain links traced. The same pattern in ``tests/scansim/chains.tcl`` stopped
  the scan simulation of any routed database; both now take the delay cells for buffers.
* With scan_en and test_mode held at 0 in the patch search, the reset of the new STATUS flop
  matched the core reset synchronizer's output, which equals the test-mode bypass in functional
  mode. Equivalence passed, but scan shift reset the flop. Both ports now stay free.

What failed or was not run:

* The scan simulation (``make eco-scansim``) traces all eight chains at the recorded lengths
  (850, 828, 834, 834, 869, 830, 824 and 255 flops) and passes on chains 0 to 2 and 5 to 7, which
  hold k[8] and three of the overflow flops. It fails on chains 3 and 4 (the first known bit comes
  out two shifts early), and R2's own database gives the same misses on the same chains, so they
  come from the base and not from the stages.
* The ECO testbench (``eco/tb.patch``) is not in this branch, so the bench, gate simulation and
  the workload goals were not run. Timing other than the delay split, the power grid, DRC and LVS
  of the ECO revision were not run.
* The frozen tables name the swept cells of R2. Three of them carry names that the flow numbers
  (``u_delay_split/_3__20592``, matched by a wildcard, and ``u_regs/place12287``,
  ``u_regs/place12598``), so a rebuilt base needs the list refreshed from its stage logs.

