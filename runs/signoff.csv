name,figure,value
vdu-base,bench_cycles_per_detection,32
vdu-base,bench_latency_cycles,73
vdu-base,cell_area_um2,2.18454e+06
vdu-base,core_area_um2,4.1147e+06
vdu-base,die_area_um2,4.20752e+06
vdu-base,excepted_endpoints,2298
vdu-base,exceptions,10
vdu-base,hold_slack_ns,0.038273
vdu-base,max_delays_ns,26.666
vdu-base,period_ns,6.666
vdu-base,power_mw,171.885
vdu-base,setup_slack_ns,0.040489
vdu-base,synth_cells,102061
vdu-base,timed_endpoints,68925
vdu-base,wire_length_um,7.96163e+06
