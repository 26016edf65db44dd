set eco_stage overflow
set eco_input eco/1_rounding
set eco_output eco/2_overflow
set eco_netlist $::env(FLOW_RUN)/eco/overflow/flat.json
set chain_record $::env(FLOW_RUN)/eco/logs/1_rounding.log
source flow/eco_stage.tcl
