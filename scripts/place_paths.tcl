source flow/platform.tcl
set_thread_count 4

# The watched setup paths of release 1.2 on the placed database at SS, with ideal
# clocks, scan flops, gates, OCV and uncertainty from the SDC.
read_db build/pd/place.odb
read_libraries SS
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
estimate_parasitics -placement

proc worst {label args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    error "no path for $label"
  }
  set path [lindex $paths 0]
  puts [format "%-30s %7.1f ps  %s -> %s" $label [sta::time_sta_ui [$path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# PATHS
worst "into qctl used" -to [get_pins u_qctl/used*/D]
worst "into qctl head" -to [get_pins u_qctl/head*/D]
worst "into qctl ccnt" -to [get_pins u_qctl/ccnt*/D]
worst "from flush_flow" -from [get_cells u_qctl/flush_flow*]
worst "from flush_pick" -from [get_cells u_qctl/flush_pick*]
worst "through page_act" -through [get_nets page_act] -to [get_pins {u_qctl/used*/D u_qctl/head*/D u_qctl/ccnt*/D}]
worst "into port_last" -to [get_pins u_qctl/port_last*/D]
worst "into refill gate enables" -to [get_pins u_refill/*/ENA]
worst "into refill acc" -to [get_pins u_refill/acc*/D]
worst "into qctl fill_snap" -to [get_pins u_qctl/fill_snap*/D]
worst "into qctl adm_ok" -to [get_pins u_qctl/adm_ok*/D]
worst "into qctl counter gates" -to [get_pins u_qctl/*/ENA]
