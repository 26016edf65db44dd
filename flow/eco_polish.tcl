# ECO SIGN-OFF ROUND
# The base's sign-off round (flow/polish.tcl) on the overflow stage's
# database, judged on its own extraction, with only the overflow stage's own
# cells open to the resizer: the base's cells and the rounding stage's stay
# as they were, which the ECO revision's frozen table holds. On run E6 the
# stage's new nand2_1 u_regs/overflow_cell54, at the end of the half-cycle
# read of u_rep's SRAM into u_regs/acc_rdata[2], gave its register 0.56 ns of
# slew and 1.09 ns of setup time: -0.282 ns at sign-off. The nets those
# cells drive that the extraction reads over a slew or capacitance limit get
# repeaters on their routed wires first.
set polish_cells [dict create]
set file [open $::env(FLOW_RUN)/eco/2_overflow_added.txt]
while {[gets $file name] >= 0} { dict set polish_cells $name 1 }
close $file
set polish_rep_prefix eco_rep
set polish_in eco/2_overflow
set polish_out eco/3_polish
source flow/polish.tcl
