# bre: burst ranging estimator

`bre` estimates the delay, Doppler and phase of pilot bursts for a LEO positioning receiver. It takes
bursts of 1,024 complex samples on an AXI4-Stream, finds each preamble by a 128-point FFT correlation
over four Doppler hypotheses, refines the estimate with a Newton loop over a two-lane correlator, and
sends a four-beat result record per burst. Configuration and SRAM preload come over an 8-bit
register ring. It is one flat sky130hd block with nine sky130 SRAM macros, clocked at 75 MHz.

![routed layout of R4, cells coloured by unit, clock trunk in red](runs/r4_layout.png)

The design is **not signed off**. The latest full-size database, R4, is built in one go from the
RTL of 1ecd44b and signed in full (runs/runs.rst, runs/r4_rebuild.rst). On R4 the sign-off
command passes 22 checks, among them equivalence, bench, coverage, mutants, gate simulation,
crossings, routing, DRC, LVS, the power grid and IR drop. Open on R4: setup at the slow corner by
0.083 ns, 2 antenna nets, slew and capacitance, port-register skew and clock-pin slew, and the
clock insertion delay (see Status and signoff/pending).

## Targets

Function figures are the sign-off command's at commit 1ecd44b. Layout and timing figures are the
sign-off command's on run R4 (RTL and flow at 1ecd44b), signed in full with extracted parasitics
(runs/r4_signoff/summary.txt, runs/signoff.csv), unless a row names another run. Runs are listed
in runs/runs.rst.

| target | specification | measured | run |
|---|---|---|---|
| function: records bit-exact against the model | every bench run passes | met: every run on the RTL and on both netlists | bench, gatesim (R4) |
| burst time, eight full-span iterations | at most 5,000 cycles | 4,537 cycles | bench, workload |
| iteration time | at most 600 cycles | 568 cycles | bench, workload |
| line and branch coverage | at least 90% | 99.2% and 99.2% | function |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30 and 19 of 20 (first draw), 30 of 30 and 18 of 20 (second) | function |
| setup at 75 MHz, ss_100C_1v60 | slack at least 0 | not met: -0.083 ns, 11 endpoints on the SRAM read path into u_regs, TNS -0.28 ns (R2: -0.191 ns) | R4 |
| hold, every corner | slack at least 0 | met, +0.082 ns worst, both modes | R4 |
| clock insertion to every flop and macro clock pin | at most 3.0 ns | not met: 3.418 ns at ss_100C_1v60, mean 2.784 ns (R1: 3.243 ns) | R4, own script |
| port registers against the mean clock arrival | within 0.5 ns (sign-off bar) | not met: 0.610 ns, 3 of 175 registers | R4 |
| clock-pin slew at tt_025C_1v80 | at most 150 ps (sign-off bar) | not met: 163.8 ps on 40 clk pins | R4 |
| port budgets (5.3, 6.7, 6.0, 16 ns) | as the limits give | constrained; the sdc check passes | R4 |
| outline | about 1.4:1 at 44% | core 3,128.0 x 2,233.1 um (1.401:1), 44.02% at the floorplan, 46% at global route | R4 |
| pin edges | samples and stamp west, results east, ring north, clock and scan south | held by the floorplan check | R4 |
| routing layers | signals met1 to met5, grid met4 and met5 | 0 router violations, 0 DRC violations, LVS clean | R4 |
| slew and capacitance | 1 ns slew, Liberty capacitance | not met: 328 slew and 28 capacitance pins at ss (R2: 395 and 44) | R4 |
| antennas | no violation | not met: 2 nets (R2: 5) | R4 |
| static IR drop | within 3% per rail | passes at 125.6 mW | R4 |
| scan | full scan, 8 chains | 8 chains (7 on clk, 1 on ring_clk) shift correctly on R2 and E1 | scansim |
| control outputs after reset | never unknown | none unknown (Icarus, four-state) | xsim |
| size | about 38,000 cells planned | 76,035 cells at synthesis (two lanes) | R4 |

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
- Every bench run passes on the RTL of 1ecd44b and on R4's netlists, with the throughput inside
  its limits, and coverage and mutant scores above their bars.
