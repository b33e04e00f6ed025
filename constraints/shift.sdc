# Times in ps, loads in fF.

# CLOCKS
# The tester runs both clocks at 10 ns. The divider gates are held open by scan_en,
# so clk_core reaches the clk_div2 and clk_div4 registers unchanged and no divided
# clock exists in this mode.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 300 [get_clocks {clk_core hclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk_core hclk}]

# MODE
# Scan shift with the reset synchronizers bypassed, so the reset pins reach the
# registers directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
# Every port gets 30% of the 10 ns period against the clock of its registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set host_outside [at_mean_arrival hclk]

set core_inputs [get_ports {rst_core_n in_valid in_start in_data[*] in_parity[*] eg_req_valid eg_req_pos[*]
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {in_ready eg_valid eg_first eg_data[*]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

set host_inputs [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready
  scan_in[7]}]
set host_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq scan_out[7]}]
set_input_delay {*}$host_outside -max 3000 $host_inputs
set_input_delay {*}$host_outside -min 0 $host_inputs
set_output_delay {*}$host_outside -max 3000 $host_outputs
set_output_delay {*}$host_outside -min 0 $host_outputs

# CROSSINGS BETWEEN HCLK AND CLK_CORE
# The functional crossings stay in place in this mode. Every path between the two
# clocks is bounded to one clk_core period and has no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]

# RESET SYNCHRONIZERS
# In shift every scan flop takes its scan input, and test_mode bypasses both reset
# synchronizers, so the reset pins' short paths into the synchronizers' first stages
# are never captured. scripts/scan_shift.py shows the chains shifting through them.
set_false_path -hold -from [get_ports {rst_core_n hresetn}] \
  -to [get_cells {u_clkgen/u_reset_sync/first_stage* u_ahb/u_hreset_sync/first_stage*}]
