name,figure,value
fsr,bench_data_blocks_per_cycle,1.7271
fsr,bench_latency_cycles,11
fsr,cell_area_um2,8011.81
fsr,core_area_um2,25560.1
fsr,core_aspect,2.00287
fsr,die_area_um2,27044.3
fsr,excepted_endpoints,5564
fsr,exceptions,27
fsr,hold_slack_ns,0.003911
fsr,logic_power_mw,14.0851
fsr,max_delays_ns,16
fsr,multicycles,10
fsr,period_ns,1
fsr,power_mw,51.846
fsr,setup_slack_ns,0.004177
fsr,synth_cells,40958
fsr,timed_endpoints,45944
fsr,wire_length_um,363248
