source flow/platform.tcl
source flow/eco_common.tcl
set_thread_count 8

# SETUP ECO ON THE ROUTED DATABASE
# It follows the clock taps of flow/eco_clock.tcl. The tree and route stages repair on
# estimated wires. Setup is repaired here at the
# slow corner alone, on the wires extracted from the routed database, and hold follows
# at the fast corner in flow/eco_hold.tcl. Each corner has a session of its own,
# because with both loaded a divided clock takes the slow latency up to its gate at
# the fast corner too, and hold repair then answers misses that sign-off never sees.
set build_dir [expr {[info exists ::env(PD_DIR)] ? $::env(PD_DIR) : "build/pd"}]
read_db $build_dir/eco_clock.odb
read_libraries SS
source $platform/setRC.tcl
set_dont_use [concat $dont_use_cells $flop_dont_use_cells]
set_routing_layers -signal [join $signal_layers -] -clock M4-M7
file mkdir $build_dir/reports
read_spef $build_dir/eco_clock.spef

# The SDC follows the parasitics, since the port budgets take their reference register
# from the clock arrivals as it is read. The scan enable stays free, as in the earlier
# stages.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
slack_table $build_dir/reports/eco_setup_before.txt

# REPAIR
# Slew and capacitance first, since the routed wires of a few wide nets are slower
# than their estimates: one 80-load net in wgear reached 350 ps of slew at its loads
# against the 320 ps limit. The margin covers the fast corner, where that slew is
# higher still.
take_snapshot
file delete $build_dir/reports/eco_setup_cells.txt
global_route -start_incremental
set masters [cell_masters]
repair_design -slew_margin 15 -cap_margin 10
count_changes $build_dir/reports/eco_setup_cells.txt "repair_design at SS" $masters
set masters [cell_masters]
repair_timing -setup -setup_margin 5 -repair_tns 100
count_changes $build_dir/reports/eco_setup_cells.txt "repair_timing -setup at SS" $masters
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/eco_setup_checks.rpt
slack_table $build_dir/reports/eco_setup_repaired.txt

# PLACEMENT AND GUIDES
place_changes
set nets [clear_changed_nets $build_dir/reports/eco_setup_cells.txt]
global_route -end_incremental -allow_congestion \
  -congestion_report_file $build_dir/reports/eco_setup_congestion.rpt
write_db $build_dir/eco_setup_placed.odb

# flow/eco.sh routes the nets again, or copies the database when nothing changed.
set handle [open $build_dir/eco_setup_nets.txt w]
puts $handle $nets
close $handle
