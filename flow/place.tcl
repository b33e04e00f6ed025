source flow/platform.tcl
set_thread_count 8

set build_dir [expr {[info exists ::env(PD_DIR)] ? $::env(PD_DIR) : "build/pd"}]
read_db $build_dir/pdn.odb
read_libraries SS
read_sdc constraints/func.sdc

# The scan enable is left free in the flow, so that its tree is repaired and the
# shift paths are timed. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use [concat $dont_use_cells $flop_dont_use_cells]
set_routing_layers -signal [join $signal_layers -]

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.60

source flow/scan_chains.tcl

# REPAIR
# Every port gets its own buffer. buffer_ports and repair_design skip a constant
# net, so test_mode is free until the electrical repair is done, like scan_en.
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
# No optimize_mirroring: the placer keeps the nets' boxes in a map keyed by object
# address and breaks ties between equal half-perimeters in that order, so two clean
# builds mirrored one cell differently (u_qctl/_43463_ in release 1.1).
check_placement -verbose

# Repair cells join the supply nets, and the flow stops on any cell off the grid.
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
estimate_parasitics -placement
set report $build_dir/reports/place_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

proc clock_slack {clock} {
  set worst [[lindex [find_timing_paths -path_delay max -path_group $clock -group_path_count 1] 0] slack]
  set total 0.0
  foreach path [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0.0] {
    set total [expr {$total + [$path slack]}]
  }
  return [format "%-9s WNS %8.1f ps  TNS %10.1f ps" $clock [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
}

set handle [open $build_dir/reports/place_slack.txt w]
foreach clock {clk_core clk_div2 clk_div4 hclk} {
  puts $handle [clock_slack $clock]
}

# Threshold voltage mix of the standard cells
set flavors {R 0 L 0 SL 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  dict incr flavors [lindex [split [$master getName] _] end]
  incr cells
}
dict for {flavor count} $flavors {
  puts $handle [format "%-3s %6d cells %5.1f%%" $flavor $count [expr {100.0 * $count / $cells}]]
}
close $handle
puts [exec cat $build_dir/reports/place_slack.txt]

write_db $build_dir/place.odb
