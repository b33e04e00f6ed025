source flow/platform.tcl
source flow/eco_common.tcl
set_thread_count 8

# CLOCK TAPS ON THE ROUTED DATABASE
# The tree stage taps each register gate so that the mean of its sinks meets the mean
# of the ungated registers, with wires estimated. Skew is the spread of all the sinks
# of a domain, gated and ungated, so one gate whose sinks all come early, or one leaf
# of ungated registers at the end of a long wire, sets it alone. This pass reads the
# routed database with its extracted wires at the slow corner, and moves the clock
# input of such a group (the register gate, or the leaf buffer of ungated registers)
# to another net of the clk_core tree whose arrival brings the whole group inside a
# window of SKEW_WINDOW ps around the domain's mean. The routed wires of the nets whose
# pins change are destroyed and routed again by flow/eco_route.sh.
#
# A move is predicted from the arrival at the nearest pin of the new net plus 0.3 ps
# a micron of wire to the group's clock pin, within 45 um, less 0.25 ps for each ps
# by which the new pin's slew is sharper than the old one: the group's own cell is
# that much faster. Run h5's first clock pass, without that term, moved a leaf buffer
# off a pin with a 169 ps slew and it came 31 ps earlier than predicted. A net takes
# at most two moved groups. A pin whose slew is over 60 ps is no tap: on release 1.2's first
# build (run h1) the gates moved to fifth-level nets, whose far pins had slews over
# 100 ps in the tree stage's estimate, came 14 to 32 ps later than predicted. A group that
# starts before the window and that no move brings in takes a pad (a small clock
# buffer, as in the tree stage) in front of its clock input, which is legalized with
# every other cell locked. A group whose own spread is wider than the window, a leaf
# that also clocks a macro or a divider gate, and the divider gates themselves stay
# as built. The clock report judges the result on the final database.
set build_dir [expr {[info exists ::env(PD_DIR)] ? $::env(PD_DIR) : "build/pd"}]
set window [expr {[info exists ::env(SKEW_WINDOW)] ? $::env(SKEW_WINDOW) : 70.0}]
# flow/eco.sh runs the pass twice: from the routed database, then from the first
# round's routed and extracted result.
set from [expr {[info exists ::env(CLOCK_FROM)] ? $::env(CLOCK_FROM) : "route"}]
set to [expr {[info exists ::env(CLOCK_TO)] ? $::env(CLOCK_TO) : "eco_clock"}]
set radius 45.0
set wire_delay 0.3
set slew_delay 0.25
set net_limit 2

read_db $build_dir/$from.odb
read_libraries SS
source $platform/setRC.tcl
set_dont_use [concat $dont_use_cells $flop_dont_use_cells]
set_routing_layers -signal [join $signal_layers -] -clock M4-M7
file mkdir $build_dir/reports
read_spef $build_dir/$from.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
# Arrivals without the OCV derates, as the clock report takes them.
set_propagated_clock [all_clocks]
unset_timing_derate

set block [ord::get_db_block]
set report $build_dir/reports/$to.txt
set log_lines {}
proc note {text} {
  global log_lines
  lappend log_lines $text
  puts $text
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
              [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc arrival_of {iterm} {
  set value [get_property [sta_pin $iterm] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no clock arrives at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $value
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master]}]
}

