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

# Pads (below) are clock buffers of one gate each, never taps for another.
proc is_pad {inst} {
  return [string match clkpad_* [$inst getName]]
}

proc sta_pins {iterms} {
  return [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
}

# Sinks of a gate: the register clock pins that its output reaches through buffers.
proc gate_sinks {gate} {
  return [sta_pins [register_pins_on [ungated_nets [[$gate findITerm GCLK] getNet]]]]
}

# A group is a register gate or a leaf buffer of the ungated tree: its clock input
# (CLK or A), its output (GCLK or Y) and its sinks.
proc clock_in {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm A]
  }
  return $iterm
}

proc clock_out {inst} {
  set iterm [$inst findITerm GCLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm Y]
  }
  return $iterm
}

# The root net above a group's clock input, through clock buffers.
proc parent_root {gate} {
  set net [[clock_in $gate] getNet]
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
    if {$driver eq "" || [is_pad [$driver getInst]]} {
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

# Candidate taps: each driven net of a root's ungated tree with the
# arrival and slew at each of its input pins. The pins of a long net arrive up to
# 30 ps after its driver and with slews up to 110 ps, which slows a gate hung there,
# so a move is predicted from the nearest pin. A gate goes only to a pin under 60 ps;
# a pad, whose output edge is sharp whatever its input, to one under 100 ps.
proc pad_candidates {root} {
  set candidates {}
  foreach net [ungated_nets $root] {
    set driver [driver_of $net]
    if {$driver eq "" || [is_pad [$driver getInst]]} {
      continue
    }
    set points {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set pin [lindex [sta_pins [list $iterm]] 0]
      set slew [get_property $pin slew_max]
      if {$slew > 100.0} {
        continue
      }
      lappend points {*}[pin_location $iterm] [get_property $pin arrival_max_rise] $slew
    }
    if {[llength $points]} {
      lappend candidates [list $net $points]
    }
  }
  return $candidates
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

# GATE AND LEAF PADS
# The taps leave gates whose sinks sit far from the mean, because no net within reach
# has the right arrival, and the builder leaves leaves of ungated registers early:
# on release 1.2's first build (run h1) the worst gate was 56.9 ps from its root's
# mean after the taps, the builder's earliest leaves 40 ps before it, and clk_core
# skew 95.9 ps once routed. A pad is a small clock buffer in front of one group's
# clock input (a register gate's CLK or a leaf buffer's A), placed beside it. Its
# delay on placement wires at SS, one gate load, measured on three gates each of
# that build: SLVT BUFx2 21 to 23 ps, LVT 25 to 38, RVT 31 to 34. Each pass takes the
# 40 groups furthest from their root's mean, those over 12 ps, and for each the
# change whose predicted shift comes nearest to its offset, counting 3 ps for each
# new cell: a pad in front of it, a faster or slower cell for the pad that drives it,
# dropping that pad, or moving the input of its pad chain to the nearest pin of
# another net of the ungated tree within 45 um, with or without a new pad there. A
# late gate can so go to an earlier net and be padded back to the mean. A change must
# promise 4 ps, a net takes one moved chain a pass, a change that leaves its sinks
# further from the mean once the wires are estimated again is taken back, and a pass
# that widens the spread of the clk_core register clock pins by more than 1 ps over
# the best so far is undone whole and followed by one of half the size.
set pad_cells {BUFx2_ASAP7_75t_SL 22.0 BUFx2_ASAP7_75t_L 29.0 BUFx2_ASAP7_75t_R 33.0}
set pad_limit 12.0
set pad_count 0

proc pad_delay {inst} {
  global pad_cells
  return [dict get $pad_cells [[$inst getMaster] getName]]
}

proc group_sinks {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [gate_sinks $inst]
  }
  return [sta_pins [register_pins_on [list [[clock_out $inst] getNet]]]]
}

# The pad that drives a group's clock input, or an empty string.
proc front_pad {gate} {
  set driver [driver_of [[clock_in $gate] getNet]]
  if {$driver ne "" && [is_pad [$driver getInst]]} {
    return [$driver getInst]
  }
  return ""
}

# The pin that a move reconnects: the first pad's input, or the group's clock input.
proc chain_input {gate} {
  set iterm [clock_in $gate]
  while {1} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "" || ![is_pad [$driver getInst]]} {
      return $iterm
    }
    set iterm [[$driver getInst] findITerm A]
  }
}

proc add_pad {gate cell {location ""}} {
  global block pad_count
  incr pad_count
  set clk [clock_in $gate]
  set net [$clk getNet]
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clkpad_$pad_count]
  set pad_net [odb::dbNet_create $block clknet_pad_$pad_count]
  $pad_net setSigType CLOCK
  $clk disconnect
  [$pad findITerm A] connect $net
  [$pad findITerm Y] connect $pad_net
  $clk connect $pad_net
  if {$location eq ""} {
    $pad setLocation {*}[$gate getLocation]
  } else {
    move_to $pad {*}$location
  }
  $pad setPlacementStatus PLACED
}

