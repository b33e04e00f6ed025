source flow/platform.tcl
source flow/eco_common.tcl
set_thread_count 8

# Hold at the fast corner, in a session of its own, on the database that the tree
# stage leaves.
set build_dir [expr {[info exists ::env(PD_DIR)] ? $::env(PD_DIR) : "build/pd"}]
read_db $build_dir/cts_slow.odb
read_libraries FF
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use [concat $dont_use_cells $flop_dont_use_cells]
set_routing_layers -signal [join $signal_layers -] -clock M4-M7

# The SDC is read twice. The port budgets take their reference register from the
# clock arrivals as the SDC is read, so the wires are estimated in between.
read_sdc constraints/func.sdc
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

proc hold_table {file} {
  set handle [open $file w]
  foreach clock {clk_core clk_div2 clk_div4 hclk} {
    set worst 0.0
    set total 0.0
    foreach path [find_timing_paths -path_delay min -path_group $clock \
                    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
      set worst [expr {min($worst, [$path slack])}]
      set total [expr {$total + [$path slack]}]
    }
    puts $handle [format "%-9s hold  WNS %8.1f ps  TNS %10.1f ps" $clock \
      [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
  }
  close $handle
  puts [exec cat $file]
}

file mkdir $build_dir/reports
hold_table $build_dir/reports/cts_hold_before_FF.txt
hold_clock_groups $build_dir/reports/cts_hold_groups.txt 10

# REPAIR
# A margin of 25 ps asked for about 7,600 buffers, mostly on scan shift paths,
# against about 800 at 10 ps.
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
hold_table $build_dir/reports/cts_hold_FF.txt

write_db $build_dir/cts.odb
