source flow/platform.tcl
source flow/eco_common.tcl
set_thread_count 2

# SLACK OF ONE MODE AT ONE CORNER
# As sign-off times it: one corner loaded, extracted wires, the mode's own SDC.
read_db $::env(REPORT_DB)
read_libraries $::env(REPORT_CORNER)
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
read_sdc constraints/$::env(REPORT_MODE).sdc
slack_table $::env(REPORT_FILE)

# EGRESS REQUEST REGISTERS
# Hold at u_refill/req_pos, which the egress inputs reach with the specification's
# minimum input delay of 0.
set pins [get_pins u_refill/req_pos*/D]
if {[llength $pins] == 0} {
  error "no u_refill/req_pos register"
}
set worst {}
foreach path [find_timing_paths -path_delay min -to $pins -group_path_count 1 -endpoint_path_count 1] {
  if {$worst eq {} || [$path slack] < [$worst slack]} {
    set worst $path
  }
}
set handle [open $::env(REPORT_FILE) a]
puts $handle [format "u_refill/req_pos hold WNS %8.1f ps at %s" [sta::time_sta_ui [$worst slack]] \
  [get_full_name [$worst pin]]]
close $handle

# RELEASE 1.0'S WORST PATH
# From u_refill/s2_flow through the order-list read port to u_qctl/port_last, the worst
# setup path of release 1.0 at SS (+7.3 ps), whose capture clock came 30 ps before its
# launch. Its slack and the arrivals of its two clock pins, with the derates, are kept
# for each release to compare.
set from [get_pins -quiet u_refill/s2_flow*/CLK]
set to [get_pins -quiet u_qctl/port_last*/D]
if {[llength $from] == 0 || [llength $to] == 0} {
  error "no u_refill/s2_flow or u_qctl/port_last register"
}
set path [lindex [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1] 0]
if {$path eq ""} {
  error "no timed path from u_refill/s2_flow to u_qctl/port_last"
}
set launch [get_pins [get_full_name [get_cells -of_objects [get_property $path startpoint]]]/CLK]
set capture [get_pins [get_full_name [get_cells -of_objects [get_property $path endpoint]]]/CLK]
set handle [open $::env(REPORT_FILE) a]
puts $handle [format "s2_flow to port_last setup WNS %8.1f ps, launch clock %.1f ps at %s, capture clock %.1f ps at %s" \
  [sta::time_sta_ui [$path slack]] \
  [get_property $launch arrival_max_rise] [get_full_name $launch] \
  [get_property $capture arrival_min_rise] [get_full_name $capture]]
close $handle
