# Worst setup and hold slack of the paths that start or end at an SRAM macro,
# at ss_100C_1v60 in one mode, on a routed stage.
# The kit's SRAM Liberty is typical only, so every figure here is an estimate:
# the macro's own arcs are the typical ones with the 10% derate of
# constraints/bre.sdc, and the cells and wires are at the slow corner.
#   STAGE=final MODE=func openroad -exit scripts/sram_slack.tcl
# Exits with an error when no SRAM path is timed.
set scenes {slow}
source flow/open.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {$mode ni {func shift}} { error "MODE must be func or shift, not $mode" }
set mode_sdc [list constraints/$mode.sdc constraints/bre.sdc]
set corner ss_100C_1v60

# DESIGN
set ::clock_tree_built 1
read_db $run_dir/$stage.odb
foreach file $mode_sdc { read_sdc $file }
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_propagated_clock [all_clocks]

# EXTRACTION
# As flow/extract.tcl: the kit's calibre-derived maximum RC, with the per-cut
# resistances that the technology LEF lacks. The SPEF is written beside the
# stage and made again whenever the stage is newer. No database is saved.
# The constraints are read again once the parasitics are in, because the port
# budgets follow the mean clock arrival.
set spef $run_dir/${stage}_sram_slow.spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $run_dir/$stage.odb]} {
    set cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
    dict for {layer ohms} $cut_resistance { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
    write_spef $spef.new
    file rename -force $spef.new $spef
}
read_spef $spef
foreach file $mode_sdc { read_sdc $file }

set srams [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
if {[llength $srams] != 9} { error "[llength $srams] SRAM macros found, 9 expected" }

# PATHS
# Paths launched at a macro (its read data) and paths captured at a macro
# (address, data, mask and selects), each side on its own.
proc worst {delay args} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
        -sort_by_slack {*}$args]
    if {![llength $ends]} { return {} }
    set count [llength $ends]
    set negative 0
    foreach end $ends { if {[get_property $end slack] < 0} { incr negative } }
    set end [lindex $ends 0]
    return [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]] $count $negative]
}

set timed 0
foreach delay {max min} {
    set check [dict get {max setup min hold} $delay]
    foreach {side option} {"from SRAM" -from "to SRAM" -to} {
        set found [worst $delay $option $srams]
        if {![llength $found]} { error "no $check path $side timed in mode $mode" }
        lassign $found slack start end count negative
        puts [format "sram %s %s %s %s: worst %+.4f ns, %s to %s; %d endpoints, %d negative" \
            $mode $corner $check [string map {" " _} $side] $slack $start $end $count $negative]
        incr timed
    }
}
puts "sram paths: $timed groups timed at $corner in mode $mode on $stage"
