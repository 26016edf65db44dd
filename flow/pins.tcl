source flow/open.tcl
open_stage 4_macros
set block [ord::get_db_block]
set die [$block getDieArea]
set die_xc [expr {[ord::dbu_to_microns [expr {[$die xMin] + [$die xMax]}]] / 2.0}]

proc macro_box {name} {
    set box [[sta::sta_to_db_inst [get_cells -hierarchical $name/u_sram]] getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
}

proc port_names {patterns} {
    return [lmap port [get_ports $patterns] { get_full_name $port }]
}

# CLOCK ENTRY
# The core tree starts at the south edge centre.
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $die_xc 0] -force_to_die_boundary

# EDGES
# Samples and stamp enter the correlator band from the west, where capture
# sits, and results leave it to the east. The ring node sits at the north-east
# corner. Clock, reset and scan stay near the south centre.
lassign [macro_box u_rep] -> -> -> band_bottom
lassign [macro_box u_bb0e] -> band_top
lassign [macro_box u_ref] -> -> ring_west
set south_half_span 300.0

set_io_pin_constraint -pin_names [port_names [dict get $pin_sides west]] -region left:$band_bottom-$band_top
set_io_pin_constraint -pin_names [port_names [dict get $pin_sides east]] -region right:$band_bottom-$band_top
set_io_pin_constraint -pin_names [port_names [dict get $pin_sides north]] -region top:[expr {$ring_west + 50.0}]-*
set_io_pin_constraint -pin_names [port_names [lsearch -all -inline -not [dict get $pin_sides south] clk]] \
    -region bottom:[expr {$die_xc - $south_half_span}]-[expr {$die_xc + $south_half_span}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

save_stage 5_pins
