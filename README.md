# bre: burst ranging estimator

`bre` estimates the delay, Doppler and phase of pilot bursts for a LEO positioning receiver. It takes
bursts of 1,024 complex samples on an AXI4-Stream, finds each preamble by a 128-point FFT correlation
over four Doppler hypotheses, refines the estimate with a Newton loop over a two-lane correlator, and
sends a four-beat result record per burst. Configuration and SRAM preload come over an 8-bit
register ring. It is one flat sky130hd block with nine sky130 SRAM macros, clocked at 75 MHz. It is
delivered in two revisions: the base, and an ECO revision (delay rounding and an accumulator
overflow flag) made by two scripted stages on the base's routed database.

![routed layout of R10, cells coloured by unit, clock trunk in red](runs/r10_layout.png)

Neither revision is **signed off**, and release 1.0 is not made. The base revision's figures come
from run R10, `make signoff` from a clean checkout, with the flow of commit e084a1a (started at
e0ffb7d and restarted twice in the same build folder at stage boundaries, the earlier stages
kept by their input hashes; runs/r10_rebuild.rst), signed again with `--record`: **SIGNOFF OPEN
bre: 27 passed; open: slack, electrical** (runs/r10_signoff/summary.txt). Setup misses by
0.020 ns on one endpoint, a slew-limited register input in the solver; slew (149 pins) and SRAM
data-out capacitance (5 pins) are open; every clock check now passes (port spread 0.473 ns), every
input port meets a buffer, and hold, equivalence, bench, coverage, mutants, gate simulation,
DRC, LVS, antennas, power and IR drop pass. The project's own insertion check fails: 3.504 ns
against 3.0 ns. R10 closes two flow faults found in R9: the routed-database rounds read the port
budgets before their parasitics (1.39 ns too much input delay and output hold), and the sign-off
round left the cells it added unlegalized (runs/r9q_polish_trials.rst). The ECO stages ran on R10
(E6: built, scan shift and delay-split slack pass, insertion 3.555 ns and port spread 0.544 ns by
the own script) but their sign-offs were stopped unfinished, so the ECO revision's figures stay
E5's, built on R7 (flow of 5697d1d): open on setup (-0.311 ns), slew and capacitance and the port
spread.

## Targets

Function figures are the sign-off command's at commit 1ecd44b (RTL unchanged since; R10's run
repeats them). Layout and timing figures are the sign-off command's on run R10 (base, flow of
e084a1a, runs/r10_rebuild.rst) and run E5 (ECO revision, on R7, flow of 5697d1d,
runs/r7_rebuild.rst), with extracted parasitics, unless a row names another run. Runs are listed
in runs/runs.rst.

| target | specification | base revision (R10) | ECO revision (E5, on R7) |
|---|---|---|---|
| function: records bit-exact against the model | every bench run passes | met: every run on the RTL and on both netlists | met: every run on the patched RTL and on the ECO netlists |
| burst time, eight full-span iterations | at most 5,000 cycles | 4,537 cycles | 4,537 cycles |
| iteration time | at most 600 cycles | 568 cycles | 568 cycles |
| ECO changes visible in the sustained run | rounding_changed and overflow_flagged at least 1 | not applicable | met: rounding_changed 1, overflow_flagged 1 |
| line and branch coverage | at least 90% | 99.2% and 99.2% | 99.2% and 99.2% |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30 and 19 of 20 (first draw), 30 of 30 and 18 of 20 (second) | passes (E5; E4: 30 of 30 and 19 of 20, first draw) |
| equivalence | netlist equal to the RTL | met | met: each stage against its patched RTL |
| instances per ECO | at most 300 added, removed or moved | not applicable | met: rounding 84 (60 added, 24 removed), overflow 125 by the command |
| setup at 75 MHz, ss_100C_1v60 | slack at least 0 | not met: -0.020 ns, 1 endpoint, u_solver/g_lane[1].centred_held[73] behind a 439 fF net (R7: -0.248 ns) | not met: -0.311 ns, 19 endpoints, TNS -2.632 ns, the base's SRAM read path into u_regs (E4: -6.886 ns into u_correlator/wrapped) |
| hold, every corner | slack at least 0 | met, +0.103 ns worst, both modes | met, +0.096 ns |
| clock insertion to every flop and macro clock pin | at most 3.0 ns | not met: 3.504 ns at ss_100C_1v60, mean 2.859 ns (own script; R7 3.449 ns) | not met: 3.452 ns, mean 2.856 ns (own script) |
| port registers against the mean clock arrival | within 0.5 ns (sign-off bar) | met: 0.473 ns, 0 of 175 registers (R7: 0.541 ns) | not met: 0.547 ns, 9 of 175 |
| clock-pin slew at tt_025C_1v80 | at most 150 ps (sign-off bar) | met | met |
| port budgets (5.3, 6.7, 6.0, 16 ns) | as the limits give | constrained; the sdc check passes | constrained; the sdc check passes |
| outline | about 1.4:1 at 44% | core 3,128.0 x 2,233.1 um (1.401:1), 44.03% at the floorplan | same outline (frozen) |
| pin edges | samples and stamp west, results east, ring north, clock and scan south | held by the floorplan check | frozen |
| routing layers | signals met1 to met5, grid met4 and met5 | 0 router violations, 0 DRC violations, LVS clean | 0 router violations, DRC and LVS clean |
| slew and capacitance | 1 ns slew, Liberty capacitance | not met: 149 slew and 5 capacitance pins (SRAM data-out) at ss, worst 1.517 ns; every input port buffered (R7: 185 and 3, 5 ports unbuffered) | not met: 237 slew and 7 capacitance pins at ss (worst u_correlator/overflow_cell2/A 3.613 ns); the base's 5 unbuffered input ports |
| antennas | no violation | met: 0 nets | met: 0 nets |
| static IR drop | within 3% per rail | passes at 129.5 mW | passes at 129.5 mW (E5) |
| scan | full scan, 8 chains | 8 chains (7 on clk, 1 on ring_clk) shift correctly (R10) | 8 chains shift correctly with the new flops (857 to 264 flops) |
| control outputs after reset | never unknown | none unknown (Icarus, four-state; R10) | not run on the ECO RTL |
| size | about 38,000 cells planned | 76,035 cells at synthesis (two lanes) | 75,245 cells at synthesis of the patched RTL |

