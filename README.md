# bre: burst ranging estimator

`bre` estimates the delay, Doppler and phase of pilot bursts for a LEO positioning receiver. It takes
bursts of 1,024 complex samples on an AXI4-Stream, finds each preamble by a 128-point FFT correlation
over four Doppler hypotheses, refines the estimate with a Newton loop over a two-lane correlator, and
sends a four-beat result record per burst. Configuration and SRAM preload come over an 8-bit
register ring. It is one flat sky130hd block with nine sky130 SRAM macros, clocked at 75 MHz. It is
delivered in two revisions: the base, and an ECO revision (delay rounding and an accumulator
overflow flag) made by two scripted stages on the base's routed database.

![routed layout of R16, cells coloured by unit, clock trunk in red](runs/r16_layout.png)

The base revision is **not signed off**, because it misses the clock insertion target (below). The
sign-off command passes on it: run R16, flow of 1d8411a, gives **SIGNOFF PASS bre: 29 passed**
(run with `--record`, runs/r16_signoff/summary.txt, runs/signoff.csv). R16 is R14's database
(bank channels of 100 um, runs/r14_channels.rst) with an electrical round in the last sign-off round
(flow/electrical.tcl, runs/r15_electrical.rst): stronger drivers on the ten nets read near the 1 ns
slew bar, a buffer at each SRAM output near its capacitance limit, and the one `ring_clk` register
hung on a branch net moved to the leaf buffer beside it. Setup is met at ss_100C_1v60 with +0.132 ns
and hold with +0.101 ns. On the paths that start or end at an SRAM macro both are estimates, since
the kit's SRAM Liberty is typical only: the worst SRAM path reads +0.306 ns setup and +0.854 ns hold
at ss_100C_1v60 in func mode (`make sram-slack` on R18, the same flow rebuilt from a clean checkout,
runs/r18_clean_rebuild.rst). Slew, capacitance and clock-pin slew have no pin over. One target is
not met, and it is the project's own check, not the sign-off command's: clock insertion, 3.205 ns
against 3.0 ns (mean 2.767 ns), where every tree variant listed in signoff/pending missed.

The ECO revision is not signed off either, for the same miss. Its figures come from run E9: the two
ECO stages and the ECO sign-off round on R16's routed database, flow of 1d8411a, run with
`--record`: **SIGNOFF PASS bre-eco: 30 passed** (runs/e9_signoff/summary.txt). Setup is met with
+0.059 ns and hold with +0.096 ns, estimates on the SRAM paths as in the base: the worst SRAM path
reads +0.280 ns setup and +0.859 ns hold at ss_100C_1v60 in func mode (`make sram-slack
STAGE=eco/final` on E10, the ECO stages of R18); slew, capacitance and the clock checks pass; each
ECO is within 300 instances (rounding 85, overflow 154); the ECO netlist is proved equal to the
patched RTL; the workload shows both changes. The rounding stage's intermediate database passes
every check its run lists (`SIGNOFF PARTIAL bre-eco: 23 passed`,
runs/e9_signoff/rounding_summary.txt).

R16 and E9 were built with the flow of 1d8411a in one build folder, stage by stage from R14's by the
stages' input hashes; the sign-off command ran on R16 at ac9f1b6 and on E9 at e90abae (pending rows
and the ECO's frozen lists). `make signoff` from a clean checkout of d644d0c (run R17,
runs/r17_clean_checkout.rst) rebuilt the base to a `final.odb`, netlist and DEF byte for byte equal
to R16's, and its sign-off gives **SIGNOFF PASS bre: 30 passed** (runs/r17_signoff/summary.txt).
R18, `make signoff` from a clean checkout of b510975 with an empty build folder on a new machine,
resumed at eeae469 from its saved stages, built both revisions and ran the sign-off command on them:
**SIGNOFF PASS bre: 30 passed** and, on its ECO stages (E10), **SIGNOFF PASS bre-eco: 31 passed**,
every figure equal to R16's and E9's (runs/r18_clean_rebuild.rst, runs/r18_signoff/). This build is
release v1.0 (see Releases).

## Targets

Function figures are the sign-off command's on R16 and E9 (RTL unchanged since 1ecd44b). Layout
and timing figures are the sign-off command's on run R16 (base, flow of 1d8411a,
runs/r15_electrical.rst) and run E9 (ECO revision, the stages on R16, flow of 1d8411a, same
record), with extracted parasitics, unless a row names another run. Runs are listed in
runs/runs.rst.

