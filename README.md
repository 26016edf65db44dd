# bre: burst ranging estimator

`bre` estimates the delay, Doppler and phase of pilot bursts for a LEO positioning receiver. It takes
bursts of 1,024 complex samples on an AXI4-Stream, finds each preamble by a 128-point FFT correlation
over four Doppler hypotheses, refines the estimate with a Newton loop over a two-lane correlator, and
sends a four-beat result record per burst. Configuration and SRAM preload come over an 8-bit
register ring. It is one flat sky130hd block with nine sky130 SRAM macros, clocked at 75 MHz.

![placed layout](runs/p5_placed.png)

The design is **not signed off**. It is synthesized and placed at full size. The clock tree,
routing, GDS and the full sign-off run are the open work (see Status and signoff/pending).

## Targets

Function figures are from commit 480627a (the sign-off command's function checks). Layout figures
are from run P5 (RTL and flow at 480627a), at ss_100C_1v60 with ideal clocks and placement
parasitics. Runs are listed in runs/runs.rst.

| target | specification | measured | run |
|---|---|---|---|
| function: records bit-exact against the model | every bench run passes | 12 of 12 runs pass | bench |
| burst time, eight full-span iterations | at most 5,000 cycles | 4,537 cycles | bench, workload |
| iteration time | at most 600 cycles | 568 cycles | bench, workload |
| line and branch coverage | at least 90% | 99.1% and 99.2% | function |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | function |
| setup at 75 MHz, ss_100C_1v60 | slack at least 0 | -0.36 ns, TNS -4.53 ns at placement | P5 |
| hold, ff_n40C_1v95 | slack at least 0 | not measured (no clock tree in the main flow) | |
| clock insertion to every flop and macro pin | at most 3.0 ns | not met: 4.12 ns after the tree, 4.60 ns at global route | T1 |
| port budgets (5.3, 6.7, 6.0, 16 ns) | as the limits give | constrained; the early checks pass | P4 |
| outline | about 1.4:1 at 44% | core 3,128.0 x 2,233.1 um (1.401:1), 44.02% at the floorplan, 44.76% placed | P5 |
| pin edges | samples and stamp west, results east, ring north, clock and scan south | held by the floorplan check | P4 |
| routing layers | signals met1 to met5, grid met4 and met5 | set in the flow and held by the floorplan check; global route 0 overflow | P4 |
| static IR drop | within 3% per rail | not measured | |
| scan | full scan, 8 chains | 8 chains (7 on clk, 1 on ring_clk) shift correctly | scansim on P4 |
| control outputs after reset | never unknown | none unknown (Icarus, four-state) | xsim |
| size | about 38,000 cells planned | 75,775 cells (two lanes) | P4 synthesis |

## Status

Closed:

- Specification (doc/plan.rst), interface (doc/interface.rst), verification plan and the design
  review table with the second reading's cases (doc/design_review.rst).
- Bit-exact reference model and the twelve generated cases; the RTL of every unit at full size.
- The testbench passes all twelve runs against the model, with the throughput inside its limits.
- Constraints by mode, synthesis and the flow through global placement on the designed floorplan,
  with no global-route overflow; the floorplan and scan check, the scan shift simulation, the
  four-state simulation and the sign-off command's early checks pass.

Open:

- Setup at placement misses by 0.36 ns (P5) in the coarse search's complex multiplier, left to
  timing repair after the clock tree.
- Clock tree to the 3.0 ns insertion limit: the trial tree (T1) reached 4.12 ns, and 4.60 ns at global route. Hold, routing, antennas,
  GDS, DRC, LVS, power and IR drop have not been run on the main flow.
- Slew violations at placement (75 pins, up to 2.5 ns) on the burst macros' constant data bits and
  port-1 address bit 6.
- The cell count is twice the plan's estimate (doc/plan.rst, Size).
- In the base revision the converged delay is biased by up to 0.39 samples when the true delay lies
  more than about 0.55 samples above an integer (doc/plan.rst, Accuracy). The delay-rounding
  revision corrects it.
- Mutant survivors with their reasons are in doc/verification.rst. A setting written in the cycle
  of a window start is not covered by a test.
- The ECO revisions, the hand-off views (`make views`) and `make signoff` do not exist yet.

Every open sign-off item stands in signoff/pending.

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
| `make route`, `make gds` | clock tree, routing, fill and GDS (not yet closed: see Status) |
| `make insertion` | clock insertion delay to every flop and macro clock pin, at each corner |
| `make early` | the sign-off command's early checks on the placed database |
| `make xsim` | four-state simulation (Icarus): no control output unknown after reset |
| `make scansim` | shift through every scan chain of the stitched netlist |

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
| tb/ | the top-level testbench and the SRAM simulation models |
| model/ | the bit-exact reference model and the case generator |
| tests/ | generated test cases (tests/cases/) and the own simulation checks |
| constraints/ | SDC by mode (func, shift) and the shared constraints |
| flow/ | synthesis settings and the flow's Tcl stages |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, the specification's limits, open items |
| doc/ | specification (plan.rst), interface, integration notes, verification plan, design review |
| runs/ | run table, run records and report excerpts |
