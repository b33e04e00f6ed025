# Times in ps, loads in fF.

# CLOCK CLK_CORE
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# CLOCK CLK_DIV2
# The divider is a clock gate on the clk_core tree that passes every second rising edge,
# so its output stays high for half a clk_core period.
create_generated_clock -name clk_div2 -source [get_ports clk_core] -edges {1 2 5} \
  [get_pins u_clkgen/u_div2_gate/u_cell/GCLK]
set_clock_uncertainty -setup 60 [get_clocks clk_div2]
set_clock_uncertainty -hold 10 [get_clocks clk_div2]

# CLOCK CLK_DIV4
create_generated_clock -name clk_div4 -source [get_ports clk_core] -edges {1 2 9} \
  [get_pins u_clkgen/u_div4_gate/u_cell/GCLK]
set_clock_uncertainty -setup 120 [get_clocks clk_div4]
set_clock_uncertainty -hold 10 [get_clocks clk_div4]

# CLOCK HCLK
create_clock -name hclk -period 5000 [get_ports hclk]
set_clock_uncertainty -setup 150 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# MODE
# Functional mode holds scan shift and the reset bypass off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their own delays get 10%.
set_timing_derate -cell_delay -early 0.90 \
  [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34 */fakeram7_64x28}]
set_timing_derate -cell_delay -late 1.10 \
  [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34 */fakeram7_64x28}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set host_outside [at_mean_arrival hclk]

# Ingress from the demapper, west edge
set ingress_inputs [get_ports {in_valid in_start in_data[*] in_parity[*]}]
set_input_delay {*}$core_outside -max 650 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 650 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports in_ready]

# Egress to the shim, east edge
set egress_inputs [get_ports {eg_req_valid eg_req_pos[*]}]
set egress_outputs [get_ports {eg_valid eg_first eg_data[*]}]
set_input_delay {*}$core_outside -max 350 $egress_inputs
set_input_delay {*}$core_outside -min 0 $egress_inputs
set_output_delay {*}$core_outside -max 350 $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs

# AHB-Lite, north edge
set host_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set host_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]
set_input_delay {*}$host_outside -max 2250 $host_inputs
set_input_delay {*}$host_outside -min 0 $host_inputs
set_output_delay {*}$host_outside -max 2250 $host_outputs
set_output_delay {*}$host_outside -min 0 $host_outputs

# Scan ports, south edge, at 30% of their clock's period
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 300 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 300 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$host_outside -max 1500 [get_ports {scan_in[7]}]
set_input_delay {*}$host_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$host_outside -max 1500 [get_ports {scan_out[7]}]
set_output_delay {*}$host_outside -min 0 [get_ports {scan_out[7]}]

# ASYNCHRONOUS RESETS
# Each reset pin enters only its two-flop synchronizer in this mode, so it is bounded
# to one period of that synchronizer's clock and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# CROSSINGS BETWEEN HCLK AND CLK_CORE
# Request, acknowledge and the agent's run flag pass two-flop synchronizers. The command
# words change only while req is low, and the result words only between a request's rise
# and its acknowledge, a core reset included, so neither moves while the other side can
# act on its level. Every path between the two clocks is bounded to one clk_core period
# and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]

# CLK_CORE TO CLK_DIV2
# Write row into the macros. The buffer loads the row registers (write_word, write_par,
# write_sync and the side word's write_flow) only on wq_pop, which is qualified by
# div2_last, so the row changes only at clk_core edges that are also clk_div2 edges and
# every wd_in pin holds for the whole clk_div2 period. The core reset forces clk_div2
# edges at any phase, and the bank enables are held low by rst through it, so no forced
# edge takes the row.
set write_row [get_cells {u_buffer/write_word* u_buffer/write_par* u_buffer/write_sync* u_buffer/write_flow*}]
set_multicycle_path -setup 2 -start -from $write_row -to [get_clocks clk_div2]
set_multicycle_path -hold 1 -start -from $write_row -to [get_clocks clk_div2]

# CLK_DIV2 TO CLK_CORE
# Read capture. rd_row_data is loaded only on read_wait2, two clk_core edges after the
# clk_div2 edge that started the read, so the macro outputs have two clk_core periods.
# The banks are disabled in the core reset, so a forced clk_div2 edge never moves them.
set bank_macros [get_cells {u_buffer/u_bank0_*/u_ram u_buffer/u_bank1_*/u_ram}]
set_multicycle_path -setup 2 -end \
  -from $bank_macros -to [get_cells u_buffer/rd_row_data*]
set_multicycle_path -hold 1 -end \
  -from $bank_macros -to [get_cells u_buffer/rd_row_data*]

# CLK_CORE TO CLK_DIV4
# Fill snapshot. qctl loads fill_snap only when phase is 3, at the clk_core edges that
# are also clk_div4 edges, so it holds for the whole clk_div4 period of the scheduler.
# At the clk_div4 edges that the core reset forces, the result registers that take it
# load their reset values.
set_multicycle_path -setup 4 -start \
  -from [get_cells u_qctl/fill_snap*] -to [get_clocks clk_div4]
set_multicycle_path -hold 3 -start \
  -from [get_cells u_qctl/fill_snap*] -to [get_clocks clk_div4]

# Rate RAM writes from the config agent. The agent loads its rate port registers
# (rate_ce, rate_we, rate_page, rate_addr, rate_wdata) only on rate_start and rate_end,
# both qualified by div4_last, so they hold for the whole clk_div4 period ahead of
# the RAM edge. The rate RAM enables are held low by rst in the core reset, so its
# forced clk_div4 edges take nothing from the port.
set rate_port [get_cells {u_ahb/rate_ce* u_ahb/rate_we* u_ahb/rate_page* u_ahb/rate_addr* u_ahb/rate_wdata*}]
set_multicycle_path -setup 4 -start -from $rate_port -to [get_clocks clk_div4]
set_multicycle_path -hold 3 -start -from $rate_port -to [get_clocks clk_div4]

# CLK_DIV4 TO CLK_CORE
# Scheduler results. The refill writes inc_a and inc_b, and qctl writes en_a, en_b and
# its flush request, only when res_valid meets phase 3 (inc_write in the refill), in
# the last clk_core cycle of the clk_div4 period, so the results have four clk_core periods.
# The core reset clears phase, so the first load after it comes four periods after the
# last forced clk_div4 edge.
set result_loads [get_cells {u_refill/inc_a* u_refill/inc_b* u_qctl/en_a* u_qctl/en_b* u_qctl/flush_stage1* u_qctl/flush_flow*}]
set_multicycle_path -setup 4 -end -from [get_cells u_sched/res_*] -to $result_loads
set_multicycle_path -hold 3 -end -from [get_cells u_sched/res_*] -to $result_loads
