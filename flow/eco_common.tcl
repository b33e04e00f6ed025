# SLACK BY CLOCK
# Worst slack of each clock's group and the total over its failing endpoints, one
# line a side, for the corner that the session has loaded.
proc slack_table {file} {
  set handle [open $file w]
  foreach side {max min} {
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
      set paths [find_timing_paths -path_delay $side -path_group $clock \
                   -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
      set worst [expr {[llength $paths] ? 0.0 : [sta::time_ui_sta 1e6]}]
      set total 0.0
      foreach path $paths {
        set worst [expr {min($worst, [$path slack])}]
        set total [expr {$total + [$path slack]}]
      }
      if {[llength $paths] == 0} {
        set path [find_timing_paths -path_delay $side -path_group $clock -group_path_count 1]
        if {[llength $path]} {
          set worst [[lindex $path 0] slack]
        }
      }
      puts $handle [format "%-9s %-5s WNS %8.1f ps  TNS %10.1f ps  %5d failing endpoints" $clock \
        [dict get {max setup min hold} $side] [sta::time_sta_ui $worst] [sta::time_sta_ui $total] \
        [llength $paths]]
    }
  }
  close $handle
  puts [exec cat $file]
}

# STATE BEFORE A REPAIR
# Each cell's master and place, and each net's pins, to find what the repair touched.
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

proc take_snapshot {} {
  global cells_before nets_before
  set block [ord::get_db_block]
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
}

# CELLS A REPAIR ADDED, RESIZED AND REMOVED
# Against the masters taken before the repair, by master and by the name prefix that
# the repair gives each kind of new cell.
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc count_changes {file command before} {
  set added_masters {}
  set added_kinds {}
  set resized_masters {}
  set present {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict set present $name 1
    if {![dict exists $before $name]} {
      dict incr added_masters $master
      set kind [regsub {[_0-9]+$} [lindex [split $name /] end] {}]
      dict incr added_kinds $kind
    } elseif {[dict get $before $name] ne $master} {
      dict incr resized_masters "[dict get $before $name] -> $master"
    }
  }
  set removed 0
  dict for {name master} $before {
    if {![dict exists $present $name]} {
      incr removed
    }
  }
  set added [tcl::mathop::+ 0 {*}[dict values $added_masters]]
  set resized [tcl::mathop::+ 0 {*}[dict values $resized_masters]]
  set handle [open $file a]
  puts $handle "$command: cells added $added, resized $resized, removed $removed"
  foreach {kind count} [lsort -stride 2 -index 0 $added_kinds] {
    puts $handle [format "  added   %-40s %6d" "name $kind*" $count]
  }
  foreach {master count} [lsort -stride 2 -index 0 $added_masters] {
    puts $handle [format "  added   %-40s %6d" $master $count]
  }
  foreach {change count} [lsort -stride 2 -index 0 $resized_masters] {
    puts $handle [format "  resized %-40s %6d" $change $count]
  }
  close $handle
  puts [exec cat $file]
  return [expr {$added + $resized + $removed}]
}

# PLACEMENT OF NEW AND RESIZED CELLS
# Cells that the repair left alone are locked, so that only new and resized cells move.
proc place_changes {} {
  global cells_before
  set block [ord::get_db_block]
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
}

# NETS TO ROUTE AGAIN
# A net is routed again when its pins changed or one of its cells is new, resized or
# moved. Its wires are destroyed, and the incremental global route gives it new guides.
proc clear_changed_nets {file} {
  global cells_before nets_before
  set block [ord::get_db_block]
  set reroute {}
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set changed [expr {![dict exists $cells_before $name]}]
    if {!$changed} {
      lassign [dict get $cells_before $name] master location
      if {$master ne [[$inst getMaster] getName]} {
        set changed 1
      } elseif {$location ne [$inst getLocation]} {
        set changed 1
        incr moved
      }
    }
    if {$changed} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [signal_net $net]} {
          dict set reroute [$net getName] 1
        }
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
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  set handle [open $file a]
  puts $handle "cells moved by legalization $moved"
  puts $handle "nets routed again [dict size $reroute] (wires destroyed on $destroyed)"
  close $handle
  return [dict size $reroute]
}

# HOLD ENDPOINTS BY CLOCK BRANCH
# Each endpoint within the margin, with the register gate (or none) above its capture
# and its launch clock pin, and the net that taps the gate. Groups are counted, so the
# branches that make capture late can be read before the repair hides them.
proc clock_branch {pin} {
  if {$pin eq "" || $pin eq "NULL" || [$pin is_top_level_port]} {
    return "port"
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "ungated"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return "gate [$driver getName] tapped on [[[$driver findITerm CLK] getNet] getName]"
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return "ungated"
    }
    set net [[$driver findITerm A] getNet]
  }
  return "ungated"
}

# A path's startpoint is the launching register's output pin, so its clock pin is
# taken from the same cell.
proc clock_pin_of_start {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return [get_pins [$inst getName]/$name]
    }
  }
  return ""
}

proc hold_clock_groups {file margin} {
  set groups {}
  set endpoints 0
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $margin] {
    set capture [clock_branch [get_property $path_end endpoint_clock_pin]]
    set launch [clock_branch [clock_pin_of_start [get_property $path_end startpoint]]]
    set key [list $capture $launch]
    set slack [get_property $path_end slack]
    if {[dict exists $groups $key]} {
      lassign [dict get $groups $key] count worst
      dict set groups $key [list [expr {$count + 1}] [expr {min($worst, $slack)}]]
    } else {
      dict set groups $key [list 1 $slack]
    }
    incr endpoints
  }
  set handle [open $file w]
  puts $handle "hold endpoints within $margin ps: $endpoints in [dict size $groups] groups"
  set rows {}
  dict for {key value} $groups {
    lappend rows [concat $value $key]
  }
  foreach row [lsort -integer -decreasing -index 0 $rows] {
    lassign $row count worst capture launch
    puts $handle [format "%5d endpoints, worst %6.1f ps, capture %s, launch %s" $count $worst $capture $launch]
  }
  close $handle
}
