source flow/platform.tcl
source flow/eco_common.tcl
set_thread_count 8

# SETUP TRIM AFTER THE HOLD ECO
# The hold pass works at the fast corner alone, and its buffers load nets that also
# carry slow-corner setup paths. In run g2 it added 1,033 hold buffers, and one qctl
# counter path (u_qctl/flush_flow to u_qctl/used) went from met to -2.2 ps of setup at
# SS on the final wires. This pass repairs setup at SS once more, on the wires
# extracted after the hold pass, and touches only paths within 8 ps of failing. It is
# the setup pass of flow/eco_setup.tcl without the slew repair, which the hold pass
# has done. Hold at FF is judged again by the final timing report and sign-off.
#
# The repair only resizes and swaps threshold flavours. In its first form it also
# swapped the inputs of a qctl AND4, and the slack it estimated on the old wires was
# +10.1 ps, but the extracted wires after routing gave -1.8 ps at u_qctl/used[23]:
# the parasitics read from eco.spef no longer match a swapped pin (STA-1651), so the
# long branch of a 29-load net that now ends on the slower input was not seen. A
# resized cell keeps its nets and their pins, so its estimate stands on the real wires.
# The margin of 8 ps covers the new pin shapes of resized cells.
set build_dir [expr {[info exists ::env(PD_DIR)] ? $::env(PD_DIR) : "build/pd"}]
read_db $build_dir/eco.odb
read_libraries SS
source $platform/setRC.tcl
set_dont_use [concat $dont_use_cells $flop_dont_use_cells]
set_routing_layers -signal [join $signal_layers -] -clock M4-M7
file mkdir $build_dir/reports
read_spef $build_dir/eco.spef

# The SDC follows the parasitics, since the port budgets take their reference register
# from the clock arrivals as it is read. The scan enable stays free, as in the earlier
# stages.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
slack_table $build_dir/reports/eco_trim_before.txt

# REPAIR
take_snapshot
file delete $build_dir/reports/eco_trim_cells.txt
global_route -start_incremental
set masters [cell_masters]
repair_timing -setup -setup_margin 8 -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal
count_changes $build_dir/reports/eco_trim_cells.txt "repair_timing -setup at SS after the hold pass" $masters
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/eco_trim_checks.rpt
slack_table $build_dir/reports/eco_trim_repaired.txt

# PLACEMENT AND GUIDES
place_changes
set nets [clear_changed_nets $build_dir/reports/eco_trim_cells.txt]
global_route -end_incremental -allow_congestion \
  -congestion_report_file $build_dir/reports/eco_trim_congestion.rpt
write_db $build_dir/eco_trim_placed.odb

# flow/eco.sh routes the nets again, or copies the database when nothing changed.
set handle [open $build_dir/eco_trim_nets.txt w]
puts $handle $nets
close $handle
