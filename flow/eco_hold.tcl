source flow/platform.tcl
source flow/eco_common.tcl
set_thread_count 8

# HOLD ECO AT THE FAST CORNER
# The database after the setup ECO, its own extracted wires and the fast corner alone,
# which is the view that sign-off takes of hold.
set build_dir [expr {[info exists ::env(PD_DIR)] ? $::env(PD_DIR) : "build/pd"}]
read_db $build_dir/eco_setup.odb
read_libraries FF
source $platform/setRC.tcl
set_dont_use [concat $dont_use_cells $flop_dont_use_cells]
set_routing_layers -signal [join $signal_layers -] -clock M4-M7
file mkdir $build_dir/reports
read_spef $build_dir/eco_setup.spef

set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
slack_table $build_dir/reports/eco_hold_before.txt
hold_clock_groups $build_dir/reports/eco_hold_groups.txt 10

# REPAIR
# Slew is repaired again at this corner, where wire-bound slews read a few picoseconds
# higher than at SS. The hold margin stands for the wire estimates that the earlier hold
# repairs worked on, and for the nets that this ECO routes again.
take_snapshot
file delete $build_dir/reports/eco_hold_cells.txt
global_route -start_incremental
set masters [cell_masters]
repair_design -slew_margin 15 -cap_margin 10
count_changes $build_dir/reports/eco_hold_cells.txt "repair_design at FF" $masters
set masters [cell_masters]
repair_timing -hold -hold_margin 10
count_changes $build_dir/reports/eco_hold_cells.txt "repair_timing -hold at FF" $masters
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/eco_hold_checks.rpt
slack_table $build_dir/reports/eco_hold_repaired.txt

# PLACEMENT AND GUIDES
place_changes
set nets [clear_changed_nets $build_dir/reports/eco_hold_cells.txt]
global_route -end_incremental -allow_congestion \
  -congestion_report_file $build_dir/reports/eco_hold_congestion.rpt
write_db $build_dir/eco_hold_placed.odb

set handle [open $build_dir/eco_hold_nets.txt w]
puts $handle $nets
close $handle
