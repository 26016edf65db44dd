source flow/open.tcl
open_stage 15_eco

# FILLER
# Plain fill only, because decap cells placed after routing can break spacing
# to the wires.
filler_placement $fill_masters
global_connect
check_placement -verbose

# OUTPUTS
# The database and DEF are written before any extraction, which would drop the
# router's patches.
save_stage 15_finish
write_def $run_dir/15_finish.def
write_verilog $run_dir/15_finish.v
