source flow/platform.tcl
set_thread_count 8

# TIMING ECO ON THE ROUTED DATABASE
# The tree and hold stages repair on estimated wires, and the routed wires differ by
# some picoseconds. This stage reads the routed database with its extracted wires,
# repairs setup at the slow corner and hold at the fast one, places only the new and
# resized cells, and leaves the nets whose pins changed or moved to flow/eco_route.tcl.
set build_dir [expr {[info exists ::env(PD_DIR)] ? $::env(PD_DIR) : "build/pd"}]
read_db $build_dir/route.odb

# Both corners in one session, because setup and hold repair must each see the other's
# corner. A divided clock then takes the slow latency up to its gate at the fast corner
# too, so hold on clk_div2 and clk_div4 paths is judged pessimistically here; those paths
# have hundreds of picoseconds of setup slack to give.
read_libraries {SS FF}
source $platform/setRC.tcl
set_dont_use [concat $dont_use_cells $flop_dont_use_cells]
set_routing_layers -signal [join $signal_layers -] -clock M4-M7
file mkdir $build_dir/reports

# PARASITICS
# flow/eco_spef.tcl extracted the routed wires in a session of its own.
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/route.spef
}

# The SDC follows the parasitics, since the port budgets take their reference register
# from the clock arrivals as it is read. The scan enable stays free, as in the earlier
# stages, so that shift paths are repaired for hold too.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]

proc slack_table {file} {
  set handle [open $file w]
  foreach {corner side} {SS max SS min FF max FF min} {
    foreach clock {clk_core clk_div2 clk_div4 hclk} {
      set worst 0.0
      set total 0.0
      set count 0
      foreach path [find_timing_paths -corner $corner -path_delay $side -path_group $clock \
                      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
        set worst [expr {min($worst, [$path slack])}]
        set total [expr {$total + [$path slack]}]
        incr count
      }
      puts $handle [format "%-3s %-9s %-5s WNS %8.1f ps  TNS %10.1f ps  %5d endpoints" $corner $clock \
        [dict get {max setup min hold} $side] [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $count]
    }
  }
  close $handle
  puts [exec cat $file]
}

slack_table $build_dir/reports/eco_before.txt

# STATE BEFORE THE REPAIR
# Each cell's master and place, and each net's pins, to find what the repair touched.
set block [ord::get_db_block]

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc signal_net {net} {
  return [expr {[lsearch -exact {POWER GROUND} [$net getSigType]] < 0}]
}

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before {}
foreach net [$block getNets] {
  if {[signal_net $net]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# REPAIR
global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 5

# Slack as the repair left it: extracted wires, and estimates on the nets it touched.
slack_table $build_dir/reports/eco_repaired.txt

# PLACEMENT OF NEW AND RESIZED CELLS
# Cells that the repair left alone are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# NETS TO ROUTE AGAIN
# A net is routed again when its pins changed or one of its cells is new, resized or moved.
set changed_cells {}
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
    lappend changed_cells $inst
    continue
  }
  lassign [dict get $cells_before $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
    lappend changed_cells $inst
  } elseif {$location ne [$inst getLocation]} {
    incr moved
    lappend changed_cells $inst
  }
}
set removed [expr {[dict size $cells_before] - ([llength [$block getInsts]] - $added)}]

set reroute {}
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [signal_net $net]} {
      dict set reroute [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {![signal_net $net]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set reroute $name 1
  }
}
set destroyed 0
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
set handle [open $build_dir/reports/eco_changes.txt w]
puts $handle "cells added $added, resized $resized, moved $moved, removed $removed"
puts $handle "nets routed again [dict size $reroute] (wires destroyed on $destroyed)"
close $handle
puts [exec cat $build_dir/reports/eco_changes.txt]

# The new cells' nets can leave a little overflow in the crowded qctl area, which the
# detailed router clears; sign-off's routing check judges the result.
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/eco_congestion.rpt

# The detailed route follows in flow/eco_route.tcl, which may need more than one session.
write_db $build_dir/eco_placed.odb