proc drop_pad {gate} {
  set pad [front_pad $gate]
  set clk [clock_in $gate]
  set in_net [[$pad findITerm A] getNet]
  set pad_net [$clk getNet]
  $clk disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $pad_net
  $clk connect $in_net
}

proc move_chain {gate net} {
  set iterm [chain_input $gate]
  if {[[$iterm getNet] getName] ne [$net getName]} {
    $iterm disconnect
    $iterm connect $net
  }
}

# Leaf buffers of the ungated trees: a buffer, neither a pad nor the root's own, whose
# net clocks registers directly and nothing but registers, gates and pads. A leaf that
# also feeds a macro's buffer or a divider gate stays as built.
proc leaf_buffers {} {
  global block div2_gate div4_gate
  set leaves {}
  foreach root_name {clk_core clk_div4 hclk} {
    foreach net [ungated_nets [$block findNet $root_name]] {
      set driver [driver_of $net]
      if {$driver eq "" || ![is_clock_buffer [$driver getInst]] || [is_pad [$driver getInst]] ||
          [llength [register_pins_on [list $net]]] == 0} {
        continue
      }
      set fixed 0
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
          continue
        }
        if {[[$inst getMaster] isBlock] || $inst eq $div2_gate || $inst eq $div4_gate ||
            ([is_clock_buffer $inst] && ![is_pad $inst])} {
          set fixed 1
        }
      }
      if {!$fixed} {
        lappend leaves [$driver getInst]
      }
    }
  }
  return $leaves
}

