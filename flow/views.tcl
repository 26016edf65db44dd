source flow/settings.tcl

set views_dir $::env(VIEW_DIR)
set revision $::env(REVISION)
set corner $::env(CORNER)

# ONE CORNER
# Each session loads a single corner. With several loaded, write_timing_model
# gives the fast view the slow corner's clock-to-output.
define_corners $corner
read_liberty -corner $corner $cell_libs/sky130_fd_sc_hd__$corner.lib
foreach lib $sram_libs { read_liberty -corner $corner $lib }

read_db $::env(VIEW_DB)
