P4: placement with the held centred sums
========================================

RTL at commit 6aa48d0, where the solver keeps the centred sums from its scan cycles, and the flow
of 8c90e70, whose repair gives each constant load its own tie cell.

=====================  ==========  ==========
figure                 P3          P4
=====================  ==========  ==========
cells after synthesis  75,251      75,775
core                   3,121.6 x   3,128.0 x
                       2,230.4 um  2,233.1 um
utilization            44.65%      44.81% placed (44.02% at the floorplan)
global route overflow  0           0 (usage 19.8%)
worst slack, clk       -2.14 ns    -0.91 ns
TNS                    -435 ns     -20.9 ns
slew violations        85          67
=====================  ==========  ==========

The worst paths are now the solver's exponent scan::

    u_solver/redundant[4]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxbp_1)   11.93   12.84   -0.91 (VIOLATED)
    u_solver/redundant[12]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxbp_1)   11.96   12.77   -0.81 (VIOLATED)

They still run through the centring adder into the sign-bit register. The sign bits of the centred
sums are now read from their held copies one cycle later, in time for the first store, so the scan
register sees only the plain sums (commit 480627a, run P5).

The floorplan check, the scan shift simulation (eight chains) and the sign-off command's early
checks pass on this database. The remaining slew violations are on the burst macros' constant upper
data bits, driven from one net in the capture unit, and on a comparator net in the coarse peak
search. Neither is repaired yet.
