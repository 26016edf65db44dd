# bre: burst ranging estimator

`bre` estimates the delay, Doppler and phase of pilot bursts for a LEO positioning receiver. It takes
bursts of 1,024 complex samples on an AXI4-Stream, finds each preamble by a 128-point FFT correlation
over four Doppler hypotheses, refines the estimate with a Newton loop over a two-lane correlator, and
sends a four-beat result record per burst. Configuration and SRAM preload come over an 8-bit
register ring. It is one flat sky130hd block with nine sky130 SRAM macros, clocked at 75 MHz. It is
delivered in two revisions: the base, and an ECO revision (delay rounding and an accumulator
overflow flag) made by two scripted stages on the base's routed database.

![routed layout of R14, cells coloured by unit, clock trunk in red](runs/r14_layout.png)

Neither revision is **signed off**, and release 1.0 is not made. The base revision's figures come
from run R14, flow of 8feeaad: R10's flow with the bank row's channels widened from 55 to 100 um,
the stages from macro placement on run again (runs/r14_channels.rst), signed with `--record`:
**SIGNOFF OPEN bre: 27 passed; open: clocks, electrical** (runs/r14_signoff/summary.txt). Setup is met at ss_100C_1v60 (+0.133 ns; R10
missed by 0.020 ns on a net routed round the macros), and so are hold, equivalence, bench,
coverage, mutants, gate simulation, DRC, LVS, antennas, power and IR drop. Open: one `ring_clk`
pin over the 150 ps clock-slew bar at tt (169.5 ps), slew on 33 pins (R10: 149) and capacitance
on 5 SRAM data-out pins. The project's own insertion check fails: 3.211 ns against 3.0 ns (R10:
3.504 ns).

The ECO revision's figures come from run E7: the two ECO stages on R10 and the ECO sign-off
round (flow/eco_polish.tcl), flow of 3101a41, signed with `--record`: **SIGNOFF OPEN bre-eco: 28
passed; open: slack, electrical** (runs/e7_signoff/summary.txt). It has **not yet been rebuilt
on R14**: `make signoff` at this commit builds the ECO stages on R14's database, and those figures
are not yet measured. E7's setup misses by 0.065 ns on the base R10's own endpoint.

## Targets

Function figures are the sign-off command's at commit 1ecd44b (RTL unchanged since; R14's run
repeats them). Layout and timing figures are the sign-off command's on run R14 (base, flow of
8feeaad, runs/r14_channels.rst) and run E7 (ECO revision, on R10, flow of 3101a41,
runs/r13_rebuild.rst), with extracted parasitics, unless a row names another run. Runs are listed
in runs/runs.rst.

