source flow/platform.tcl
set_thread_count 8

set build_dir [expr {[info exists ::env(PD_DIR)] ? $::env(PD_DIR) : "build/pd"}]
read_db $build_dir/cts_tree.odb
source flow/cts_common.tcl

set div2_gate [$block findInst u_clkgen/u_div2_gate/u_cell]
set div4_gate [$block findInst u_clkgen/u_div4_gate/u_cell]
set register_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ne $div2_gate && $inst ne $div4_gate} {
    lappend register_gates $inst
  }
}

# GATE TAPS
# The delay from each register gate's clock pin to its sinks is measured, and a gate
# whose sinks lie more than 10 ps from the mean arrival of its parent's ungated
# registers moves to the ungated net within 30 um (45 um for one over 30 ps away) whose
# arrival brings them to that mean. A wire to the tap is counted at 0.3 ps/um, and a
# net takes at most four moved gates a pass, so that no net is loaded far beyond what
# the builder sized. A move must promise 5 ps, and one that leaves the sinks further
# away once the wires are estimated again is taken back. There are three passes,
# because each move shifts the arrivals around it. The divider gates have no parent
# tree until they are tapped, so they start on the nearest register leaf and follow
# last, on the clk_core tree.
set_propagated_clock [all_clocks]
foreach gate [list $div2_gate $div4_gate] {
  set iterm [clock_pin_of $gate]
  lassign [pin_location $iterm] x y
  connect_pin [[[nearest_register_pin clk_core $x $y] getNet] getName] \
    [get_pins [$gate getName]/CLK]
}
estimate_parasitics -placement

