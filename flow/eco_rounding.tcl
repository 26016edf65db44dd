set eco_stage rounding
set eco_input final
set eco_output eco/1_rounding
set eco_netlist $::env(FLOW_RUN)/eco/rounding/flat.json
set chain_record $::env(FLOW_RUN)/logs/9_stitch.log
source flow/eco_stage.tcl
