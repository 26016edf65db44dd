P5: placement with the exponent scan fix
========================================

RTL at commit 480627a, where the solver reads the sign bits of the centred sums from their held
copies, and the flow of P4.

=====================  ==========  ==========
figure                 P4          P5
=====================  ==========  ==========
cells after synthesis  75,775      75,775
core                   3,128.0 x 2,233.1 um (1.401:1)
utilization placed     44.81%      44.76%
worst slack, clk       -0.91 ns    -0.36 ns
TNS                    -20.9 ns    -4.53 ns
=====================  ==========  ==========

The solver no longer fails. The worst paths are now the coarse search's complex multiplier, six
full adders deep behind an operand select::

    u_coarse/u_multiplier/real_sum_q[17]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   12.37   12.73   -0.36 (VIOLATED)
    u_coarse/u_multiplier/real_sum_q[19]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   12.35   12.68   -0.33 (VIOLATED)

At -0.36 ns, 2.7% of the period, placed timing is inside the 5% we aim for before the clock tree,
and these paths are left to timing repair after the tree.

Still open from the report: slew violations of up to 2.5 ns on the burst macros' constant data bits
[31:24] and on the burst macros' port-1 address bit 6. The congestion report was not rerun for
P5; P4, with the same floorplan, had no overflow.
