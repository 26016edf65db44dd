# Worst slew at the sinks of the clock root and row nets at ss_100C_1v60,
# from the SPEF that scripts/insertion_delay.tcl wrote for the same stage
# (run it first). Usage: FLOW_RUN=... STAGE=14_droute openroad -exit scripts/root_slew.tcl
# Used for runs/r6_ndr_trial.rst.
source flow/settings.tcl
define_corners ss_100C_1v60
read_liberty -corner ss_100C_1v60 $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib $sram_libs { read_liberty -corner ss_100C_1v60 $lib }
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set spef $run_dir/insertion_ss_100C_1v60.spef
if {![file exists $spef]} { error "$spef is missing: run scripts/insertion_delay.tcl on the stage first" }
read_db $run_dir/$stage.odb
foreach file $sdc_files { read_sdc $file }
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_spef -corner ss_100C_1v60 $spef
set rows {}
foreach net [[ord::get_db_block] getNets] {
    set d [$net getFirstOutput]
    if {$d eq "NULL" || ![regexp {^clk_(root|row)} [[$d getInst] getName]]} continue
    set worst 0
    foreach it [$net getITerms] {
        if {[$it isOutputSignal]} continue
        set pin [get_pins [[$it getInst] getName]/[[$it getMTerm] getName]]
        set s [get_property $pin slew_max]
        if {$s > $worst} { set worst $s }
    }
    lappend rows [list [$net getName] $worst]
}
set rows [lsort -real -decreasing -index 1 $rows]
set over 0
foreach r $rows { if {[lindex $r 1] > 1.0} { incr over } }
puts "root/row nets: [llength $rows], sinks' worst slew over 1.0 ns on $over nets"
foreach r [lrange $rows 0 7] { puts [format "  %-28s %.3f" {*}$r] }
