source flow/open.tcl
open_stage 1_synth

# SCAN FLOPS
# Every flop becomes its scan twin here, ahead of the floorplan, so that the
# core is sized with the larger cells. Chains are stitched after placement.
scan_replace

report_design_area
save_stage 2_scan