| target | specification | base revision (R16) | ECO revision (E9, on R16) |
|---|---|---|---|
| function: records bit-exact against the model | every bench run passes | met: every run on the RTL and on the netlists | met: every run on the patched RTL and on the ECO netlists |
| burst time, eight full-span iterations | at most 5,000 cycles | 4,537 cycles | 4,537 cycles |
| iteration time | at most 600 cycles | 568 cycles | 568 cycles |
| ECO changes visible in the sustained run | rounding_changed and overflow_flagged at least 1 | not applicable | met: rounding_changed 1, overflow_flagged 1 |
| line and branch coverage | at least 90% | 99.2% and 99.2% | 99.2% and 99.2% |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30 and 19 of 20 | 30 of 30 and 19 of 20 |
| equivalence | netlist equal to the RTL | met | met: each stage against its patched RTL |
| instances per ECO | at most 300 added, removed or moved | not applicable | met: rounding 85 (60 added, 25 removed), overflow 154 (139 added, 15 removed, with the ECO sign-off round's 8 repeaters), by the command |
| setup at 75 MHz, ss_100C_1v60 | slack at least 0 | met: +0.132 ns; estimate on the SRAM paths (typical-only SRAM Liberty), worst SRAM path +0.306 ns, u_rep/u_sram/dout0[28] to u_regs/acc_rdata[28] (R18, `make sram-slack`) | met: +0.059 ns (u_solver/pick[2] to g_lane[0].centred_held[112]); estimate on the SRAM paths, worst SRAM path +0.280 ns, the same path (E10, `make sram-slack STAGE=eco/final`) |
| hold, every corner | slack at least 0 | met, +0.101 ns worst, both modes; estimate on the SRAM paths, worst SRAM path +0.854 ns at ss_100C_1v60 (R18) | met, +0.096 ns; estimate on the SRAM paths, worst SRAM path +0.859 ns at ss_100C_1v60 (E10) |
| clock insertion to every flop and macro clock pin | at most 3.0 ns | not met: 3.205 ns at ss_100C_1v60, mean 2.767 ns, 802 pins over (own script; R14 3.211, R10 3.504 ns) | not met: 3.205 ns, mean 2.769 ns, 816 pins over (own script) |
| port registers against the mean clock arrival | within 0.5 ns (sign-off bar) | met: 0.309 ns, 0 of 175 registers (R10: 0.473 ns) | met: 0.311 ns, 0 of 175 |
| clock-pin slew at tt_025C_1v80 | at most 150 ps (sign-off bar) | met: 125.2 ps worst (R14: 169.5 ps on one ring_clk pin) | met: 125.2 ps |
| port budgets (5.3, 6.7, 6.0, 16 ns) | as the limits give | constrained; the sdc check passes | constrained; the sdc check passes |
| outline | about 1.4:1 at 44% | core 3,128.0 x 2,233.1 um (1.401:1), 44.03% at the floorplan | same outline (frozen) |
| pin edges | samples and stamp west, results east, ring north, clock and scan south | held by the floorplan check | frozen |
| routing layers | signals met1 to met5, grid met4 and met5 | 0 router violations, 0 DRC violations, LVS clean | 0 router violations, DRC and LVS clean |
| slew and capacitance | 1 ns slew, Liberty capacitance | met: 0 pins (worst 0.639 ns, 25.46 fF); every input port buffered (R14: 33 and 5, R10: 149 and 5) | met: 0 pins (worst 0.639 ns, 25.79 fF) (E7: 173 slew pins) |
| antennas | no violation | met: 0 nets | met: 0 nets |
| static IR drop | within 3% per rail | passes: 0.37% at 129.4 mW | passes: 0.37% at 129.4 mW |
| scan | full scan, 8 chains | 8 chains (7 on clk, 1 on ring_clk) shift correctly (R16) | 8 chains shift correctly with the six new flops (E9) |
| control outputs after reset | never unknown | none unknown, record flag bits included (Icarus, four-state, `make xsim`) | none unknown, record flag bits included (`make eco-xsim`) |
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
  revisions (doc/integration.rst, figures of R16 and E9), verification plan and the design review
  table (doc/design_review.rst).
- Bit-exact reference model and the twelve generated cases; the RTL of every unit at full size,
  frozen at c029c96 with the changes listed under RTL freeze.
- Every bench run passes on the RTL and on the netlists, with the throughput inside its limits,
  and coverage and mutant scores above their bars (R16's sign-off).
- The flow from synthesis to GDS: scan insertion and stitching, designed floorplan and grid, a
  clock tree built by script, global and detailed route, diode rounds, a repair stage on the
  routed database, a second repair round from the finished database's own extraction, two
  sign-off rounds (sizing on the extraction of the database before each) with the electrical
  round in the second, fill and GDS, with 0 router violations, 0 antenna nets, DRC and LVS clean.
  The runs repeat step for step at the pinned thread counts: R17, a `make signoff` from a clean
  checkout, rebuilt every stage database from synthesis to `final.odb` byte for byte equal to
  R16's (runs/r17_clean_checkout.rst). Guides that an
  incremental global route or a diode repair leaves flagged as congested are written again
  without the flag before each detailed route, since the router refuses them (DRT-0352).
- **The sign-off command passes on the base revision: SIGNOFF PASS bre (R16).** Setup at
  ss_100C_1v60 +0.132 ns (an estimate on the SRAM paths; R10 missed by 0.020 ns on a net routed
  round the bank row; the 100 um channels of R14 fixed it, runs/r14_channels.rst), hold +0.101 ns,
  port registers within 0.309 ns of the mean (0 of 175 over 0.5 ns), clock-pin slew 125.2 ps worst
  at tt, no slew or capacitance pin over (R14: 33 and 5, R10: 149 and 5), DRC, LVS, antennas, IR
  drop, equivalence, gate-level simulation.
- The project's own checks on R16: the floorplan check and the scan shift on all eight chains
  pass.
- The ECO revision: its specification, model, cases, RTL patches and bench patch (eco/), the two
  ECO stages on the base's routed database and the ECO sign-off round after them (E9 on R16:
  85 and 154 instances; the delay split keeps 4.543 ns of setup slack after the rounding stage,
  6.871 ns before, by the project's own script; the scan shift passes on the ECO database with
  the six new flops in chains 4 and 5).
- **The sign-off command passes on the ECO revision: SIGNOFF PASS bre-eco (E9).** Setup +0.059 ns,
  hold +0.096 ns (estimates on the SRAM paths), no slew or capacitance pin over (E7: 173 slew pins),
  clocks, frozen, equivalence of each stage to its patched RTL, bench with both changes visible,
  DRC, LVS, antennas and IR drop.
- `make views` builds the hand-off views of both revisions (R16 and E9) and their content check
  passes.
- `make signoff` from a clean checkout builds both revisions and runs the sign-off command on each.
  R18 (clean checkout of b510975, empty build folder, a new machine; stopped after the base's GDS
  and resumed at eeae469 from its saved stages, which the flow reuses by input hash) gives **SIGNOFF
  PASS bre: 30 passed** and, on its ECO stages E10, **SIGNOFF PASS bre-eco: 31 passed**, every
  figure equal to R16's and E9's (runs/r18_clean_rebuild.rst). Its own checks pass on both revisions
  but for the clock insertion (open, below): 15 passed, 2 failed
  (runs/r18_signoff/chain_summary.txt). `signoff run --release` passes on both (see Releases).

Open (the insertion target has its row in signoff/pending; the rest are listed here):

- Clock insertion delay, by the project's own script: 3.205 ns against 3.0 ns, mean 2.767 ns, 802
  pins over (R16; E9 3.205 ns, 816; R14 3.211, R10 3.504, R7 3.449, R5 3.408 ns). The tree runs
  five stages over about 3 mm from the south `clk` pin to the north corners. Trunk fanouts, roots,
  lift buffers and layers (runs/r3_clock_trials.rst), trunk repeaters and a tree without the tap
  level (runs/r5_clock_trials.rst), eight registers a gate (3.182 ns at global route, 3.449 ns at
  the sign-off RC) and a 0.6 um rule on the root and row nets (3.232 ns at detailed route, then
  broken by the second repair round's router, runs/r6_ndr_trial.rst) and side trunks with shared
  roots (2.991 ns at global route, 3.898 ns at detailed route with the 0.6 um rule, whose root
  nets the router laid partly on met1 and met2, runs/t2_side_trunks.rst) each missed; the wider
  channels of R14 took 0.29 ns off by straighter trunks. The sign-off command's own clock checks
  (port spread, clock-pin slew) pass.
- The ECO revision's frozen lists (signoff/bre-eco-rounding.toml, bre-eco-overflow.toml) name the
  cells each stage swept on R16, as scripts/eco_except.py prints them from the stage logs; the
  swept cells' names follow the base database (R10's overflow stage swept `u_regs.place11660`,
  R14's and R16's `place11713` and `place12013`), so a base built otherwise needs the lists
  printed again, and the frozen check fails until they are (E8 on R14). The same flow from a clean
  checkout sweeps the same cells: the lists hold on E10.
- The cell count is twice the plan's estimate (doc/plan.rst, Size).
- In the base revision the converged delay is biased by up to 0.36 samples when the true delay lies
  more than about 0.55 samples above an integer (doc/plan.rst, Accuracy). The delay-rounding
  revision corrects it.
- Mutant survivors that stand, with their arguments, are in doc/verification.rst.

Earlier runs, their verdicts and what each changed are in runs/runs.rst and the run records it
lists. The README's figures come from R16 and E9 (flow of 1d8411a; the records, pending rows and
documents after it), R17 (clean checkout of d644d0c) repeats R16's, R18 and E10 (clean checkout
of b510975, the release) repeat R16's and E9's, and the SRAM-path figures come from R18 and E10.

