source flow/platform.tcl
source flow/eco_common.tcl
set_thread_count 8

# HOLD PASS AFTER THE CLOCK SLEW SPLIT
# Each copied gate or buffer of flow/eco_slew.tcl hangs on its driver's parent clock
# net, which then carries one more pin and a longer wire, so the other gates on that
# net clock their registers a few picoseconds later. On run g4's trial of the split,
# that took clk_core hold at FF from +2.6 ps to -7.1 ps at 65 endpoints (60 of them
# u_wgear/q_word, captured behind gates that share a parent net with a split one),
# while setup at SS went from +1.5 ps to +4.0 ps. This pass repairs hold at FF on the
# extracted wires of the split, as flow/eco_hold.tcl does, with the same margin.
set build_dir [expr {[info exists ::env(PD_DIR)] ? $::env(PD_DIR) : "build/pd"}]
read_db $build_dir/eco_slew.odb
read_libraries FF
source $platform/setRC.tcl
set_dont_use [concat $dont_use_cells $flop_dont_use_cells]
set_routing_layers -signal [join $signal_layers -] -clock M4-M7
file mkdir $build_dir/reports
read_spef $build_dir/eco_slew.spef

set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
slack_table $build_dir/reports/eco_slew_hold_before.txt
hold_clock_groups $build_dir/reports/eco_slew_hold_groups.txt 10

# REPAIR
take_snapshot
file delete $build_dir/reports/eco_slew_hold_cells.txt
global_route -start_incremental
set masters [cell_masters]
repair_timing -hold -hold_margin 10
count_changes $build_dir/reports/eco_slew_hold_cells.txt "repair_timing -hold at FF after the slew split" $masters
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/eco_slew_hold_checks.rpt
slack_table $build_dir/reports/eco_slew_hold_repaired.txt

# PLACEMENT AND GUIDES
place_changes
set nets [clear_changed_nets $build_dir/reports/eco_slew_hold_cells.txt]
global_route -end_incremental -allow_congestion \
  -congestion_report_file $build_dir/reports/eco_slew_hold_congestion.rpt
write_db $build_dir/eco_slew_hold_placed.odb

set handle [open $build_dir/eco_slew_hold_nets.txt w]
puts $handle $nets
close $handle
