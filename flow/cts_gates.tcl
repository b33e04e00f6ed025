# REGISTER GATE PLACEMENT AND SIZE
# Shared by the gate split before the tree (flow/cts_split.tcl) and the tree stage.
proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
              [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc move_to {inst x y} {
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
}

proc register_gate_list {} {
  set block [ord::get_db_block]
  set dividers [list [$block findInst u_clkgen/u_div2_gate/u_cell] [$block findInst u_clkgen/u_div4_gate/u_cell]]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [lsearch -exact $dividers $inst] < 0} {
      lappend gates $inst
    }
  }
  return $gates
}

proc gate_sink_pins {gate} {
  set pins {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $gate} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc sink_centroid {gate} {
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [gate_sink_pins $gate] {
    lassign [pin_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr sinks
  }
  return [list [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]]
}

proc sink_spread {gate} {
  set sinks 0
  set x_min 1e9
  set x_max -1e9
  set y_min 1e9
  set y_max -1e9
  foreach iterm [gate_sink_pins $gate] {
    lassign [pin_location $iterm] x y
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
    incr sinks
  }
  return [list $sinks [expr {$x_max - $x_min + $y_max - $y_min}]]
}

# Each register gate drives its sinks without a buffer below it, so it is sized by its
# load, counted as sinks plus one for every 5 um of the sinks' half perimeter, and takes
# the LVT flavour of the clock buffers. The RVT ICGx2 of the RTL put about 100 ps between
# its clock pin and 32 sinks at SS, and an ICGx3 on 16 sinks spread over 60 um put them
# 60 ps behind the other gated sinks.
proc gate_master {load} {
  foreach {limit master} {12 ICGx2 18 ICGx3 24 ICGx4} {
    if {$load < $limit} {
      return ${master}_ASAP7_75t_L
    }
  }
  return ICGx5_ASAP7_75t_L
}

proc size_and_center {gate} {
  lassign [sink_spread $gate] sinks spread
  $gate swapMaster [[ord::get_db] findMaster [gate_master [expr {$sinks + $spread / 5.0}]]]
  move_to $gate {*}[sink_centroid $gate]
  return $spread
}
