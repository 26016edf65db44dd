name,figure,value
bre,bench_burst_cycles,4537
bre,bench_iteration_cycles,568
bre,cell_area_um2,741340
bre,core_area_um2,6.9852e+06
bre,die_area_um2,7.0989e+06
bre,excepted_endpoints,2716
bre,exceptions,10
bre,hold_slack_ns,0.100846
bre,max_delays_ns,13.333
bre,period_ns,13.333
bre,power_mw,125.603
bre,setup_slack_ns,-0.024402
bre,synth_cells,76035
bre,timed_endpoints,32521
bre,wire_length_um,4.86886e+06