proc is_gate {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] &&
                ![string match u_clkgen/* [$inst getName]]}]
}

# Pads are the clock buffers that the tree stage put in front of single gates
# (flow/cts_taps.tcl); a move takes the whole chain, and no pad is a tap.
proc is_pad {inst} {
  return [string match clkpad_* [$inst getName]]
}

proc chain_input {gate} {
  set iterm [$gate findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$gate findITerm A]
  }
  while {1} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "" || ![is_pad [$driver getInst]]} {
      return $iterm
    }
    set iterm [[$driver getInst] findITerm A]
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Nets reached from a net through clock buffers alone.
proc buffered_nets {root} {
  set found [list $root]
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach iterm [[lindex $found $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [is_buffer $inst]} {
        lappend found [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Sink pins on nets: register clock pins and macro clock pins.
proc sinks_on {nets} {
  set sinks {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [is_buffer $inst] || [string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      lappend sinks $iterm
    }
  }
  return $sinks
}

# GROUPS
# Each gate of clk_core with every sink below it, and each net of the ungated tree
# with the registers on it, keyed by the pin that a move would reconnect.
set tree [buffered_nets [$block findNet clk_core]]
set groups {}
set all_times {}
foreach net $tree {
  set direct [sinks_on [list $net]]
  set fixed 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$inst getMaster] isBlock] || [string match u_clkgen/* [$inst getName]]} {
      set fixed 1
    }
    if {[is_gate $inst]} {
      set times [lmap sink [sinks_on [buffered_nets [[$inst findITerm GCLK] getNet]]] {arrival_of $sink}]
      lappend all_times {*}$times
      dict set groups [$inst getName]/CLK [list [chain_input $inst] $times 0 gate]
    }
  }
  if {[llength $direct]} {
    set times [lmap sink $direct {arrival_of $sink}]
    lappend all_times {*}$times
    set driver [driver_of $net]
    if {$driver ne "" && [is_buffer [$driver getInst]]} {
      set inst [$driver getInst]
      dict set groups [$inst getName]/A [list [chain_input $inst] $times $fixed leaf]
    }
  }
}
# clk_core also reaches registers behind the divider gates; those belong to the
# divided clocks and are not counted here.
set center [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}]
set low [tcl::mathfunc::min {*}$all_times]
set high [tcl::mathfunc::max {*}$all_times]
note [format "clk_core sinks %d, min / mean / max %.1f / %.1f / %.1f ps, skew %.1f ps, window %.1f ps" \
  [llength $all_times] $low $center $high [expr {$high - $low}] $window]

# CANDIDATE TAPS
# Every pin of the ungated tree with its arrival, by net.
set taps {}
foreach net $tree {
  set driver [driver_of $net]
  if {$driver eq "" || $net eq [$block findNet clk_core] || [is_pad [$driver getInst]]} {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [get_property [sta_pin $iterm] slew_max] > 60.0} {
      continue
    }
    lappend points {*}[pin_xy $iterm] [arrival_of $iterm] [get_property [sta_pin $iterm] slew_max]
  }
  dict set taps [$net getName] $points
}

set bottom [expr {$center - $window / 2.0}]
set top [expr {$center + $window / 2.0}]
proc excess {lo hi} {
  global bottom top
  return [expr {max(0.0, $hi - $top) + max(0.0, $bottom - $lo)}]
}

# Each group at most once, the worst first.
set order {}
dict for {key group} $groups {
  lassign $group iterm times fixed kind
  set lo [tcl::mathfunc::min {*}$times]
  set hi [tcl::mathfunc::max {*}$times]
  set cost [excess $lo $hi]
  if {$cost > 0.0} {
    lappend order [list $key $cost]
  }
}
set order [lsort -real -decreasing -index 1 $order]
note "groups outside the window of [format %.1f $bottom] to [format %.1f $top] ps: [llength $order]"

# A pad's shift of its gate's sinks, as the tree stage measured it on placement
# wires: the sinks move a few ps less than the pad's own delay, because the gate
# then sees a sharper clock edge.
set pad_cells {BUFx2_ASAP7_75t_SL 17.0 BUFx2_ASAP7_75t_L 24.0 BUFx2_ASAP7_75t_R 28.0}
set pads 0

take_snapshot
global_route -start_incremental
set moves 0
array set added {}
foreach item $order {
  lassign $item key cost
  lassign [dict get $groups $key] iterm times fixed kind
  set lo [tcl::mathfunc::min {*}$times]
  set hi [tcl::mathfunc::max {*}$times]
  if {$fixed} {
    note [format "  %-60s %-4s %6.1f to %6.1f  stays: it clocks a macro or a divider gate" $key $kind $lo $hi]
    continue
  }
  if {$hi - $lo > $window} {
    note [format "  %-60s %-4s %6.1f to %6.1f  stays: its own spread is over the window" $key $kind $lo $hi]
    continue
  }
  set own_net [$iterm getNet]
  set now [arrival_of $iterm]
  set now_slew [get_property [sta_pin $iterm] slew_max]
  lassign [pin_xy $iterm] x y
  # Nets below the group's own clock pin cannot feed it.
  set below {}
  set inst [$iterm getInst]
  set out [expr {$kind eq "gate" && ![is_pad $inst] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
  foreach net [buffered_nets [$out getNet]] {
    dict set below [$net getName] 1
  }
  set best ""
  set best_cost $cost
  set best_shift 0.0
  dict for {name points} $taps {
    if {[dict exists $below $name] || $name eq [$own_net getName] ||
        ([info exists added($name)] && $added($name) >= $net_limit)} {
      continue
    }
    set distance 1e9
    set at 0.0
    set at_slew 0.0
    foreach {px py arrival slew} $points {
      set d [expr {abs($px - $x) + abs($py - $y)}]
      if {$d < $distance} {
        set distance $d
        set at $arrival
        set at_slew $slew
      }
    }
    if {$distance > $radius} {
      continue
    }
    set shift [expr {$at + $wire_delay * $distance - $now - $slew_delay * ($now_slew - $at_slew)}]
    set new_cost [excess [expr {$lo + $shift}] [expr {$hi + $shift}]]
    if {$new_cost < $best_cost - 2.0} {
      set best_cost $new_cost
      set best $name
      set best_shift $shift
    }
  }
  # An early group can also take a pad in front of its clock input.
  set pad_cell ""
  if {$lo < $bottom} {
    foreach {cell delay} $pad_cells {
      # The pad's own edge, about 20 ps, also speeds up the group's cell.
      set delay [expr {$delay - $slew_delay * max(0.0, $now_slew - 20.0)}]
      set new_cost [expr {[excess [expr {$lo + $delay}] [expr {$hi + $delay}]] + 1.0}]
      if {$new_cost < $best_cost - 2.0} {
        set best_cost $new_cost
        set best ""
        set pad_cell $cell
        set best_shift $delay
      }
    }
  }
  if {$pad_cell ne ""} {
    set gate [$block findInst [regsub {/(CLK|A)$} $key ""]]
    incr pads
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $pad_cell] clkpad_eco_$pads]
    set pad_net [odb::dbNet_create $block clknet_pad_eco_$pads]
    $pad_net setSigType CLOCK
    set clk [$gate findITerm [expr {$kind eq "gate" ? "CLK" : "A"}]]
    set net [$clk getNet]
    $clk disconnect
    [$pad findITerm A] connect $net
    [$pad findITerm Y] connect $pad_net
    $clk connect $pad_net
    $pad setLocation {*}[$gate getLocation]
    $pad setPlacementStatus PLACED
    dict set groups $key [list $iterm [lmap t $times {expr {$t + $best_shift}}] $fixed $kind]
    note [format "  %-60s %-4s %6.1f to %6.1f  padded with %s, predicted %+.1f ps" \
      $key $kind $lo $hi $pad_cell $best_shift]
    continue
  }
  if {$best eq ""} {
    note [format "  %-60s %-4s %6.1f to %6.1f  stays: no net within %.0f um brings it closer" \
      $key $kind $lo $hi $radius]
    continue
  }
  set pin [sta_pin $iterm]
  disconnect_pin [$own_net getName] $pin
  connect_pin $best $pin
  incr added($best)
  incr moves
  dict set groups $key [list $iterm [lmap t $times {expr {$t + $best_shift}}] $fixed $kind]
  note [format "  %-60s %-4s %6.1f to %6.1f  moved from %s to %s, predicted %+.1f ps" \
    $key $kind $lo $hi [$own_net getName] $best $best_shift]
}

set predicted {}
dict for {key group} $groups {
  lappend predicted {*}[lindex $group 1]
}
note [format "moves %d, pads %d; predicted clk_core min / max %.1f / %.1f ps, skew %.1f ps" $moves $pads \
  [tcl::mathfunc::min {*}$predicted] [tcl::mathfunc::max {*}$predicted] \
  [expr {[tcl::mathfunc::max {*}$predicted] - [tcl::mathfunc::min {*}$predicted]}]]
set handle [open $report w]
puts $handle [join $log_lines \n]
close $handle

# New pads are legalized with every other cell locked. Nets whose pins changed lose
# their wires and get new guides; flow/eco_route.sh routes them again.
if {$pads} {
  place_changes
}
set nets [clear_changed_nets $report]
global_route -end_incremental -allow_congestion \
  -congestion_report_file $build_dir/reports/${to}_congestion.rpt
write_db $build_dir/${to}_placed.odb
set handle [open $build_dir/${to}_nets.txt w]
puts $handle $nets
close $handle