## RTL freeze

The RTL is frozen at commit c029c96. From here on an RTL change needs a reason from a report, a
review or a failing test. Changes since:

| commit | change | reason |
|---|---|---|
| d89c490 | elaboration stops for any `LANES` other than 2 (netlist unchanged) | only two lanes are built |
| 1ecd44b | ring node: only the first data byte of the read that holds the data slot frees it | the ring run failed: a whole read after two cut reads returned 0 and set LOST |
| 1ecd44b | multipliers: the stage register sits ahead of the last carry-save level (latency unchanged, 96 more flops) | setup missed by 0.191 ns at u_mul_x in R2 with 19 to 21 cells in the first stage (runs/r2_setup_paths.rst) |

The floorplan takes the frozen core of 6,800 sites by 821 rows from flow/settings.tcl. At freeze:

| figure | value |
|---|---|
| cells after synthesis | 75,790 (581,325 um2) |
| cells after scan replacement | 75,790 (626,147 um2) |
| tap cells | 60,374 (75,540 um2) |
| macros | 9 (2,373,194 um2) |
| core at 44% utilization and 1.4:1 | 3,127.9 x 2,234.2 um (6,988,366 um2) |
| core as built on the site grid | 3,128.0 x 2,233.1 um, die 3,148.2 x 2,254.9 um |

## Status

Closed:

- Specification (doc/plan.rst), interface (doc/interface.rst), integration notes for both
  revisions (doc/integration.rst), verification plan and the design review table
  (doc/design_review.rst).
- Bit-exact reference model and the twelve generated cases; the RTL of every unit at full size,
  frozen at c029c96 with the changes listed under RTL freeze.
- Every bench run passes on the RTL of 1ecd44b and on R7's netlists, with the throughput inside
  its limits, and coverage and mutant scores above their bars.
- The flow from synthesis to GDS (runs R5 and R7): scan insertion and stitching, designed
  floorplan and grid, a clock tree built by script, global and detailed route, diode rounds, a
  repair stage on the routed database and a second repair round from the finished database's own
  extraction, fill and GDS, with 0 router violations, 0 antenna nets, DRC and LVS clean. The runs
  repeat step for step at the pinned thread counts (R7's detailed route equals R6's). Since
  28a9675 the repair stage buffers every data input port, and since c4749df a sign-off round
  sizes cells on the extraction of the second round's result, twice since e084a1a (R7S: setup
  -0.248 -> +0.027 ns at the sign-off command on a copy of R7; R10: -0.17 ns in, -0.020 ns at
  sign-off). Guides that
  an incremental global route or a diode repair leaves flagged as congested are written again
  without the flag before each detailed route, since the router refuses them (DRT-0352, which
  stopped R6).
- The clock-pin slew at tt_025C_1v80 (R7, eight registers a clock gate) and, in R10, every clock
  check of the sign-off command, the port spread included (0.473 ns).
- Every input port meets a buffer (R10).
- The routed-database rounds read the port budgets after their parasitics (2af3ac5): before, they
  timed every input with 1.39 ns more delay and every output with 1.39 ns more hold than the
  sign-off, which cost R9 its setup and put hold buffers on the result outputs.
