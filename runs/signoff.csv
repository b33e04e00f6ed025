name,figure,value
fsr,bench_data_blocks_per_cycle,1.72
fsr,bench_latency_cycles,11
fsr,cell_area_um2,9012.93
fsr,core_area_um2,28316.8
fsr,core_aspect,2.00272
fsr,die_area_um2,29877.9
fsr,excepted_endpoints,6650
fsr,exceptions,27
fsr,hold_slack_ns,0.00752
fsr,logic_power_mw,17.9539
fsr,max_delays_ns,16
fsr,multicycles,10
fsr,period_ns,1
fsr,power_mw,55.7121
fsr,setup_slack_ns,0.009234
fsr,synth_cells,49766
fsr,timed_endpoints,55986
fsr,wire_length_um,490620