## Releases

**v1.0** (tag `v1.0`): both revisions as R18 and E10 built them. The flow, RTL, constraints and
sign-off configurations of the tagged commit are those of b510975, from whose clean checkout
`make signoff` started with an empty build folder; the commits since add `make sram-slack`,
documents and records. The chain was stopped once, after the base's GDS, and resumed at eeae469
from its saved stages (runs/r18_clean_rebuild.rst).

- `make signoff`: SIGNOFF PASS bre: 30 passed; SIGNOFF PASS bre-eco: 31 passed; own checks 15
  passed, 2 failed, the clock insertion of each revision (runs/r18_signoff/chain_summary.txt).
- `signoff run signoff/bre.toml --release` on R18: **SIGNOFF PASS bre: 30 passed**
  (runs/r18_signoff/release_summary.txt).
- `signoff run signoff/bre-eco.toml --release` on E10: **SIGNOFF PASS bre-eco: 31 passed**
  (runs/r18_signoff/eco_release_summary.txt).
- Open at release, so neither revision is signed off: clock insertion, 3.205 ns against 3.0 ns at
  ss_100C_1v60 on both revisions (signoff/pending), missed by every tree variant listed there; the
  setup and hold figures on the SRAM paths are estimates, since the kit's SRAM Liberty is typical
  only.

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
| `make route`, `make gds` | clock tree, routing, the repair stage on the routed database, fill, a second repair round from the finished database's own extraction, two sign-off rounds (sizing, each on the extraction of the database before it; the second also runs the electrical round, flow/electrical.tcl), and GDS |
| `make views` | hand-off views of both revisions in build/flow/views/base and views/eco: GDS, LEF, netlist, Liberty and SPEF at ss, tt and ff, SDC per mode (func, shift) |
| `make signoff` | from a clean checkout: the base to GDS and the sign-off command in full, then the ECO revision on it and its two stage sign-offs, the own checks on both, and the views; checks that need nothing of each other run side by side (scripts/signoff_all.sh), and build/signoff_all/ keeps each check's log |
| `make insertion` | clock insertion delay to every flop and macro clock pin, at each corner |
| `make sram-slack` | worst setup and hold slack of the paths at the SRAM macros, at ss_100C_1v60 in both modes, on `STAGE` (default `final`; `eco/final` for the ECO revision); estimates, since the kit's SRAM Liberty is typical only |
| `make early` | the sign-off command's early checks on the placed database |
| `make xsim`, `make eco-xsim` | four-state simulation (Icarus) of the base or the patched RTL: no control output or record flag bit unknown after reset |
| `make scansim` | shift through every scan chain of the stitched netlist |
| `make eco-rtl` | the ECO revision's RTL in build/eco/rtl/ (rtl/ with both patches); `eco-rounding`, `eco-overflow` apply one each |
| `make eco-lint`, `make eco-synth` | Verilator lint and read_slang elaboration, or the flow's synthesis, of the ECO revision |
| `make eco` | the ECO revision's two stages (rounding, then overflow) on the base's routed database, then the ECO sign-off round (eco/3_polish: extraction, repeaters on the routed wires of the overflow stage's violating nets, sizing of its own cells for timing and slew), in build/flow/eco/ |
| `make eco-tb`, `make eco-scansim`, `make eco-slack` | the ECO bench in build/eco/tb, scan shift of the ECO database, delay-split slack before and after rounding |

`build/` holds every result and is not committed.

## Tools

The repository builds from its own checkout and these installed tools:

- `signoff`, the sign-off command. The design is signed off when `make signoff` gives its SIGNOFF
  PASS at every level and the project's own checks pass.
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