- The scan shift simulation passes on all eight chains of R7.
- The ECO revision: its specification, model, cases, RTL patches and bench patch (eco/), and the
  two ECO stages on the base's routed database (run E5 on R7: 84 and 125 instances; the ECO revision's sign-off passes equivalence, frozen, bench and gate-level checks, DRC and LVS; the delay split keeps 4.511 ns of setup slack after the rounding stage by the project's own script; the scan shift passes on the ECO database). E4 on R5 built the views of both revisions; E5's views were still building when this was written.

Open (each with its figure in signoff/pending):

- Setup misses by 0.020 ns at ss_100C_1v60 on one endpoint (R10):
  ``u_solver/place10864`` (clkbuf_16) drives 439 fF to ``u_solver/g_lane[1].centred_held[73]``,
  whose D pin sees 1.32 ns of slew and so 1.39 ns of setup time. The second sign-off round read
  +0.08 ns after four pin swaps, and their reroute moved it back. A repeater at that register,
  placed by the second repair round, is the fix; repeaters placed in the sign-off rounds cost
  setup in the trials R9Q and R9S (runs/r9q_polish_trials.rst). R7's miss, the SRAM read into
  ``u_regs`` (-0.248 ns), passes in R10. A fence for that read (R8) failed
  (runs/r8_window_fence.rst).
- Clock insertion delay is 3.504 ns against 3.0 ns (R10; R7 3.449 ns, R5 3.408 ns). Trunk fanouts, roots, lift
  buffers and layers (runs/r3_clock_trials.rst), trunk repeaters and a tree without the tap level
  (runs/r5_clock_trials.rst) each missed; eight registers a gate read 3.182 ns at global route but
  3.449 ns at the sign-off RC. A 0.6 um rule on the root and row nets read 3.232 ns at detailed
  route and brought the port spread to 0.379 ns, but the second repair round's router then broke
  44 of those nets (DRT-0206), so the rule is off (runs/r6_ndr_trial.rst).
- The ECO revision (E5 on R7) misses setup by 0.311 ns on 19 endpoints, on the base's SRAM read
  path; the overflow stage's new flop ``u_correlator/wrapped``, -6.886 ns in E4, is no longer
  among the misses with the stages' local repair (flow/local_repair.tcl). Its new nets still miss
  slew and capacitance (``u_correlator/overflow_cell2/A`` 3.613 ns, ``wrapped`` Q 248.6 fF).
- E4's nwell.2a gaps are closed: with flow/eco_fill.tcl in the chain, E5's DRC and LVS pass.
- E5's rounding-stage sign-off (the intermediate database) had not finished when these figures
  were written; E4's rounding stage read -0.031 ns.
- Slew over 1 ns on 149 pins at ss (4 at tt) and capacitance on 5 SRAM data-out pins (R10; R7
  185 and 3), worst 1.517 ns at ``wire22534/A``. The routed nets read longer than the placement
  estimate that the second repair round places its repeaters from; repeaters in the sign-off
  round took the count to 72 to 90 pins on R9's database but cost setup, so they are off
  (runs/r9q_polish_trials.rst).
- R10's ``make signoff`` gave ``SIGNOFF FAIL bre: 26 passed; failed: clocks, record; open: slack,
  electrical``: clocks only on its pending row, which asked to be removed, and the record on
  excepted endpoints (2,802 against 2,816); with the row removed and ``--record``, ``SIGNOFF OPEN
  bre: 27 passed; open: slack, electrical`` (runs/r10_signoff/summary.txt, runs/signoff.csv). The
  ECO stages on R10 (E6) built, with scan shift and delay-split slack passing, but the ECO
  sign-offs were stopped unfinished; the own insertion check on E6 reads 3.555 ns and a port
  spread of 0.544 ns, so the ECO revision's clock row stays open. Earlier, R7's ``make signoff`` signed the base (26 checks pass; its record group failed on power
  129.49 mW and 2,816 excepted endpoints against R5's recorded 125.6 mW and 2,716; signed again
  with ``--record``: ``SIGNOFF OPEN bre: 26 passed; open: slack, clocks, electrical``,
  runs/r7_signoff/summary.txt, runs/signoff.csv) and built both ECO stages on R7 (E5), whose overflow-stage sign-off gives ``SIGNOFF FAIL
  bre-eco: 27 passed; failed: record; open: slack, clocks, electrical``; the record group fails on
  figures that moved since E4 (setup, power, excepted endpoints, ECO instances 101 -> 125) and
  needs a run with ``--record``. Earlier, ``make signoff`` from the clean checkout (R5) ran every check; its floorplan check found no
  placed database (fixed since), its base sign-off failed only on a stale pending row for
  antennas (removed since), and its two ECO sign-offs failed: the rounding stage on checks that belong to the ECO revision (rtl, gatesim, power, ir, drc, lvs; now left out of that stage's run) and the overflow stage by running out of memory beside the views (the two now run one after the other). The overflow stage signed again on its own with `--record` gives `SIGNOFF FAIL bre-eco: 26 passed; failed: drc; open: slack, clocks, electrical` (runs/r5_eco_stages.rst).
- The cell count is twice the plan's estimate (doc/plan.rst, Size).
- In the base revision the converged delay is biased by up to 0.36 samples when the true delay lies
  more than about 0.55 samples above an integer (doc/plan.rst, Accuracy). The delay-rounding
  revision corrects it.
- Mutant survivors that stand, with their arguments, are in doc/verification.rst.
- Release 1.0 is not tagged, since neither revision passes sign-off.
- The README's base figures come from R10 (flow of e084a1a) and its ECO figures from E5 (on R7,
  flow of 5697d1d), unless a line names another run. Commits after e084a1a change only records,
  the pending rows, runs/signoff.csv and this file.


