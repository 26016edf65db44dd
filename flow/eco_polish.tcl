# ECO SIGN-OFF ROUND
# The overflow stage's database, extracted (flow/Makefile), repaired on that
# extraction with only the stage's own cells open: the base's cells and the
# rounding stage's stay as they were, which the ECO revision's frozen table
# holds. On run E6 the stage's new nand2_1 u_regs/overflow_cell54, at the end
# of the half-cycle read of u_rep's SRAM into u_regs/acc_rdata[2], gave its
# register 0.56 ns of slew and 1.09 ns of setup time (-0.282 ns at
# sign-off), and its new flop u_correlator/wrapped drove 241 fF, with 3.5 ns
# of slew at the OR of the wrap flags, after the stage's own repair from the
# placement estimate. As in the base's sign-off round (flow/polish.tcl),
# timing is repaired by sizing and pin swaps; the stage's nets over a slew or
# capacitance limit first get repeaters on their routed wires.
source flow/open.tcl
source flow/route_procs.tcl
source flow/eco_procs.tcl
source flow/local_repair.tcl
source flow/route_repeaters.tcl
set polish_in eco/2_overflow
set polish_out eco/3_polish
open_stage $polish_in

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
foreach scene {slow fast} { read_spef -corner $scene $run_dir/${polish_in}_$scene.spef }
# The port budgets are read after the parasitics (flow/polish.tcl).
foreach file $sdc_files { read_sdc $file }
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
report_worst_slack -max
report_worst_slack -min
report_tns -max

# THE STAGE'S CELLS
# Those of the overflow stage's database that the rounding stage's lacks,
# from its DEF (names compared without DEF's escapes).
set rounding [dict create]
set file [open $run_dir/eco/1_rounding.def]
set inside 0
while {[gets $file line] >= 0} {
    if {[string match "COMPONENTS *" $line]} { set inside 1; continue }
    if {[string match "END COMPONENTS*" $line]} break
    if {$inside && [regexp {^\s*-\s+(\S+)\s} $line -> name]} { dict set rounding [string map {\\ {}} $name] 1 }
}
close $file
if {[dict size $rounding] == 0} { error "eco polish: no components read from eco/1_rounding.def" }

remove_fillers
set_dont_use [get_lib_cells $eco_dont_use]
set before [instance_signatures]
set own [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $rounding [string map {\\ {}} [$inst getName]]]} { dict set own [$inst getName] 1 }
}
puts "eco polish: [dict size $own] cells of the overflow stage"
set_routing_layers -signal $signal_layers -clock $trunk_layers
set_global_routing_layer_adjustment $signal_layers 0
global_route -start_incremental

# REPEATERS
# Made after the incremental route starts, which routes only the nets made or
# changed from then on.
set nets {}
foreach name [violating_nets] {
    set driver [net_driver [$block findNet $name]]
    if {$driver ne "" && [dict exists $own [[$driver getInst] getName]]} { lappend nets $name }
}
puts "eco polish: [llength $nets] of the stage's nets over a limit"
foreach inst [route_repeaters $nets $run_dir/${polish_in}.def $eco_repeater_length \
    $eco_repeater_macro_length $eco_repeater_master eco_rep] {
    dict set own [$inst getName] 1
}

# SIZING
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $own [$inst getName]] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held $inst
}
repair_timing -setup -setup_margin $polish_setup_margin -repair_tns 100 -skip_gate_cloning -skip_buffering -skip_buffer_removal
foreach inst $held { $inst setDoNotTouch 0 }
report_worst_slack -max
report_tns -max
report_worst_slack -min

# ELECTRICAL
# The base's electrical round (flow/electrical.tcl) on the stage's own cells:
# on E8 (the stages on R14) two of the stage's gates, u_correlator/
# overflow_cell1 and u_regs/overflow_cell54, drove their flops' D pins at
# 1.57 and 1.11 ns of slew, on short nets that get no repeater above.
set electrical_own $own
set electrical_prefix eco_electrical_buf
source flow/electrical.tcl
foreach inst [added_instances $before] { dict set own [$inst getName] 1 }

# LEGALIZATION
# Only the stage's cells move.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $own [$inst getName]]} continue
    if {[$inst getPlacementStatus] in {PLACED}} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_connect
puts "eco polish: [llength [added_instances $before]] added, [destroy_changed_wires $before] nets rerouted"
global_route -end_incremental -resistance_aware -allow_congestion
clear_congested_guides

# DIODE NAMES
# The global router names a new diode ANTENNA_N from a count of the diodes
# already placed, and when that name is taken (a gap left by a swept cell
# makes the count fall short of the highest N) it gets no cell and crashes
# (signal 11 in RepairAntennas::setDiodeLoc): E6's overflow database holds
# ANTENNA_1 to ANTENNA_5208 without ANTENNA_3987. While the diode repair runs,
# each gap holds a placeholder diode of that name, unplaced and unconnected,
# destroyed before the router runs.
rename repair_antennas grt_repair_antennas
proc repair_antennas {args} {
    set block [ord::get_db_block]
    set taken [dict create]
    set highest 0
    foreach inst [$block getInsts] {
        if {![regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> n]} continue
        dict set taken $n 1
        if {$n > $highest} { set highest $n }
    }
    set master [[ord::get_db] findMaster $::diode_master]
    set pads {}
    for {set n 1} {$n <= $highest} {incr n} {
        if {![dict exists $taken $n]} { lappend pads [odb::dbInst_create $block $master ANTENNA_$n] }
    }
    puts "eco polish: [llength $pads] placeholder diodes in the name gaps"
    set result [grt_repair_antennas {*}$args]
    foreach pad $pads { odb::dbInst_destroy $pad }
    return $result
}

# ROUTE
set_thread_count $route_threads
detailed_route -droute_end_iter $route_iterations -output_drc $run_dir/${polish_out}_drc.rpt -verbose 1
antenna_rounds 2 $run_dir/${polish_out}_drc.rpt
check_antennas -report_file $run_dir/${polish_out}_antenna.rpt
route_clean $run_dir/${polish_out}_drc.rpt 2

# FILLER
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement $fill_masters
global_connect
check_placement -verbose

save_stage $polish_out
write_def $run_dir/$polish_out.def
write_verilog $run_dir/$polish_out.v
