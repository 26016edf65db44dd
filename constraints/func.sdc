# CLOCKS
create_clock -name clk -period 13.333 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# MODE
# Functional mode holds the scan shift and the reset bypass off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
