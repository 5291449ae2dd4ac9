name,figure,value
vdu-base,bench_cycles_per_detection,32
vdu-base,bench_latency_cycles,73
vdu-base,cell_area_um2,2.08746e+06
vdu-base,core_area_um2,4.1147e+06
vdu-base,die_area_um2,4.20752e+06
vdu-base,excepted_endpoints,2298
vdu-base,exceptions,10
vdu-base,hold_slack_ns,0.056931
vdu-base,max_delays_ns,26.666
vdu-base,period_ns,6.666
vdu-base,power_mw,151.582
vdu-base,setup_slack_ns,0.451047
vdu-base,synth_cells,102061
vdu-base,timed_endpoints,68925
vdu-base,wire_length_um,7.51888e+06
vdu-eco,bench_cycles_per_detection,32
vdu-eco,bench_latency_cycles,73
vdu-eco,cell_area_um2,2.08746e+06
vdu-eco,core_area_um2,4.1147e+06
vdu-eco,die_area_um2,4.20752e+06
vdu-eco,eco_cells,0
vdu-eco,excepted_endpoints,2370
vdu-eco,exceptions,10
vdu-eco,hold_slack_ns,0.056508
vdu-eco,max_delays_ns,26.666
vdu-eco,period_ns,6.666
vdu-eco,power_mw,151.604
vdu-eco,setup_slack_ns,0.448533
vdu-eco,synth_cells,103250
vdu-eco,timed_endpoints,69085
vdu-eco,wire_length_um,7.57078e+06
vdu175-base,bench_cycles_per_detection,32
vdu175-base,bench_latency_cycles,73
vdu175-base,cell_area_um2,2.17034e+06
vdu175-base,core_area_um2,4.1147e+06
vdu175-base,die_area_um2,4.20752e+06
vdu175-base,excepted_endpoints,2300
vdu175-base,exceptions,10
vdu175-base,hold_slack_ns,0.062681
vdu175-base,max_delays_ns,25.714
vdu175-base,period_ns,5.714
vdu175-base,power_mw,184.821
vdu175-base,setup_slack_ns,0.092786
vdu175-base,synth_cells,107015
vdu175-base,timed_endpoints,71446
vdu175-base,wire_length_um,7.3418e+06
vdu175-eco,bench_cycles_per_detection,32
vdu175-eco,bench_latency_cycles,73
vdu175-eco,cell_area_um2,2.17034e+06
vdu175-eco,core_area_um2,4.1147e+06
vdu175-eco,die_area_um2,4.20752e+06
vdu175-eco,eco_cells,0
vdu175-eco,excepted_endpoints,2372
vdu175-eco,exceptions,10
vdu175-eco,hold_slack_ns,0.061988
vdu175-eco,max_delays_ns,25.714
vdu175-eco,period_ns,5.714
vdu175-eco,power_mw,184.847
vdu175-eco,setup_slack_ns,0.092786
vdu175-eco,synth_cells,107186
vdu175-eco,timed_endpoints,71606
vdu175-eco,wire_length_um,7.40032e+06
vduc-base,bench_cycles_per_detection,32
vduc-base,bench_latency_cycles,73
vduc-base,cell_area_um2,1.6114e+06
vduc-base,core_area_um2,3.41149e+06
vduc-base,die_area_um2,3.49607e+06
vduc-base,excepted_endpoints,2310
vduc-base,exceptions,10
vduc-base,hold_slack_ns,0.065411
vduc-base,max_delays_ns,26.666
vduc-base,period_ns,6.666
vduc-base,power_mw,150.839
vduc-base,setup_slack_ns,0.119378
vduc-base,synth_cells,91501
vduc-base,timed_endpoints,46826
vduc-base,wire_length_um,5.82136e+06
vduc-eco,bench_cycles_per_detection,32
vduc-eco,bench_latency_cycles,73
vduc-eco,cell_area_um2,1.6114e+06
vduc-eco,core_area_um2,3.41149e+06
vduc-eco,die_area_um2,3.49607e+06
vduc-eco,eco_cells,0
vduc-eco,excepted_endpoints,2382
vduc-eco,exceptions,10
vduc-eco,hold_slack_ns,0.064735
vduc-eco,max_delays_ns,26.666
vduc-eco,period_ns,6.666
vduc-eco,power_mw,150.898
vduc-eco,setup_slack_ns,0.119377
vduc-eco,synth_cells,92230
vduc-eco,timed_endpoints,46986
vduc-eco,wire_length_um,5.87192e+06
