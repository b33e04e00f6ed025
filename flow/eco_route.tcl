source flow/platform.tcl
set_thread_count 8

set build_dir [expr {[info exists ::env(PD_DIR)] ? $::env(PD_DIR) : "build/pd"}]
read_db $build_dir/$::env(ECO_IN).odb
read_libraries SS
set_routing_layers -signal [join $signal_layers -] -clock M4-M7
set block [ord::get_db_block]

# NETS TO CLEAR
# A pin next to a new cell can lose its access point, which stops the router (DRT-1231)
# on a net that the repair did not touch. flow/eco_route.sh lists such pins here, and
# their nets are routed again from their guides.
set clear_file $build_dir/$::env(ECO_OUT)_clear.txt
set cleared 0
if {[file exists $clear_file]} {
  set handle [open $clear_file]
  foreach pin [split [read $handle] "\n"] {
    if {$pin eq ""} {
      continue
    }
    set slash [string last / $pin]
    set name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map [list "\\" ""] $name]]
    }
    if {$inst eq "NULL"} {
      error "no instance for pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  close $handle
}
puts "nets cleared for access: $cleared"

# DETAILED ROUTE
set drc_report $build_dir/reports/$::env(ECO_OUT)_drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1
if {[check_antennas -report_file $build_dir/reports/$::env(ECO_OUT)_antenna.rpt]} {
  repair_antennas -iterations 5
  detailed_route -output_drc $drc_report -verbose 1
}

set violations 0
if {[file exists $drc_report]} {
  set violations [regexp -all -line {^\s*violation type} [exec cat $drc_report]]
}
puts "detailed routing violations after the ECO: $violations"
report_design_area

write_db $build_dir/$::env(ECO_OUT).odb
