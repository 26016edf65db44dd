source flow/open.tcl
source flow/route_procs.tcl
open_stage 13_groute

# WIDE TRUNK WIRES
# Root and row nets run 1.4 to 3.7 mm at the minimum width, and their RC sets
# the worst insertion and the slew at the far row drivers' inputs (1.08 ns on
# row 6 in run R2, runs/r2_clock_stages.rst). With clock_ndr set they take a
# rule of that width and spacing on the given layers here, after the global
# route: given at the tree stage, the rule stopped the global router with
# GRT-0183 (heap underflow) on clk_root5_0_clk in the repair's incremental
# route. The global-route estimate does not read a rule's width, so only an
# extraction of the routed wires shows its effect.
if {[llength $clock_ndr]} {
    lassign $clock_ndr ndr_layers ndr_width ndr_spacing
    create_ndr -name clock_trunk -width [list $ndr_layers $ndr_width] -spacing [list $ndr_layers $ndr_spacing]
    set wide 0
    foreach net [[ord::get_db_block] getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^clk_(root|row)} [[$driver getInst] getName]]} continue
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr wide
    }
    puts "clock_ndr: $wide root and row nets at $ndr_width um width and $ndr_spacing um spacing on $ndr_layers"
}

# DETAILED ROUTE
set_thread_count $route_threads
set_routing_layers -signal $signal_layers -clock $trunk_layers
detailed_route -droute_end_iter $route_iterations -output_drc $run_dir/droute_drc.rpt -verbose 1
check_antennas -report_file $run_dir/antenna.rpt

# ANTENNAS
# Diodes go in here, ahead of extraction and of the ECO stage's repair, so that
# the repair sees their load. In run R3 they came after it, and buffers sized
# for the bare nets then drove up to 27 diodes with 3.4 ns of slew.
antenna_rounds 3 $run_dir/droute_drc.rpt
check_antennas -report_file $run_dir/droute_antenna.rpt
route_clean $run_dir/droute_drc.rpt 2

save_stage 14_droute
