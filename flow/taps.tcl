source flow/open.tcl
open_stage 5_pins

# TAPS
# Rows are cut around every macro with its halo. A row left shorter than the tap
# distance is removed, since the tap placer gives such rows no tap.
tapcell -tapcell_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $tap_distance

report_design_area
save_stage 6_taps
