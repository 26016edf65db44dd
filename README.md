# bre: burst ranging estimator

`bre` estimates the delay, Doppler and phase of pilot bursts for a LEO positioning receiver. It takes
bursts of 1,024 complex samples on an AXI4-Stream, finds each preamble by a 128-point FFT correlation
over four Doppler hypotheses, refines the estimate with a Newton loop over a two-lane correlator, and
sends a four-beat result record per burst. Configuration and SRAM preload come over an 8-bit
register ring. It is one flat sky130hd block with nine sky130 SRAM macros, clocked at 75 MHz.

![routed layout](runs/r1_routed.png)

The design is **not signed off**. It has been taken to GDS once at full size (run R1) and the
sign-off command has been run on it in full. Routing, DRC, LVS, equivalence, crossings, gate
simulation, the power grid and IR drop pass there. Setup at the slow corner, antennas, clock-pin
slew, slew on the SRAM data pins and the clock insertion delay are open (see Status and
signoff/pending).

## Targets

Function figures are from commit c029c96 (the sign-off command's function checks). Layout and
timing figures are from run R1 (RTL and flow at c029c96), measured by the sign-off command on the
routed database with extracted parasitics, except where a row names R2 (R1 after the ECO stage,
flow at 8e7ed32). Runs are listed in
runs/runs.rst.

| target | specification | measured | run |
|---|---|---|---|
| function: records bit-exact against the model | every bench run passes | 12 of 12 runs pass, on RTL and on both netlists | bench, gatesim |
| burst time, eight full-span iterations | at most 5,000 cycles | 4,537 cycles | bench, workload |
| iteration time | at most 600 cycles | 568 cycles | bench, workload |
| line and branch coverage | at least 90% | 99.2% and 99.2% | function |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | function |
| setup at 75 MHz, ss_100C_1v60 | slack at least 0 | not met: -0.191 ns, 15 endpoints, TNS -0.79 ns after the ECO stage (R1: -0.280 ns) | R2 |
| hold, every corner | slack at least 0 | met in the block; output hold met with the corner-scaled port budgets (re-timed R1) | R1 |
| clock insertion to every flop and macro clock pin | at most 3.0 ns | not met: 3.243 ns at ss_100C_1v60 (mean 2.70 ns) | R1, own script |
| port registers against the mean clock arrival | within 0.5 ns (sign-off bar) | not met: 0.502 ns, 2 of 175 registers | R1 |
| clock-pin slew at tt_025C_1v80 | at most 150 ps (sign-off bar) | not met: 193 ps on ring_clk leaves | R1 |
| port budgets (5.3, 6.7, 6.0, 16 ns) | as the limits give | constrained; the sdc check passes | R1 |
| outline | about 1.4:1 at 44% | core 3,128.0 x 2,233.1 um (1.401:1), 44.02% at the floorplan, 45.5% routed | R1 |
| pin edges | samples and stamp west, results east, ring north, clock and scan south | held by the floorplan check | R1 |
| routing layers | signals met1 to met5, grid met4 and met5 | 0 router violations, 0 DRC violations, LVS clean | R1 |
| antennas | no violation | not met: 5 nets after the ECO stage (R1: 260) | R2 |
| static IR drop | within 3% per rail | 0.37% (6.7 mV) at 124 mW | R1 |
| scan | full scan, 8 chains | 8 chains (7 on clk, 1 on ring_clk) shift correctly | scansim |
| control outputs after reset | never unknown | none unknown (Icarus, four-state) | xsim |
| size | about 38,000 cells planned | 75,790 cells at synthesis (two lanes), 87,441 placed | R1 |

## RTL freeze

The RTL is frozen at commit c029c96. From here on an RTL change needs a reason from a report, a
review or a failing test. At freeze:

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

- Specification (doc/plan.rst), interface (doc/interface.rst), integration notes, verification
  plan and the design review table (doc/design_review.rst).
- Bit-exact reference model and the twelve generated cases; the RTL of every unit at full size,
  frozen at c029c96.
- The testbench passes all twelve runs against the model, on the RTL and on the synthesized and
  final netlists, with the throughput inside its limits; coverage and mutant scores are above
  their bars.
- The flow from synthesis to GDS (run R1): scan insertion and stitching, designed floorplan and
  grid, a clock tree built by script, global and detailed route with 0 violations, fill and GDS.
- On R1 the sign-off command passes equivalence, RTL comparison, crossings, structure, placement,
  macros, grid, routing, DRC, LVS, power and IR drop, constraints, exceptions and corners.

Open (each with its figure in signoff/pending):

- Setup misses by 0.280 ns at ss_100C_1v60 on 38 endpoints at the solver's multiplier inputs (R1).
  After the ECO stage, which reads the calibre-derived RC as the sign-off command does, the
  sign-off command measures -0.191 ns on 15 endpoints (R2).
- Clock insertion delay is 3.243 ns against 3.0 ns. Three tree designs have missed the limit
  (runs T1 and R1); the tree needs four buffer stages of 0.45 to 0.9 ns each at ss_100C_1v60 to
  reach sinks 3.7 mm from the pin.
- 260 nets break the antenna rule after the first detailed route. The ECO stage (flow/eco.tcl)
  adds diodes on the routed nets and routes again; after three rounds 5 nets remain (R2). R2 has
  been judged on the antenna, slack, clocks and electrical checks only, not in a full run.
- Clock-pin slew at tt_025C_1v80 is 193 ps on the ring_clk leaves (limit 150 ps), and two port
  registers sit 0.502 ns from the mean (limit 0.5 ns).
- 395 pins exceed the 1 ns slew limit at ss_100C_1v60 after the ECO stage (761 in R1), the worst
  on the burst macros' constant data bits and on the port-1 address bit 6 that four macros share;
  44 pins exceed their capacitance limit (R2).
- No full run is recorded in runs/signoff.csv yet (the sign-off command's record check).
- The cell count is twice the plan's estimate (doc/plan.rst, Size).
- In the base revision the converged delay is biased by up to 0.36 samples when the true delay lies
  more than about 0.55 samples above an integer (doc/plan.rst, Accuracy). The delay-rounding
  revision corrects it.
- Mutant survivors with their reasons are in doc/verification.rst. A setting written in the cycle
  of a window start is not covered by a test.
- The ECO revision (delay rounding and overflow flag) exists as RTL patches in eco/, with its
  specification, model and cases (tests/cases/eco/). `make eco` applies it to the routed database
  in two stages (flow/eco_rounding.tcl, flow/eco_overflow.tcl). On R2's database (run E1) they
  added or removed 63 and 103 instances, both stages are equivalent to the patched RTL, and
  routing passes. Its testbench and the rest of its sign-off (signoff/bre-eco.toml) are not done.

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
| `make views` | hand-off views: LEF, netlist, Liberty and SPEF per corner, SDC |
| `make signoff` | from a clean checkout: the flow to GDS, the sign-off command in full, and the own checks on the final database |
| `make insertion` | clock insertion delay to every flop and macro clock pin, at each corner |
| `make early` | the sign-off command's early checks on the placed database |
| `make xsim` | four-state simulation (Icarus): no control output unknown after reset |
| `make scansim` | shift through every scan chain of the stitched netlist |
| `make eco-rtl` | the ECO revision's RTL in build/eco/rtl/ (rtl/ with both patches); `eco-rounding`, `eco-overflow` apply one each |
| `make eco-lint`, `make eco-synth` | Verilator lint and read_slang elaboration, or the flow's synthesis, of the ECO revision |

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
