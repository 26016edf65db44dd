source flow/open.tcl
open_stage 6_taps

# SUPPLY NETS
add_global_connection -net $power_net -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -power $power_net -ground $ground_net

# CORE GRID
# Horizontal met5 straps reach the east and west die edges, where each end
# becomes a block pin for the chip's feed.
define_pdn_grid -name core -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $strap_pitch_vertical -offset [expr {$strap_pitch_vertical / 2}]
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $strap_pitch_horizontal -offset [expr {$strap_pitch_horizontal / 2}] \
    -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM GRID
# The core's met5 straps cross every SRAM and drop onto its vccd1 and vssd1
# met4 pins.
define_pdn_grid -name sram -macro -cells [lsort -unique [lmap inst [get_cells -hierarchical *u_sram] { get_property $inst ref_name }]] \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
check_power_grid -net $power_net
check_power_grid -net $ground_net

save_stage 7_power
