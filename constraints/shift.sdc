# CLOCKS
# Scan shift runs both clocks at 25 MHz from the tester.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# MODE
# Shift mode holds the scan enable and the reset bypass on.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
