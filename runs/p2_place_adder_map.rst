P2: placement with the adder map
================================

The same flow with the platform's adder map, so ``extract_fa`` turns the multipliers' carry-save
rows into full-adder cells. RTL a few commits after P1 (the control units' fixes, not yet the
ring-output register).

=====================  ===========  ===========
figure                 P1           P2
=====================  ===========  ===========
cells after synthesis  129,385      75,176
cell area (mm2)        0.734        0.613
global route overflow  1,043        0
worst slack, clk (ns)  -0.19        -1.73
=====================  ===========  ===========

Global route usage fell to 19.7% with no overflow. Full adders are slower than the NAND networks
they replace (``fa_1`` sum about 1.2 ns at the slow corner), and two groups of paths showed up::

    u_solver/w2_re_short[16]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxbp_1)   11.95   13.68   -1.73 (VIOLATED)
    u_regs/acc_rdata[21]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxbp_1)   11.91   12.71   -0.80 (VIOLATED)

* The solver's worst paths started at the refinement bank select, went through the context
  multiplexer to the span code and on into the solver's centring shift. The span code is now
  registered per pass (commit 3bb9acf), which takes about 2.7 ns out of them.
* The register file read ``u_ref`` (north centre) after the falling edge across the block. The
  u_ref read data is now registered first and memory windows answer in four cycles (f0755db).
* 43 endpoints of the coarse complex multiplier missed by at most 0.27 ns, six full adders deep
  behind a select with 77 loads. Timing repair after the clock tree is expected to cover them.

Not checked in this run: the scan enable's slew (``repair_design`` skipped the net held by case
analysis; the flow now releases it before repair), and hold.
