source flow/platform.tcl
source flow/eco_common.tcl
set_thread_count 8

# HOLD PASS AFTER THE LAST CLOCK PASS
# The clock pass of flow/eco_skew.sh moves whole register groups to other taps of the
# tree, so their registers capture and launch a few picoseconds earlier or later. This
# pass repairs hold at FF on the extracted wires of its result, as flow/eco_hold.tcl
# does, with the same margin.
set build_dir [expr {[info exists ::env(PD_DIR)] ? $::env(PD_DIR) : "build/pd"}]
read_db $build_dir/eco_skew_clock.odb
read_libraries FF
source $platform/setRC.tcl
set_dont_use [concat $dont_use_cells $flop_dont_use_cells]
set_routing_layers -signal [join $signal_layers -] -clock M4-M7
file mkdir $build_dir/reports
read_spef $build_dir/eco_skew_clock.spef

set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
slack_table $build_dir/reports/eco_skew_before.txt
hold_clock_groups $build_dir/reports/eco_skew_groups.txt 10

# REPAIR
take_snapshot
file delete $build_dir/reports/eco_skew_cells.txt
global_route -start_incremental
set masters [cell_masters]
repair_timing -hold -hold_margin 10
count_changes $build_dir/reports/eco_skew_cells.txt "repair_timing -hold at FF after the last clock pass" $masters
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/eco_skew_checks.rpt
slack_table $build_dir/reports/eco_skew_repaired.txt

# PLACEMENT AND GUIDES
place_changes
set nets [clear_changed_nets $build_dir/reports/eco_skew_cells.txt]
global_route -end_incremental -allow_congestion \
  -congestion_report_file $build_dir/reports/eco_skew_congestion.rpt
write_db $build_dir/eco_skew_placed.odb

set handle [open $build_dir/eco_skew_nets.txt w]
puts $handle $nets
close $handle
