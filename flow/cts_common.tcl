# One corner a session: with several loaded, a divided clock takes the slow corner's
# latency up to its gate at the fast corner too, which asks for hold repair that the
# fast corner alone does not need. Fast-corner hold is repaired in flow/hold.tcl.
read_libraries SS
read_sdc constraints/func.sdc

# The scan enable stays free, as in placement, so that shift paths get hold repair.
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use [concat $dont_use_cells $flop_dont_use_cells]
set_routing_layers -signal [join $signal_layers -] -clock M4-M7

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 to M7,
# mostly on M5 at 19 ohm/um, so the tree builder is given M5.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set buffer_cell BUFx12f_ASAP7_75t_L

source flow/cts_gates.tcl

proc clock_pin_of {inst} {
  if {[[$inst getMaster] isBlock]} {
    return [$inst findITerm clk]
  }
  return [$inst findITerm CLK]
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# UNGATED TREES
# The nets that a root reaches through clock buffers and inverters alone. Macros and
# gate taps go only on these, never behind a register gate.
proc is_clock_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master]}]
}

proc ungated_nets {root} {
  set found [list $root]
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach iterm [[lindex $found $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [is_clock_buffer $inst]} {
        lappend found [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Register clock pins on a set of nets, gates and macros left out.
proc register_pins_on {nets} {
  set pins {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isOutputSignal] || [$master isBlock] || [is_clock_buffer $inst] ||
          [string match ICG* [$master getName]]} {
        continue
      }
      lappend pins $iterm
    }
  }
  return $pins
}

proc nearest_register_pin {clock x y} {
  set best ""
  set best_distance 1e9
  foreach iterm [register_pins_on [ungated_nets [[ord::get_db_block] findNet $clock]]] {
    lassign [pin_location $iterm] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $iterm
    }
  }
  return $best
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