proc sta_pins {iterms} {
  return [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
}

# Sinks of a gate: the register clock pins that its output reaches through buffers.
proc gate_sinks {gate} {
  return [sta_pins [register_pins_on [ungated_nets [[$gate findITerm GCLK] getNet]]]]
}

# The root net above a gate's clock pin, through clock buffers.
proc parent_root {gate} {
  set net [[$gate findITerm CLK] getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_clock_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Candidate taps of a root: each driven net of its ungated tree, with the driver's
# arrival and the pin locations on the net.
proc tap_candidates {root} {
  set candidates {}
  foreach net [ungated_nets $root] {
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set locations {}
    foreach iterm [$net getITerms] {
      lappend locations {*}[pin_location $iterm]
    }
    lappend candidates [list $net [get_property $driver_pin arrival_max_rise] $locations]
  }
  return $candidates
}

proc best_tap {x y wanted candidates radius} {
  global tap_count
  set best ""
  set best_cost 1e9
  foreach candidate $candidates {
    lassign $candidate net arrival locations
    if {[info exists tap_count($net)] && $tap_count($net) >= 4} {
      continue
    }
    set distance 1e9
    foreach {px py} $locations {
      set distance [expr {min($distance, abs($px - $x) + abs($py - $y))}]
    }
    if {$distance > $radius} {
      continue
    }
    set cost [expr {abs($arrival + 0.3 * $distance - $wanted)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  return [list $best $best_cost]
}

proc move_gate {gate net} {
  set gate_pin [get_pins [$gate getName]/CLK]
  set old_net [[[clock_pin_of $gate] getNet] getName]
  if {$old_net ne [$net getName]} {
    disconnect_pin $old_net $gate_pin
    connect_pin [$net getName] $gate_pin
  }
}

proc gate_offsets {} {
  global block register_gates root_mean
  set offsets {}
  foreach root_name {clk_core clk_div4 hclk} {
    set root [$block findNet $root_name]
    set root_mean($root_name) [mean_arrival [sta_pins [register_pins_on [ungated_nets $root]]]]
    foreach gate $register_gates {
      if {[[parent_root $gate] getName] eq $root_name} {
        lappend offsets $gate $root_name [expr {[mean_arrival [gate_sinks $gate]] - $root_mean($root_name)}]
      }
    }
  }
  if {[llength $offsets] != 3 * [llength $register_gates]} {
    error "[expr {[llength $offsets] / 3}] of [llength $register_gates] register gates found under clk_core, clk_div4 or hclk"
  }
  return $offsets
}

proc worst_offset {offsets} {
  set worst 0.0
  foreach {gate root offset} $offsets {
    set worst [expr {max($worst, abs($offset))}]
  }
  return $worst
}

foreach pass {1 2 3} {
  array unset tap_count
  set offsets [gate_offsets]
  foreach root_name {clk_core clk_div4 hclk} {
    set candidates($root_name) [tap_candidates [$block findNet $root_name]]
  }
  set moves {}
  foreach {gate root_name offset} $offsets {
    if {abs($offset) <= 10.0} {
      continue
    }
    set wanted [expr {[get_property [get_pins [$gate getName]/CLK] arrival_max_rise] - $offset}]
    lassign [pin_location [clock_pin_of $gate]] x y
    set radius [expr {abs($offset) > 30.0 ? 45.0 : 30.0}]
    lassign [best_tap $x $y $wanted $candidates($root_name) $radius] net cost
    if {$net ne "" && $cost < abs($offset) - 5.0} {
      lappend moves $gate [[clock_pin_of $gate] getNet] $offset
      move_gate $gate $net
      incr tap_count($net)
    }
  }
  estimate_parasitics -placement

  # A move that left its gate's sinks further from the mean is taken back.
  set kept 0
  set returned 0
  foreach {gate old_net old_offset} $moves {
    set root_name [[parent_root $gate] getName]
    set offset [expr {[mean_arrival [gate_sinks $gate]] - $root_mean($root_name)}]
    if {abs($offset) > abs($old_offset)} {
      move_gate $gate $old_net
      incr returned
    } else {
      incr kept
    }
  }
  estimate_parasitics -placement
  puts [format "gate taps pass %d: %d gates, worst sink offset %.1f ps before, %d moved, %d taken back" \
    $pass [llength $register_gates] [worst_offset $offsets] $kept $returned]
}
puts [format "gate taps: worst sink offset %.1f ps after" [worst_offset [gate_offsets]]]

set core_mean $root_mean(clk_core)
set core_candidates [tap_candidates [$block findNet clk_core]]
foreach gate [list $div2_gate $div4_gate] clock {clk_div2 clk_div4} {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match ICG* [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]]} {
      lappend sinks $pin
    }
  }
  set gate_pin [get_pins [$gate getName]/CLK]
  set offset [expr {[mean_arrival $sinks] - $core_mean}]
  set wanted [expr {[get_property $gate_pin arrival_max_rise] - $offset}]
  lassign [pin_location [clock_pin_of $gate]] x y
  set net [lindex [best_tap $x $y $wanted $core_candidates 1e9] 0]
  move_gate $gate $net
  puts [format "%s: sinks %.1f ps from the clk_core mean %.1f ps before the tap, tapped on %s" \
    $clock $offset $core_mean [$net getName]]
}
global_connect

# TIMING AFTER THE TREE
# Port budgets follow the tree, so the SDC is read again once the tree is built,
# with the wires estimated first: the budgets take their reference register from
# the clock arrivals as the SDC is read.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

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

file mkdir $build_dir/reports
slack_table $build_dir/reports/cts_tree_slack_SS.txt
report_clock_latency > $build_dir/reports/cts_latency.rpt

# REPAIR
repair_timing -setup -repair_tns 100

# USEFUL SKEW
# Where setup still fails after repair, a leaf net whose registers capture a failing
# path gets one more buffer (about 20 ps) when every register on it keeps 45 ps on
# the paths it launches and is not already 40 ps late. Leaves with port registers or
# registers that cross to another clock stay as built, because their skew is
# budgeted. On an earlier placement this took the qctl bitmap update from -42 to -12 ps.
proc on_own_clock {pins} {
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      return 0
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set clock_pin [get_pins -quiet [$inst getName]/CLK]
    if {$clock_pin eq ""} {
      set clock_pin [get_pins [$inst getName]/clk]
    }
    set clocks [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
    if {$clocks ne "clk_core"} {
      return 0
    }
  }
  return 1
}

proc can_delay {leaf} {
  global core_mean
  set loads {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [$inst findITerm QN] eq "NULL"} {
      return {}
    }
    set name [$inst getName]
    set clock_pin [get_pins $name/CLK]
    if {[get_property $clock_pin arrival_max_rise] > $core_mean + 40.0} {
      return {}
    }
    set launch [get_pins $name/QN]
    if {[get_property $launch slack_max] < 45.0} {
      return {}
    }
    if {![on_own_clock [get_fanin -to [get_pins $name/D] -startpoints_only -flat]] ||
        ![on_own_clock [get_fanout -from $launch -endpoints_only -flat]]} {
      return {}
    }
    lappend loads $clock_pin
  }
  return $loads
}

foreach pass {1 2} {
  estimate_parasitics -placement
  set leaves {}
  foreach path [find_timing_paths -path_delay max -path_group clk_core \
                  -group_path_count 5000 -endpoint_path_count 1 -slack_max 0.0] {
    set clock_pin [[[sta::sta_to_db_pin [$path pin]] getInst] findITerm CLK]
    if {$clock_pin ne "NULL"} {
      dict set leaves [[$clock_pin getNet] getName] 1
    }
  }
  set delayed 0
  foreach leaf [dict keys $leaves] {
    set loads [can_delay [$block findNet $leaf]]
    if {[llength $loads]} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $leaf -load_pins $loads \
        -buffer_name clkbuf_skew -net_name clknet_skew
      incr delayed
    }
  }
  puts "useful skew pass $pass: [dict size $leaves] leaves capture failing paths, $delayed delayed"
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100
}

repair_timing -hold -hold_margin 20
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
slack_table $build_dir/reports/cts_slack_SS.txt
set report $build_dir/reports/cts_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

write_db $build_dir/cts_slow.odb
