source flow/open.tcl
open_stage 9_stitch

# ELECTRICAL REPAIR
# Repair skips nets held by case analysis, so the scan and test enables are
# left free here to get their buffer trees.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
# CONSTANT BUFFERS
# Synthesis leaves a buffer between a tie and the constant SRAM data and
# address bits that four macros share. Repair never buffers a constant net, so
# such a net ran 2.9 mm at a 4 ns slew (run R2). The buffer goes, and its loads
# join the tie's net to get a tie each below.
set block [ord::get_db_block]
set bypassed 0
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} continue
    set tied 0
    foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal] && [string match *conb_1 [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
    }
    if {!$tied} continue
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr bypassed
}
puts "constant buffers removed: $bypassed"

# TIES
# One tie cell per load, placed beside it: a shared tie drove the SRAMs' constant mask and data
# pins over their whole width, at a 4 ns slew.
set tie_library [get_name [get_property [lindex [get_lib_cells sky130_fd_sc_hd__conb_1] 0] library]]
repair_tie_fanout -separation 5 $tie_library/sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 $tie_library/sky130_fd_sc_hd__conb_1/HI
# MACRO INPUTS
# Each SRAM input whose driver is further away gets a buffer of its own just
# outside the macro's edge at the pin. The long net then ends on a cell gate,
# not on an SRAM pin with its small antenna gate area, and four macros on one
# net get one driver each.
set micron [$block getDbUnitsPerMicron]
set reach [expr {round($macro_input_reach * $micron)}]
set offset [expr {round(($macro_halo + 4.0) * $micron)}]
set macro_inputs 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq "NULL" || [string match *conb_1 [[[$driver getInst] getMaster] getName]]} continue
        lassign [$iterm getAvgXY] found x y
        lassign [$driver getAvgXY] found driver_x driver_y
        if {abs($x - $driver_x) + abs($y - $driver_y) < $reach} continue
        set sides [list [list [expr {$x - [$box xMin]}] west] [list [expr {[$box xMax] - $x}] east] \
            [list [expr {$y - [$box yMin]}] south] [list [expr {[$box yMax] - $y}] north]]
        switch [lindex [lsort -integer -index 0 $sides] 0 1] {
            west  { set x [expr {[$box xMin] - $offset}] }
            east  { set x [expr {[$box xMax] + $offset}] }
            south { set y [expr {[$box yMin] - $offset}] }
            north { set y [expr {[$box yMax] + $offset}] }
        }
        set pin [[$iterm getMTerm] getName]
        set name macro_in_[string map {/ _} [$inst getName]]_[regsub -all {[][]} $pin _]
        insert_buffer -buffer_cell $macro_input_buffer -load_pins [get_pins [$inst getName]/$pin] \
            -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
            -buffer_name $name -net_name $name
        incr macro_inputs
    }
}
puts "macro input buffers: $macro_inputs"

# INPUT PORTS
# Every data input meets one buffer at its pin, so that the integrator's driver
# sees one known load and no logic gate sits on the chip's wire (run R7: five
# inputs went straight to logic). The clocks get their trees instead, and the
# scan and test enables, whose case analysis is unset above, are buffered too.
set port_buffers_before [llength [[ord::get_db_block] getInsts]]
buffer_ports -inputs -buffer_cell $port_buffer
puts "input port buffers: [expr {[llength [[ord::get_db_block] getInsts]] - $port_buffers_before}]"

# DESIGN RULES
estimate_parasitics -placement
repair_design

# LEGALIZATION
# The legalizer treats the correlator's partial blockage as a hard one, so it
# goes once global placement has spread the band.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}
# A tie cell abutting some cells breaks the npc.2 rule, so it keeps a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# SUPPLIES
# Placement and repair buffers come without supply connections.
global_connect

report_design_area
save_stage 10_repair
write_def $run_dir/placed.def
