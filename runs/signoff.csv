name,figure,value
bre,bench_burst_cycles,4537
bre,bench_iteration_cycles,568
bre,cell_area_um2,744625
bre,core_area_um2,6.9852e+06
bre,die_area_um2,7.0989e+06
bre,excepted_endpoints,2794
bre,exceptions,10
bre,hold_slack_ns,0.1006
bre,max_delays_ns,13.333
bre,period_ns,13.333
bre,power_mw,129.425
bre,setup_slack_ns,0.132251
bre,synth_cells,76035
bre,timed_endpoints,33028
bre,wire_length_um,4.80917e+06
bre-eco,bench_burst_cycles,4537
bre-eco,bench_iteration_cycles,568
bre-eco,bench_overflow_flagged,1
bre-eco,bench_rounding_changed,1
bre-eco,cell_area_um2,746099
bre-eco,core_area_um2,6.9852e+06
bre-eco,die_area_um2,7.0989e+06
bre-eco,eco_instances,154
bre-eco,excepted_endpoints,2804
bre-eco,exceptions,10
bre-eco,hold_slack_ns,0.096398
bre-eco,max_delays_ns,13.333
bre-eco,period_ns,13.333
bre-eco,power_mw,129.434
bre-eco,setup_slack_ns,0.058554
bre-eco,synth_cells,75245
bre-eco,timed_endpoints,33058
bre-eco,wire_length_um,4.8438e+06