| target | specification | base revision (R14) | ECO revision (E7, on R10) |
|---|---|---|---|
| function: records bit-exact against the model | every bench run passes | met: every run on the RTL and on both netlists | met: every run on the patched RTL and on the ECO netlists |
| burst time, eight full-span iterations | at most 5,000 cycles | 4,537 cycles | 4,537 cycles |
| iteration time | at most 600 cycles | 568 cycles | 568 cycles |
| ECO changes visible in the sustained run | rounding_changed and overflow_flagged at least 1 | not applicable | met: rounding_changed 1, overflow_flagged 1 |
| line and branch coverage | at least 90% | 99.2% and 99.2% | 99.2% and 99.2% |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30 and 19 of 20 (first draw), 30 of 30 and 18 of 20 (second) | passes (E7; E4: 30 of 30 and 19 of 20, first draw) |
| equivalence | netlist equal to the RTL | met | met: each stage against its patched RTL |
| instances per ECO | at most 300 added, removed or moved | not applicable | met: rounding 84 (60 added, 24 removed), overflow 133 with the ECO sign-off round's 7 repeaters, by the command |
| setup at 75 MHz, ss_100C_1v60 | slack at least 0 | met: +0.133 ns (R10: -0.020 ns, 1 endpoint, u_solver/g_lane[1].centred_held[73] behind a net routed round the macros) | not met: -0.065 ns, 1 endpoint, the base's u_solver/g_lane[1].centred_held[73] (E6 before the ECO sign-off round: -0.282 ns, 4 endpoints, at the stage's new cell in the SRAM read into u_regs) |
| hold, every corner | slack at least 0 | met, +0.101 ns worst, both modes | met, +0.098 ns |
| clock insertion to every flop and macro clock pin | at most 3.0 ns | not met: 3.211 ns at ss_100C_1v60, mean 2.769 ns, 829 pins over (own script; R10 3.504 ns) | not met: 3.534 ns, mean 2.864 ns (own script) |
| port registers against the mean clock arrival | within 0.5 ns (sign-off bar) | met: 0.308 ns, 0 of 175 registers (R10: 0.473 ns) | met: 0.499 ns, 0 of 175 (E6: 0.515 ns) |
| clock-pin slew at tt_025C_1v80 | at most 150 ps (sign-off bar) | not met: 1 pin, u_ring_node/ring_out_data[0] at 169.5 ps, on a ring_clk branch net beside six leaf buffers (R10: met) | met |
| port budgets (5.3, 6.7, 6.0, 16 ns) | as the limits give | constrained; the sdc check passes | constrained; the sdc check passes |
| outline | about 1.4:1 at 44% | core 3,128.0 x 2,233.1 um (1.401:1), 44.03% at the floorplan | same outline (frozen) |
| pin edges | samples and stamp west, results east, ring north, clock and scan south | held by the floorplan check | frozen |
| routing layers | signals met1 to met5, grid met4 and met5 | 0 router violations, 0 DRC violations, LVS clean | 0 router violations, DRC and LVS clean |
| slew and capacitance | 1 ns slew, Liberty capacitance | not met: 33 slew and 5 capacitance pins (SRAM data-out, worst 36.36 fF) at ss, worst slew 1.556 ns; every input port buffered (R10: 149 and 5) | not met: 173 slew pins at ss (worst 1.518 ns on a base net; 5 on the overflow stage's cells, against about 47 on E6) and the base's 5 SRAM data-out capacitance pins |
| antennas | no violation | met: 0 nets | met: 0 nets |
| static IR drop | within 3% per rail | passes at 129.4 mW | passes at 129.5 mW (E7) |
| scan | full scan, 8 chains | 8 chains (7 on clk, 1 on ring_clk) shift correctly (R14) | 8 chains shift correctly with the new flops (857 to 264 flops, E7) |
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
- Setup at ss_100C_1v60 (R14: +0.133 ns). R10 missed by 0.020 ns on a net that the router took
  round the bank row's macros; with the row's channels at 100 um in place of 55 (R14) the longest
  detour of a crossing net fell from 2.3 mm to 1.0 mm, the row-5 clock trunks run straight
  through the middle channel, and the slew pins fell from 149 to 33 (runs/r14_channels.rst).
- The port spread of the sign-off command's clock checks (R14: 0.308 ns, 0 of 175; R10 0.473 ns).
- Every input port meets a buffer (R10, R14).
- The routed-database rounds read the port budgets after their parasitics (2af3ac5): before, they
  timed every input with 1.39 ns more delay and every output with 1.39 ns more hold than the
  sign-off, which cost R9 its setup and put hold buffers on the result outputs.
- The scan shift simulation passes on all eight chains of R7.
- The ECO revision: its specification, model, cases, RTL patches and bench patch (eco/), the
  two ECO stages on the base's routed database and the ECO sign-off round after them (run E7 on
  R10: 84 and 133 instances; the ECO revision's sign-off passes equivalence, frozen, bench and
  gate-level checks, clocks, DRC, LVS, antennas and IR drop; the delay split keeps 4.141 ns of
  setup slack after the rounding stage by the project's own script; the scan shift passes on the
  ECO database). `make views` builds the hand-off views of both revisions (R10 and E7) and their
  content check passes.

Open (each with its figure in signoff/pending):

- One clock pin over the 150 ps slew bar at tt_025C_1v80 (R14): ``u_ring_node/ring_out_data[0]``
  at 169.5 ps, which the ``ring_clk`` tree builder hung on the branch net
  ``clknet_1_1__leaf_ring_clk`` beside six leaf buffers. R10 met it.
- Clock insertion delay is 3.211 ns against 3.0 ns, mean 2.769 ns, 829 pins over (R14; R10 3.504 ns, R7 3.449 ns, R5 3.408 ns). The wider channels took 0.29 ns off by straighter trunks. Trunk fanouts, roots, lift
  buffers and layers (runs/r3_clock_trials.rst), trunk repeaters and a tree without the tap level
  (runs/r5_clock_trials.rst) each missed; eight registers a gate read 3.182 ns at global route but
  3.449 ns at the sign-off RC. A 0.6 um rule on the root and row nets read 3.232 ns at detailed
  route and brought the port spread to 0.379 ns, but the second repair round's router then broke
  44 of those nets (DRT-0206), so the rule is off (runs/r6_ndr_trial.rst).