# Spread of the clk_core register clock pins, gated and ungated: the skew that the
# clock report judges, without the register gates themselves, the macros, and the
# registers behind the divider gates, which are tapped only after the pads.
proc core_spread {} {
  set divided {}
  foreach pin [all_registers -clock {clk_div2 clk_div4} -clock_pins] {
    dict set divided [get_full_name $pin] 1
  }
  set low 1e9
  set high -1e9
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[string match ICG* [$master getName]] || [$master isBlock] ||
        [dict exists $divided [get_full_name $pin]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [expr {$high - $low}]
}

# Offsets of every register gate and leaf buffer from their root's register mean.
proc group_offsets {leaves} {
  global root_mean
  set offsets [gate_offsets]
  foreach leaf $leaves {
    set root_name [[parent_root $leaf] getName]
    lappend offsets $leaf $root_name [expr {[mean_arrival [group_sinks $leaf]] - $root_mean($root_name)}]
  }
  return $offsets
}

proc count_pads {} {
  global block
  set pads 0
  foreach inst [$block getInsts] {
    if {[is_pad $inst]} {
      incr pads
    }
  }
  return $pads
}

# Keeps the cheaper of the caller's best change and a new one.
proc consider {cost shift action} {
  upvar best best
  if {$cost < [lindex $best 0]} {
    set best [list $cost $shift $action]
  }
}

# The best change for one gate: a list of cost, predicted shift and action.
proc pad_choice {gate root_name offset candidates} {
  global pad_cells tap_count
  set want [expr {-$offset}]
  set best [list [expr {abs($want)}] 0.0 none]
  set front [front_pad $gate]
  foreach {cell delay} $pad_cells {
    consider [expr {abs($want - $delay) + 3.0}] $delay [list add $cell]
    if {$front ne ""} {
      set shift [expr {$delay - [pad_delay $front]}]
      consider [expr {abs($want - $shift)}] $shift [list swap $cell]
    }
  }
  if {$front ne ""} {
    set shift [expr {-[pad_delay $front]}]
    consider [expr {abs($want - $shift)}] $shift [list drop]
  }
  set input [chain_input $gate]
  set now [get_property [sta_pins [list $input]] arrival_max_rise]
  lassign [pin_location $input] x y
  set own [[$input getNet] getName]
  set below {}
  foreach net [ungated_nets [[clock_out $gate] getNet]] {
    dict set below [$net getName] 1
  }
  foreach candidate $candidates {
    lassign $candidate net points
    set name [$net getName]
    if {$name eq $own || [dict exists $below $name] || [info exists tap_count($name)]} {
      continue
    }
    set distance 1e9
    set point {}
    set arrival 0.0
    set sharp 0
    foreach {px py at slew} $points {
      set d [expr {abs($px - $x) + abs($py - $y)}]
      if {$d < $distance} {
        set distance $d
        set point [list $px $py]
        set arrival $at
        set sharp [expr {$slew <= 60.0}]
      }
    }
    if {$distance > 45.0} {
      continue
    }
    set shift [expr {$arrival + 0.3 * $distance - $now}]
    if {$distance <= 20.0 && $sharp} {
      consider [expr {abs($want - $shift) + 1.0}] $shift [list move $net "" {}]
    }
    foreach {cell delay} $pad_cells {
      consider [expr {abs($want - $shift - $delay) + 4.0}] [expr {$shift + $delay}] [list move $net $cell $point]
    }
  }
  return $best
}

# Undoes one change, the latest first.
proc undo_change {gate undo} {
  switch [lindex $undo 0] {
    drop {
      drop_pad $gate
    }
    swap {
      [front_pad $gate] swapMaster [[ord::get_db] findMaster [lindex $undo 1]]
    }
    add {
      add_pad $gate [lindex $undo 1] [lindex $undo 2]
    }
    move {
      lassign $undo - net padded
      if {$padded} {
        drop_pad $gate
      }
      move_chain $gate $net
    }
  }
}

set leaves [leaf_buffers]
puts "leaf buffers that can take a pad: [llength $leaves]"
set offsets [group_offsets $leaves]
set best_spread [core_spread]
puts [format "clk_core register spread %.1f ps before the pads" $best_spread]
set batch 40
foreach pass {1 2 3 4 5 6 7 8 9 10} {
  array unset tap_count
  foreach root_name {clk_core clk_div4 hclk} {
    set candidates($root_name) [pad_candidates [$block findNet $root_name]]
  }
  # The worst gates first, so that they have the first pick of the nets.
  set order {}
  foreach {gate root_name offset} $offsets {
    if {abs($offset) > $pad_limit} {
      lappend order [list $gate $root_name $offset [expr {abs($offset)}]]
    }
  }
  set changes {}
  foreach item [lrange [lsort -real -decreasing -index 3 $order] 0 [expr {$batch - 1}]] {
    lassign $item gate root_name offset
    lassign [pad_choice $gate $root_name $offset $candidates($root_name)] cost shift action
    if {[lindex $action 0] eq "none" || $cost > abs($offset) - 4.0} {
      continue
    }
    set undo {}
    switch [lindex $action 0] {
      add {
        add_pad $gate [lindex $action 1]
        set undo [list drop]
      }
      swap {
        set front [front_pad $gate]
        set undo [list swap [[$front getMaster] getName]]
        $front swapMaster [[ord::get_db] findMaster [lindex $action 1]]
      }
      drop {
        set front [front_pad $gate]
        set undo [list add [[$front getMaster] getName] [pin_location [$front findITerm A]]]
        drop_pad $gate
      }
      move {
        lassign $action - net cell point
        set undo [list move [[chain_input $gate] getNet] [expr {$cell ne ""}]]
        move_chain $gate $net
        incr tap_count([$net getName])
        if {$cell ne ""} {
          add_pad $gate $cell $point
        }
      }
    }
    lappend changes $gate $root_name $offset [lindex $action 0] $undo
  }
  estimate_parasitics -placement

  set kept 0
  set returned 0
  set returned_gates {}
  foreach {gate root_name old_offset kind undo} $changes {
    set offset [expr {[mean_arrival [group_sinks $gate]] - $root_mean($root_name)}]
    if {abs($offset) < abs($old_offset) - 1.0} {
      incr kept
      continue
    }
    incr returned
    lappend returned_gates $gate
    undo_change $gate $undo
  }
  estimate_parasitics -placement
  # A pass that leaves the worst gate further out is undone whole: a change also moves
  # the arrivals of the gates that share its nets.
  set after [group_offsets $leaves]
  set spread [core_spread]
  if {$spread > $best_spread + 1.0} {
    set index [llength $changes]
    while {$index > 0} {
      incr index -5
      lassign [lrange $changes $index [expr {$index + 4}]] gate root_name old_offset kind undo
      if {[lsearch -exact $returned_gates $gate] < 0} {
        undo_change $gate $undo
      }
    }
    estimate_parasitics -placement
    puts [format "gate pads pass %d: worst offset %.1f ps before, %.1f ps after, spread %.1f ps, undone" \
      $pass [worst_offset $offsets] [worst_offset $after] $spread]
    set offsets [group_offsets $leaves]
    set batch [expr {$batch / 2}]
    if {$batch < 5} {
      break
    }
    continue
  }
  puts [format "gate pads pass %d: worst offset %.1f ps before, %.1f ps after, spread %.1f ps, %d changed, %d taken back, %d pads" \
    $pass [worst_offset $offsets] [worst_offset $after] $spread $kept $returned [count_pads]]
  set offsets $after
  set best_spread [expr {min($best_spread, $spread)}]
}
detailed_placement
estimate_parasitics -placement
set offsets [group_offsets $leaves]
set outside 0
foreach {gate root_name offset} $offsets {
  if {abs($offset) > $pad_limit} {
    incr outside
  }
}
puts [format "gate pads: worst offset %.1f ps after, %d groups over %.0f ps, %d pads, clk_core register spread %.1f ps" \
  [worst_offset $offsets] $outside $pad_limit [count_pads] [core_spread]]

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
