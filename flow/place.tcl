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

# GLOBAL PLACEMENT
global_placement -density $place_density -timing_driven

save_stage 8_place
