# Fill of an ECO stage's database, in an OpenROAD session of its own
# (ECO_FILL_STAGE, such as eco/2_overflow). The stage's own filler placement
# left the places of the cells that its sweep destroyed empty: the detailed
# placer keeps the grid it built before the sweep, and the gaps of two and
# three sites broke nwell.2a five times in the GDS of run E4. Read afresh, the
# database gets fill in every gap (17 cells on E4's overflow stage).
source flow/open.tcl
set stage $::env(ECO_FILL_STAGE)
open_stage $stage
set block [ord::get_db_block]
set before [llength [$block getInsts]]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement $fill_masters
global_connect
check_placement -verbose
puts "eco fill: [expr {[llength [$block getInsts]] - $before}] fill cells added"
save_stage $stage
write_def $run_dir/$stage.def
write_verilog $run_dir/$stage.v
