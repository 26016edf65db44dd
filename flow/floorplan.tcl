source flow/open.tcl
open_stage 2_scan
set block [ord::get_db_block]

# AREAS
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# CORE OUTLINE
# Taps are counted in the utilization. One tap every two tap distances along
# each free row gives their share of the area outside the macros.
set tap [[ord::get_db] findMaster $tap_master]
set tap_width [ord::dbu_to_microns [$tap getWidth]]
set row_height [ord::dbu_to_microns [$tap getHeight]]
set tap_share [expr {$tap_width / (2.0 * $tap_distance)}]
set core_area [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($utilization - $tap_share)}]
set core_height [expr {sqrt($core_area / $aspect_ratio)}]
set core_width [expr {$core_height * $aspect_ratio}]
set site_width 0.46
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
puts [format "cells %.0f um2, macros %.0f um2, core %.1f x %.1f um" $cell_area $macro_area $core_width $core_height]

set margin_x [expr {round($core_margin / $site_width) * $site_width}]
set margin_y [expr {round($core_margin / $row_height) * $row_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers

report_design_area
save_stage 3_floorplan
