P3: placement with the ring output and register-file fixes
==========================================================

RTL at commit f0755db (ring node output registered, span code registered per pass, u_ref read
data registered in the register file), synthesis with the adder map.

=====================  ==========
figure                 P3
=====================  ==========
cells after synthesis  75,251
die                    3,141.8 x 2,252.2 um
core                   3,121.6 x 2,230.4 um (1.400:1)
utilization            43.99% at the floorplan, 44.65% placed
global route overflow  0 (usage 19.7%)
worst slack, clk       -2.14 ns
TNS                    -435 ns
failing endpoints      377
=====================  ==========

The ring output and register-file paths now pass (the register file's worst read path has 7.5 ns).
The solver still fails::

    Startpoint: u_refine/span_code[0]$_DFFE_PP_
    ...
    u_solver/w2_im_short[9]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxbp_1)   12.00   14.14   -2.14 (VIOLATED)

Registering the span code removed the context select from the path, but the path still holds the
solver's centring adder and the normalizing shift in one cycle: the sum select, the shift by
log2 M - 1, a 40-bit add, the choice of S or W and the 0 to 16 bit shift. The centred sums are now
kept in registers during the solver's first three cycles, when the normalizing exponent is found,
so the later stores see only a select and the shift (commit after f0755db). The step keeps its
45 cycles.

The remaining failures are below 0.5 ns: the first stage of a solver multiplier (-0.48 ns) and the
coarse search's complex multiplier and write data (-0.32 ns). These are left to timing repair after
the clock tree.

The report also listed 85 slew violations of up to 4.1 ns on the SRAMs' constant ``wmask0`` and
``din0`` pins, which shared one tie cell over a macro's width. Repair now gives each constant load
its own tie cell.