- The flow from synthesis to GDS in one go (run R4): scan insertion and stitching, designed
  floorplan and grid, a clock tree built by script, global and detailed route, diode rounds, the
  ECO repair stage, fill and GDS, with 0 router violations, DRC and LVS clean.
- The scan shift simulation passes on all eight chains of R2 and of E1 (runs/r2_scan_shift.rst).
- Hand-off views of both revisions (`make views`, scripts/check_views.sh), built on R2 and E1.

Open (each with its figure in signoff/pending):

- Setup misses by 0.083 ns at ss_100C_1v60 on 11 endpoints from ``u_rep``'s SRAM read data into
  ``u_regs/acc_rdata`` (R4). These paths rest on the SRAMs' typical-only timing views.
- Clock insertion delay is 3.418 ns against 3.0 ns (R4; R1 3.243 ns). Trunk variants were judged
  at global route (runs/r3_clock_trials.rst); none routes and meets the limit.
- 2 nets break the antenna rule after five diode rounds (R4).
- Port registers sit 0.610 ns from the mean, and 40 clk pins read up to 163.8 ps of slew at
  tt_025C_1v80 (R4).
- Slew over 1 ns on 328 pins and capacitance on 28 (R4), worst behind repair wire buffers in
  u_capture that the ECO stage's diode rounds loaded after its repair. A second repair round on
  the finished database (flow/fix.tcl, `make fix`, run R4F) gave setup -0.024 ns on 5 endpoints,
  0 antenna nets, 174 slew and 22 capacitance pins, with routing, DRC, LVS and gate simulation
  passing (runs/r4f_signoff/summary.txt). It is not in the chain to the GDS yet.
- The cell count is twice the plan's estimate (doc/plan.rst, Size).
- In the base revision the converged delay is biased by up to 0.36 samples when the true delay lies
  more than about 0.55 samples above an integer (doc/plan.rst, Accuracy). The delay-rounding
  revision corrects it.
- Mutant survivors that stand, with their arguments, are in doc/verification.rst.
- The ECO revision (delay rounding and overflow flag) exists as RTL patches in eco/, with its
  specification, model, cases (tests/cases/eco/) and testbench patch (eco/tb.patch). `make eco`
  applies it to the routed database in two stages (flow/eco_rounding.tcl, flow/eco_overflow.tcl).
  On R2's database (run E1) they added or removed 63 and 103 instances, both stages are equivalent
  to the patched RTL, and routing passes. The ECO revision's function checks pass through the
  sign-off command (every bench run, rounding_changed 1, overflow_flagged 1, coverage 99.2%,
  mutants 30 of 30 and 19 of 20). On R4 (run E2, runs/r4_eco_stages.rst) the rounding stage is
  not equivalent to the patched RTL (9 solver registers) and takes 330 instances against 300: the
  flow now splits the constant net `u[8]` into one tie per load, so the patch search finds no cut
  there. The patch search now names tie nets from the base netlist, and the rounding stage run
  again on R4 (run E3) is equivalent to the patched RTL, takes 84 instances, leaves no antenna net
  and reads -0.084 ns of setup. The overflow stage on it, the ECO revision's full sign-off and its
  views are not done, and the ECO revision is not signed off.
- `make signoff` has not been run from a clean checkout, and release 1.0 is not tagged.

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
| `make route`, `make gds` | clock tree, routing, ECO repair, fill and GDS |
| `make views` | hand-off views of both revisions in build/flow/views/base and views/eco: GDS, LEF, netlist, Liberty and SPEF at ss, tt and ff, SDC per mode (func, shift) |
| `make signoff` | from a clean checkout: the base to GDS and the sign-off command in full, then the ECO revision on it and its two stage sign-offs, the own checks on both, and the views |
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