- The ECO revision has not been rebuilt on R14: its figures are E7's, on R10. E7 misses setup by 0.065 ns on one endpoint, the base's own
  ``centred_held[73]``; E6's miss at the overflow stage's new cell in the SRAM read into
  ``u_regs`` (-0.282 ns) passes after the ECO sign-off round. Its slew misses are the base's but
  for 5 pins on the stage's cells (E6: about 47, ``u_correlator/overflow_cell2/A`` 3.507 ns).
  Its rounding-stage sign-off (the intermediate database, its listed checks): ``SIGNOFF PARTIAL bre-eco: 21 passed; open: slack, electrical``, setup -0.025 ns
  on the base's endpoint, every clock check passing (E6's rounding stage, unchanged in E7).
- Slew over 1 ns on 33 pins at ss (worst 1.556 ns on a multiplier net in ``u_correlator``) and
  capacitance on 5 SRAM data-out pins (worst ``u_bb0o/u_sram/dout1[3]``, 36.36 fF against 27.56 fF)
  (R14; R10 149 and 5, R7 185 and 3). The data-out nets run along the macro's edge to their first
  buffer; no buffer stands at the pin. Repeaters in the sign-off round (runs/r9q_polish_trials.rst)
  and on the routed wires of the second repair round (runs/r13_rebuild.rst) cost setup on R9 and
  R11 to R13 and are off.
- R14 was signed with ``--record``: ``SIGNOFF OPEN bre (not signed off): 27 passed; open: clocks, electrical`` (runs/r14_signoff/summary.txt,
  runs/signoff.csv); its first sign-off, before the pending rows were brought to its figures,
  gave ``SIGNOFF FAIL bre (not signed off): 26 passed; failed: slack, clocks, record; open:
  electrical``: slack only on R10's pending row, which asked to be removed since nothing fails
  under it, clocks on the ring_clk pin above, and the record on excepted endpoints (2,794 against
  R10's recorded 2,802). R14B, the bank channels at 55, 140 and 100 um, stopped in the second
  repair round on DRT-1231 and was not signed (runs/r14_channels.rst).
- R10's ``make signoff`` gave ``SIGNOFF FAIL bre: 26 passed; failed: clocks, record; open: slack,
  electrical``: clocks only on its pending row, which asked to be removed, and the record on
  excepted endpoints (2,802 against 2,816); with the row removed and ``--record``, ``SIGNOFF OPEN
  bre: 27 passed; open: slack, electrical`` (runs/r10_signoff/summary.txt, runs/signoff.csv). The
  ECO stages on R10 (E6) were signed later: ``SIGNOFF FAIL bre-eco: 27 passed; failed: record;
  open: slack, clocks, electrical`` (runs/r13_rebuild.rst); with the ECO sign-off round (E7) the
  clock row was removed and the command gave ``SIGNOFF OPEN bre-eco: 28 passed; open: slack,
  electrical`` (runs/e7_signoff/summary.txt, runs/signoff.csv). Earlier, R7's ``make signoff`` signed the base (26 checks pass; its record group failed on power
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
- The README's base figures come from R14 (flow of 8feeaad) and its ECO figures from E7 (on R10,
  flow of 3101a41), unless a line names another run. Commits after 8feeaad change only records,
  the pending rows, runs/signoff.csv, scripts/band_crossings.* (an analysis of the nets that
  cross the bank row) and the documents.


## Releases

None yet. Release 1.0 is to be the commit whose `make signoff` from a clean checkout gives SIGNOFF
PASS on both revisions (or only misses that three well-founded attempts have missed), tagged
`v1.0`, with `signoff run --release` on both configurations recorded here. At 8feeaad (R14) the base
is open on one clock pin's slew and on slew and capacitance, and at 3101a41 (E7) the ECO revision is
open on setup (-0.065 ns, the base's endpoint) and on slew and capacitance, so no tag is made
and the release run is not made.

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
| `make eco` | the ECO revision's two stages (rounding, then overflow) on the base's routed database, then the ECO sign-off round (eco/3_polish: extraction, repeaters on the routed wires of the overflow stage's violating nets, sizing of its own cells), in build/flow/eco/ |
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
