name,figure,value
fsr,bench_data_blocks_per_cycle,1.7271
fsr,bench_latency_cycles,11
fsr,cell_area_um2,8790.24
fsr,core_area_um2,27970.9
fsr,core_aspect,2
fsr,die_area_um2,29522.2
fsr,excepted_endpoints,5566
fsr,exceptions,27
fsr,hold_slack_ns,0.007881
fsr,max_delays_ns,16
fsr,multicycles,10
fsr,period_ns,1
fsr,power_mw,67.8395
fsr,setup_slack_ns,0.007473
fsr,synth_cells,66025
fsr,timed_endpoints,44308
fsr,wire_length_um,402903
