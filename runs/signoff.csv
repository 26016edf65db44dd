name,figure,value
bre,bench_burst_cycles,4537
bre,bench_iteration_cycles,568
bre,cell_area_um2,740994
bre,core_area_um2,6.9852e+06
bre,die_area_um2,7.0989e+06
bre,excepted_endpoints,2716
bre,exceptions,10
bre,hold_slack_ns,0.081576
bre,max_delays_ns,13.333
bre,period_ns,13.333
bre,power_mw,125.599
bre,setup_slack_ns,-0.083146
bre,synth_cells,76035
bre,timed_endpoints,32521
bre,wire_length_um,4.86823e+06
