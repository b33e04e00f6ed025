source flow/platform.tcl
set_thread_count 8

set build_dir [expr {[info exists ::env(PD_DIR)] ? $::env(PD_DIR) : "build/pd"}]
read_db $build_dir/cts.odb

# One corner a session, as in the tree stage. Fast-corner hold was repaired there
# with a margin for the routed wires.
read_libraries SS
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use [concat $dont_use_cells $flop_dont_use_cells]
file mkdir $build_dir/reports

# LAYERS
# Signals on M2 to M7 (M1 carries only cell pins) and the clock tree on M4 to M7,
# where the tree stage estimated it.
set_routing_layers -signal [join $signal_layers -] -clock M4-M7
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# GATED NETS AS SIGNALS
# The nets below the register gates are short clusters, and held to M4 to M7 like the
# tree they crowded those layers over the macros: the first detailed routing pass of
# the gated design took four times the CPU of release 1.0, with most new faults on M4
# to M7. They are routed on the signal layers instead.
# The tree builder also gave 260 of them its non-default rule (double width and
# spacing up to M7), which it means for the long nets of the tree; release 1.0 had it
# on 20 nets. On these short nets it only costs tracks: with it taken off, the first
# detailed routing pass took 14 minutes against more than 28 (run g1, record).
set gated_nets 0
set gated_rules 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match u_clkgen/* [$inst getName]]} {
    continue
  }
  set nets [list [[$inst findITerm GCLK] getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    $net setSigType SIGNAL
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr gated_rules
    }
    incr gated_nets
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![$iterm isOutputSignal] && [string match BUF* $master]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
}
puts "nets below register gates routed as signals: $gated_nets, non-default rule taken off $gated_rules"

proc clock_slack {clock side} {
  set worst 0.0
  set total 0.0
  foreach path [find_timing_paths -path_delay $side -path_group $clock \
                  -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    set slack [$path slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
  }
  return [format "%-9s %-5s WNS %8.1f ps  TNS %10.1f ps" $clock \
    [dict get {max setup min hold} $side] [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
}

proc slack_table {file} {
  set handle [open $file w]
  foreach side {max min} {
    foreach clock {clk_core clk_div2 clk_div4 hclk} {
      puts $handle [clock_slack $clock $side]
    }
  }
  close $handle
  puts [exec cat $file]
}

# Global routing must end without overflow before detailed routing starts. A
# congested result stops the stage here, with the congestion report beside it.
proc route_globally {args} {
  global build_dir
  if {[catch {global_route {*}$args -congestion_report_file $build_dir/reports/congestion.rpt} message]} {
    write_db $build_dir/route_congested.odb
    error "global routing ended with overflow, see $build_dir/reports/congestion.rpt: $message"
  }
}

# GLOBAL ROUTE
pin_access
route_globally -congestion_iterations 50 -verbose

# REPAIR ON GLOBAL ROUTES
# The SDC is read again against the built tree once the wires are known, because
# the port budgets take their reference register from the arrivals at that moment.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
slack_table $build_dir/reports/groute_before_repair_SS.txt

repair_design
global_route -start_incremental
detailed_placement
route_globally -end_incremental

# Run f1 lost 14 ps of setup between these estimates and the extracted wires, so setup
# is repaired here with a margin of 15 ps.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 15 -repair_tns 100
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
route_globally -end_incremental
check_placement -verbose
global_connect

estimate_parasitics -global_routing
slack_table $build_dir/reports/groute_SS.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/groute_checks.rpt
report_design_area
write_db $build_dir/route_global.odb

# ANTENNAS
# The kit's LEF has no antenna rules, so the check is expected to find nothing.
# Any violation would be repaired before detailed routing.
if {[check_antennas -report_file $build_dir/reports/antenna_global.rpt]} {
  repair_antennas -iterations 5
  check_placement -verbose
  global_connect
}

# DETAILED ROUTE
set drc_report $build_dir/reports/route_drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1
if {[check_antennas -report_file $build_dir/reports/antenna.rpt]} {
  repair_antennas -iterations 5
  detailed_route -output_drc $drc_report -verbose 1
}

set violations 0
if {[file exists $drc_report]} {
  set violations [regexp -all -line {^\s*violation type} [exec cat $drc_report]]
}
puts "detailed routing violations: $violations"
report_design_area

write_db $build_dir/route.odb
