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
