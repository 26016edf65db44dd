set scenes {slow}
source flow/open.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set ::clock_tree_built 1
read_db $run_dir/$stage.odb
foreach file $sdc_files { read_sdc $file }
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_propagated_clock [all_clocks]

# EXTRACTION
# As flow/extract.tcl: the kit's calibre-derived maximum RC, with the per-cut
# resistances that the technology LEF lacks. No database is saved.
set cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
dict for {layer ohms} $cut_resistance { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
write_spef $run_dir/${stage}_slow.spef
read_spef $run_dir/${stage}_slow.spef
foreach file $sdc_files { read_sdc $file }

# DELAY SPLIT
# Setup at ss_100C_1v60 into the split registers, the last step of the
# refinement loop from the solver's new delay.
foreach group {k u} {
    set pins [get_pins -hierarchical "u_delay_split/$group*/D"]
    if {[llength $pins] == 0} { error "no split registers $group found" }
    report_checks -path_delay max -to $pins -format full_clock_expanded -digits 3
    set worst inf
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    puts "split $group: [llength $pins] registers, worst setup slack [format %.3f $worst] ns at ss_100C_1v60"
}
report_worst_slack -max -digits 3
