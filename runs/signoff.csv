name,figure,value
fsr,bench_data_blocks_per_cycle,1.72
fsr,bench_latency_cycles,11
fsr,cell_area_um2,9029.18
fsr,core_area_um2,28316.8
fsr,core_aspect,2.00272
fsr,die_area_um2,29877.9
fsr,excepted_endpoints,6654
fsr,exceptions,27
fsr,hold_slack_ns,0.00805
fsr,logic_power_mw,18.0506
fsr,max_delays_ns,16
fsr,multicycles,10
fsr,period_ns,1
fsr,power_mw,55.8025
fsr,setup_slack_ns,0.004826
fsr,synth_cells,49887
fsr,timed_endpoints,55992
fsr,wire_length_um,495022