## Releases

None yet. Release 1.0 is to be the commit whose `make signoff` from a clean checkout gives SIGNOFF
PASS on both revisions (or only misses that three well-founded attempts have missed), tagged
`v1.0`, with `signoff run --release` on both configurations recorded here. At e084a1a (R10) the base
is open on setup (-0.020 ns) and on slew and capacitance, and the ECO revision was not signed at
that flow, so no tag is made and the release run is not made.

## Using the repository

`make test` runs the landing checks (`.ci/run` calls it): the reference model's self-test, the
sign-off command on the function checks, the flow through global placement, the floorplan and scan
check, and the sign-off command's early checks on the placed database. It ends with a line
`test: N passed, N failed`.

| target | what it does |
|---|---|
| `make test` | landing checks, as above |
| `make bench` | the testbench's twelve runs through the sign-off command |
| `make function` | bench, coverage and mutants through the sign-off command |
| `make cases` | regenerates tests/cases/ from the reference model |
| `make synth`, `make place` | the flow through synthesis or global placement, in build/flow/ |
| `make check` | floorplan and scan targets on the placed database |
| `make route`, `make gds` | clock tree, routing, the repair stage on the routed database, fill, a second repair round from the finished database's own extraction, two sign-off rounds (sizing alone, each on the extraction of the database before it), and GDS |
| `make views` | hand-off views of both revisions in build/flow/views/base and views/eco: GDS, LEF, netlist, Liberty and SPEF at ss, tt and ff, SDC per mode (func, shift) |
| `make signoff` | from a clean checkout: the base to GDS and the sign-off command in full, then the ECO revision on it and its two stage sign-offs, the own checks on both, and the views; checks that need nothing of each other run side by side (scripts/signoff_all.sh), and build/signoff_all/ keeps each check's log |
| `make insertion` | clock insertion delay to every flop and macro clock pin, at each corner |
| `make early` | the sign-off command's early checks on the placed database |
| `make xsim` | four-state simulation (Icarus): no control output unknown after reset |
| `make scansim` | shift through every scan chain of the stitched netlist |
| `make eco-rtl` | the ECO revision's RTL in build/eco/rtl/ (rtl/ with both patches); `eco-rounding`, `eco-overflow` apply one each |
| `make eco-lint`, `make eco-synth` | Verilator lint and read_slang elaboration, or the flow's synthesis, of the ECO revision |
| `make eco` | the ECO revision's two stages (rounding, then overflow) on the base's routed database, in build/flow/eco/ |
| `make eco-tb`, `make eco-scansim`, `make eco-slack` | the ECO bench in build/eco/tb, scan shift of the ECO database, delay-split slack before and after rounding |

`build/` holds every result and is not committed.

## Tools

The repository builds from its own checkout and these installed tools:

- `signoff`, the sign-off command. Only its SIGNOFF PASS counts as signed off.
- OpenROAD, OpenROAD-flow-scripts (at `$FLOW_HOME`) and Yosys with `read_slang`
- Verilator and Icarus Verilog
- Python 3 with numpy (the reference model)
- the sky130A kit at `$PDK_ROOT` (sky130_fd_sc_hd cells and sky130_sram_macros)

## Contents

| folder | content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| eco/ | the ECO revision's RTL patches against rtl/ |
| tb/ | the top-level testbench and the SRAM simulation models |
| model/ | the bit-exact reference model and the case generator |
| tests/ | generated test cases (tests/cases/) and the own simulation checks |
| constraints/ | SDC by mode (func, shift) and the shared constraints |
| flow/ | synthesis settings and the flow's Tcl stages |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, the specification's limits, open items |
| doc/ | specification (plan.rst), interface, integration notes, verification plan, design review |
| runs/ | run table, run records and report excerpts |
