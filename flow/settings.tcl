# RUN
set run_dir [expr {[info exists ::env(FLOW_RUN)] ? $::env(FLOW_RUN) : "build/flow"}]
set threads 4
set sdc_files {constraints/func.sdc constraints/bre.sdc}

# CORNERS
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_libs [lsort [glob $run_dir/kit/*.lib]]
set corner_libs [dict create \
    slow [list $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib {*}$sram_libs] \
    fast [list $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib {*}$sram_libs]]

# FLOORPLAN
set utilization 0.44
set aspect_ratio 1.4              ;# width over height
set core_sites 6800               ;# 3,128.0 um, frozen
set core_rows 821                 ;# 2,233.1 um, frozen
set core_margin 10.0
set site unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14.0

# MACROS
set south_strip 80.0              ;# far-port read registers and clock entry
set replica_gap 200.0             ;# far-port read buses run north between the replica macros
set correlator_band 520.0
set bank_channel 100.0            ;# R10's 55 um channels ran 80 to 90% full: 326 nets cross the band, most at x 1.1 to 2.5 mm
set fft_channel 60.0
set north_strip 60.0
set coarse_band_min 200.0
set sram_track_grid 6.9           ;# SRAM top edges sit just above this grid
set sram_track_offset 0.8
set macro_halo 5.0
set channel_mouth 25.0            ;# soft blockage beyond each end of a channel
set macro_rows {
    replica {u_rep u_der1 u_der2} MX
    bank    {u_bb0e u_bb1e u_bb0o u_bb1o} R0
    fft     {u_fftw u_ref} R0
}

# PINS
set pin_layer_horizontal met3
set pin_layer_vertical met2
set pin_sides {
    west  {s_axis_tvalid s_axis_tdata* s_axis_tuser stamp*}
    east  {m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tdata*}
    north {ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data*}
    south {clk rst_n scan_en test_mode scan_in* scan_out*}
}

# POWER
set power_net VPWR
set ground_net VGND
set rail_width 0.48
set strap_width 1.6
set strap_pitch_vertical 27.14    ;# met4
set strap_pitch_horizontal 27.2   ;# met5
set power_layers {met1 met4 met5}

# PLACEMENT
set place_density 0.50
set correlator_density 40.0       ;# percent, partial blockage over the correlator band

# SCAN
set scan_chains_clk 7             ;# chains 0 to 6
set scan_chain_ring 7             ;# chain 7

# ROUTING
set signal_layers met1-met5
set clock_layers met3-met5

# CHECKS
set utilization_tolerance 0.005   ;# at the floorplan
set placed_growth 0.04            ;# placement sizing and repair
set aspect_tolerance 0.05

# CLOCKS
set spine_buffer sky130_fd_sc_hd__clkbuf_16
set leaf_buffer sky130_fd_sc_hd__clkbuf_8
set leaf_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_tile 300.0              ;# um, sinks are grouped by tile for their taps
set ring_cluster_size 12           ;# ring_clk leaves (R1 to R5 built clk with 12 a gate too)
set ring_cluster_diameter 60.0
set clone_fanout 6                 ;# registers on one clock gate, clone or leaf buffer (runs/r5_clock_trials.rst: 0 tt slew misses)
set clone_span 60.0               ;# um, width or height of their cluster
set tap_fanout 8                  ;# gates and leaf buffers on one tap
set macro_tap_fanout 1            ;# SRAM clock pins on one tap of their own
set tap_level 1                   ;# 0: row drivers take the taps' loads
set row_fanout 6                  ;# taps on one row driver
set root_fanout 7                 ;# row drivers on one root or lift
set trunk_hop 0.0                 ;# um, longest trunk a root or repeater drives; 0: no repeaters (runs/r5_clock_trials.rst)
set tap_span 300.0
set delay_buffer sky130_fd_sc_hd__clkbuf_2
set port_early 0.0                ;# ns, port registers ahead of the mean arrival (placement estimate; R5 with 0.3 read 0.597 ns early at sign-off)
set insertion_limit 3.0
set trunk_layers met3-met5         ;# root, row and tap nets
set clock_ndr {}                   ;# {layers width spacing} for root and row nets, such as {met3:met4 0.6 0.6}; empty: minimum width (trial and its DRT-0206 stop: runs/r6_ndr_trial.rst)

# REPAIR
set setup_margin 0.3              ;# ns, R7 lost 1.0 ns from the tree stage to global route and 0.2 more to sign-off
set hold_margin 0.1
set macro_input_buffer sky130_fd_sc_hd__buf_2
set macro_input_reach 50.0        ;# um, a farther driver gets a buffer at the SRAM pin
set port_buffer sky130_fd_sc_hd__buf_2   ;# one at each data input port
set eco_dont_use {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__buf_1}   ;# kept out of the routed-database repair

# LOCAL
# Repair on routed databases: the second round and the ECO stages
# (flow/local_repair.tcl).
set fix_setup_margin 0.2          ;# ns, R7's second round read +0.04 in the flow and -0.248 at sign-off
set polish_setup_margin 0.05      ;# ns, sizing on the second round's extraction (flow/polish.tcl)
set local_reach 150.0             ;# um, an ECO cell's input farther from its existing driver gets a buffer there
set local_buffer sky130_fd_sc_hd__buf_2
set local_wire_length 600.0       ;# um, longest wire a driver keeps in the local repair
set local_margin 20               ;# percent, slew and capacitance margin of the local repair

# CONGESTION
set layer_adjustment 0.2

# ANTENNAS
set diode_master sky130_fd_sc_hd__diode_2
set antenna_margin 30

# ROUTER
set route_threads 8
set route_iterations 30

# FILL
set fill_masters {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

# POLISH
# The sign-off round (flow/polish.tcl).
set polish_repeaters 0            ;# 1: repeaters on the extraction's slew and capacitance violators (R9P, R9Q, R9S); 0: sizing alone
set polish_wire_length 300.0      ;# um, longest wire a driver keeps on the nets the extraction reads over a limit (R9P: 41 nets, 38 repeaters)
set polish_slack_headroom 1.0     ;# ns, setup slack a net's driver keeps to get repeaters here (R9Q: a repeater on a tighter net took it to -0.77 ns)

# ELECTRICAL
# The electrical round inside the second sign-off round (flow/electrical.tcl).
set electrical_slew 0.97          ;# ns, nets read over this at the slow corner get a stronger driver (R14: 10 nets over 1.0 ns, the flow's extraction reading the sign-off's figures)
set electrical_limit 1.0          ;# ns, the constraint's bar (constraints/bre.sdc)
set electrical_target 0.7         ;# ns, slew the new drive aims at, scaled by drive ratio
set electrical_buffer sky130_fd_sc_hd__buf_8   ;# at an SRAM output over capacitance, or a driver with no larger size
set electrical_macro_load 25.5    ;# fF, SRAM outputs over this get a buffer at the pin (the kit's limit is 27.56 fF; R15's flow passed one at 27.98)
set electrical_macro_slack 0.5    ;# ns, setup slack an SRAM output keeps to take that buffer
set branch_reach 150.0            ;# um, a register clock pin farther than this from a branch net's driver moves to a leaf buffer

# ECO
# The ECO sign-off round (flow/eco_polish.tcl): repeaters on the routed
# wires of the violating nets that the overflow stage's cells drive.
set eco_repeater_length 300.0     ;# um, longest routed wire such a driver or repeater keeps (E6: the wrap flags' nets of 337 to 541 um kept their slew at 600)
set eco_repeater_macro_length 100.0   ;# um, the same for an SRAM output pin
set eco_repeater_keepout 30.0     ;# um, margin round each macro where no repeater goes (R12: one in the 54 um channel between band macros, 607 fF)
set eco_repeater_master sky130_fd_sc_hd__buf_8
