source flow/open.tcl
open_stage 7_power

# CORRELATOR DENSITY
# The read buses of five macros converge on the correlator, so the band between
# the replica and burst rows is held below the global density where it spans
# the replica row.
proc macro_box {name} {
    set box [[sta::sta_to_db_inst [get_cells -hierarchical $name/u_sram]] getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
}
lassign [macro_box u_rep] band_x0 -> -> band_y0
lassign [macro_box u_der2] -> -> band_x1
lassign [macro_box u_bb0e] -> band_y1
create_blockage -region [list $band_x0 [expr {$band_y0 + $macro_halo}] $band_x1 [expr {$band_y1 - $macro_halo}]] \
    -max_density $correlator_density

# MEMORY WINDOW READ
# The ring's memory window reads u_rep, u_der1 and u_der2 on port 0. The macros
# launch dout0 on the falling edge and u_regs takes the word into acc_rdata at
# the next rising edge, so the read has half a period. With the register file
# at the ring node in the north-east, that read crossed the die, about 3 mm from
# the south-west macro (run R7: -0.248 ns at ss_100C_1v60). The read's select
# gates (the fan-out of the three dout0 buses inside u_regs) and the 32
# acc_rdata registers are fenced just above u_der1, the middle macro of the
# replica row. Their other inputs (settings registers, ref_hold, the step
# registers) and their load (u_ring_bridge/rsp_rdata) are full-period paths.
# The global placer counts every partial blockage as fixed area inside each
# fence, wherever it lies (GPL-0302, then GPL-0304 at its first iteration), so
# it is not given the fence: the fence's cells are held fixed in it, bit by bit,
# while it places the rest, and the fence holds them in legalization.
lassign [macro_box u_der1] window_x0 -> window_x1 window_y0
set window_centre [expr {($window_x0 + $window_x1) / 2.0}]
set window_box [list [expr {$window_centre - $window_width / 2.0}] [expr {$window_y0 + $macro_halo + 2.0}] \
    [expr {$window_centre + $window_width / 2.0}] [expr {$window_y0 + $macro_halo + 2.0 + $window_height}]]
lassign $window_box fence_x0 fence_y0 fence_x1 fence_y1
proc window_read_cells {} {
    set block [ord::get_db_block]
    set cells [dict create]
    set queue {}
    foreach macro {u_rep u_der1 u_der2} {
        set inst [$block findInst $macro/u_sram]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^dout0\[(\d+)\]$} $pin -> bit] && [$iterm getNet] ne "NULL"} {
                lappend queue [list [$iterm getNet] $bit]
            }
        }
    }
    # Breadth first, so that a cell takes the bit of the bus that reaches it first.
    set seen [dict create]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net bit
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            if {![string match u_regs/* $name] || [dict exists $cells $name]} continue
            dict set cells $name [list $inst $bit]
            if {[[$inst getMaster] isSequential]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [list [$out getNet] $bit] }
            }
        }
    }
    return [dict values $cells]
}
set window_cells [window_read_cells]
set window_registers [lsearch -all -inline -glob [lmap cell $window_cells { [lindex $cell 0] getName }] u_regs/acc_rdata*]
puts "memory window read: [llength $window_cells] cells, [llength $window_registers] of them acc_rdata registers"
if {[llength $window_registers] != 32} { error "memory window read: expected the 32 acc_rdata registers in the fan-out" }

# Bit i takes the i-th of 32 columns across the fence, its cells stacked a row
# apart from the fence's foot.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set stacked [dict create]
foreach cell $window_cells {
    lassign $cell inst bit
    set level [expr {[dict exists $stacked $bit] ? [dict get $stacked $bit] : 0}]
    dict set stacked $bit [expr {$level + 1}]
    set x [ord::microns_to_dbu [expr {$fence_x0 + ($bit + 0.5) * ($fence_x1 - $fence_x0) / 32.0}]]
    set y [expr {[ord::microns_to_dbu $fence_y0] + ($level % ([ord::microns_to_dbu $window_height] / $row_height)) * $row_height}]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus FIRM
}
puts "memory window read: fence [format {%.1f %.1f %.1f %.1f} {*}$window_box], at most [lindex [lsort -integer [dict values $stacked]] end] cells a bit"

# GLOBAL PLACEMENT
global_placement -density $place_density -timing_driven

# The fence's cells are released to the legalizer, which keeps them in it.
set region [odb::dbRegion_create $block window_read]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[lmap value $window_box { ord::microns_to_dbu $value }]
set group [odb::dbGroup_create $region window_read]
foreach cell $window_cells {
    set inst [lindex $cell 0]
    $inst setPlacementStatus PLACED
    $group addInst $inst
}

save_stage 8_place
