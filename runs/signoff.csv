name,figure,value
vdu-base,bench_cycles_per_detection,32
vdu-base,bench_latency_cycles,73
vdu-base,cell_area_um2,2.21829e+06
vdu-base,core_area_um2,4.1147e+06
vdu-base,die_area_um2,4.20752e+06
vdu-base,excepted_endpoints,2298
vdu-base,exceptions,10
vdu-base,hold_slack_ns,0.013399
vdu-base,max_delays_ns,26.666
vdu-base,period_ns,6.666
vdu-base,power_mw,172.373
vdu-base,setup_slack_ns,0.040265
vdu-base,synth_cells,102061
vdu-base,timed_endpoints,68925
vdu-base,wire_length_um,8.6186e+06
vdu-eco,bench_cycles_per_detection,32
vdu-eco,bench_latency_cycles,73
vdu-eco,cell_area_um2,2.22138e+06
vdu-eco,core_area_um2,4.1147e+06
vdu-eco,die_area_um2,4.20752e+06
vdu-eco,eco_cells,100
vdu-eco,excepted_endpoints,2370
vdu-eco,exceptions,10
vdu-eco,hold_slack_ns,0.013399
vdu-eco,max_delays_ns,26.666
vdu-eco,period_ns,6.666
vdu-eco,power_mw,172.404
vdu-eco,setup_slack_ns,0.040266
vdu-eco,synth_cells,103250
vdu-eco,timed_endpoints,69085
vdu-eco,wire_length_um,8.66651e+06
