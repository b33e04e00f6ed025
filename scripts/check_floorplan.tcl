source flow/platform.tcl

set database [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "build/pd/place.odb"}]
set failures 0

proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok      $message"
  } else {
    puts "FAILED  $message"
    incr failures
  }
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc box {shape} {
  return [list [microns [$shape xMin]] [microns [$shape yMin]] [microns [$shape xMax]] [microns [$shape yMax]]]
}

read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
lassign [box [$block getDieArea]] die_left die_bottom die_right die_top
lassign [box [$block getCoreArea]] core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# OUTLINE AND UTILIZATION
check {abs($core_height / $core_width - 2.0) < 0.02} \
  [format "core %.2f x %.2f um is twice as tall as wide" $core_width $core_height]

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$core_width * $core_height}]
puts [format "        utilization after placement %.1f%% (cells %.0f um2, macros %.0f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area]

# The starting figure comes from the floorplan database, before any repair.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db build/pd/floorplan.odb
set start_area 0.0
foreach inst [[[$start_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {![string match TAPCELL* [$master getName]]} {
    set start_area [expr {$start_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set start_utilization [expr {100.0 * $start_area / $core_area}]
check {abs($start_utilization - 52.0) < 1.0} [format "starting utilization %.1f%% (target 52%%)" $start_utilization]

# MACROS
check {[llength $macros] == 14} "[llength $macros] macros"
set grid [$tech getManufacturingGrid]
foreach inst $macros {
  set name [$inst getName]
  lassign [box [$inst getBBox]] left bottom right top
  lassign [$inst getLocation] x y
  check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name is fixed"
  check {$x % $grid == 0 && $y % $grid == 0} "$name on the manufacturing grid"
  check {$left >= $core_left && $right <= $core_right && $bottom >= $core_bottom && $top <= $core_top} \
    "$name inside the core"
  foreach other $macros {
    lassign [box [$other getBBox]] other_left other_bottom other_right other_top
    if {$other ne $inst && $other_left < $right && $other_right > $left && $other_bottom < $top && $other_top > $bottom} {
      check 0 "$name overlaps [$other getName]"
    }
  }
}

proc macro_box {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return [list [$inst getOrient] {*}[box [$inst getBBox]]]
    }
  }
  error "no macro $pattern"
}

# Bank 0 is mirrored so that both banks' pin edges face the channel between them.
set bank0_edges {}
set bank1_edges {}
foreach lane {data0 data1 data2 data3 side} {
  lassign [macro_box u_buffer/u_bank0_${lane}/*] orient left bottom right top
  check {$orient eq "MY"} "bank 0 $lane is mirrored (MY), pins east"
  lappend bank0_edges $right
  lassign [macro_box u_buffer/u_bank1_${lane}/*] orient left bottom right top
  check {$orient eq "R0"} "bank 1 $lane is R0, pins west"
  lappend bank1_edges $left
}
check {[llength [lsort -unique $bank0_edges]] == 1 && [llength [lsort -unique $bank1_edges]] == 1} \
  "each bank's pin edges line up"
set channel [expr {[lindex $bank1_edges 0] - [lindex $bank0_edges 0]}]
check {$channel >= 18.0 && $channel <= 22.0} [format "bank channel %.2f um (about 20)" $channel]

# The channel must keep room for five hold buffers (BUFx2, 0.0875 um2) on every
# macro input that faces it, beside the cells already placed there.
set channel_left [expr {[lindex $bank0_edges 0] + 1.08}]
set channel_right [expr {[lindex $bank1_edges 0] - 1.08}]
set channel_top [expr {$core_bottom + 210.0}]
set macro_inputs 0
foreach inst $macros {
  if {[string match u_buffer/* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
        incr macro_inputs
      }
    }
  }
}
set channel_cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  lassign [box [$inst getBBox]] left bottom right top
  if {$left >= $channel_left && $right <= $channel_right && $top <= $channel_top} {
    set channel_cells [expr {$channel_cells + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set channel_room [expr {($channel_right - $channel_left) * ($channel_top - $core_bottom) - $channel_cells}]
set hold_buffers [expr {5 * $macro_inputs * 0.0875}]
check {$channel_room >= $hold_buffers} [format "channel has %.0f um2 free for %.0f um2 of hold buffers (%d macro inputs)" \
  $channel_room $hold_buffers $macro_inputs]

set middle [expr {($core_bottom + $core_top) / 2.0}]
foreach name {u_refill/u_cal_a u_refill/u_cal_b} {
  lassign [macro_box $name/*] orient left bottom right top
  check {$orient eq "R0" && $core_right - $right < 1.0} "$name is R0 at the east edge"
  check {abs(($bottom + $top) / 2.0 - $middle) < 15.0} "$name at mid-height"
}
foreach name {u_sched/u_rate_a u_sched/u_rate_b} {
  lassign [macro_box $name/*] orient left bottom right top
  check {$orient eq "R0" && $top > $core_top - 15.0} "$name is R0 at the north edge"
}

# KEEP-OUTS
# No cell may sit in a macro's halo, and every row beside a macro is 14 um long or more.
set halo 1.0
set crowded 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [box [$inst getBBox]] left bottom right top
  foreach macro $macros {
    lassign [box [$macro getBBox]] macro_left macro_bottom macro_right macro_top
    if {$left < $macro_right + $halo && $right > $macro_left - $halo &&
        $bottom < $macro_top + $halo && $top > $macro_bottom - $halo} {
      incr crowded
    }
  }
}
check {$crowded == 0} "$crowded cells inside a macro halo of $halo um"
set short 0
foreach row [$block getRows] {
  lassign [box [$row getBBox]] left bottom right top
  if {$right - $left < 14.0} {
    incr short
  }
}
check {$short == 0} "$short rows shorter than 14 um"

# PINS
proc side_of {bterm} {
  global die_left die_bottom die_right die_top
  lassign [box [$bterm getBBox]] left bottom right top
  if {$left <= $die_left} { return west }
  if {$right >= $die_right} { return east }
  if {$top >= $die_top} { return north }
  if {$bottom <= $die_bottom} { return south }
  return inside
}

set sides {in_* west eg_* east ahb_* north hclk north hresetn north irq north
           rst_core_n south scan_* south test_mode south clk_core west}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  if {$expected eq "" || [side_of $bterm] ne $expected} {
    lappend misplaced $name
  }
}
check {[llength $misplaced] == 0} "pins on their edges [lrange $misplaced 0 5]"
lassign [box [[$block findBTerm clk_core] getBBox]] left bottom right top
check {abs(($bottom + $top) / 2.0 - ($die_bottom + $die_top) / 2.0) < 0.05 * ($die_top - $die_bottom)} \
  "clk_core at mid-height of the west edge"

# ROUTING LAYERS
# Signals stay on M1 to M7: pins, supply shapes and any wire.
set top_level [[$tech findLayer M7] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend high [$net getName]
      }
    }
  }
}
check {[llength [lsort -unique $high]] == 0} "nothing above M7 [lrange [lsort -unique $high] 0 5]"
check {[lindex $signal_layers end] eq "M7"} "flow routes signals up to [lindex $signal_layers end]"

# SCAN CHAINS
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell $iterm]
    }
  }
  return {}
}

# The input port behind a pin, through buffers, inverters and clock gates.
proc port_behind {iterm} {
  set net [$iterm getNet]
  while {1} {
    lassign [driver_of $net] kind driver
    if {$kind ne "cell"} {
      return $driver
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
}

# The scan cells that a net reaches through buffers and inverters, by pin name.
proc reached {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend found [list [[$iterm getMTerm] getName] $inst]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      lappend found {*}[reached [[$inst findITerm Y] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port $bterm]
    }
  }
  return $found
}

set on_chain 0
set chain_count [expr {$core_chains + 1}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set roots {}
  set last ""
  set end ""
  while {$end eq ""} {
    set next {}
    set ports {}
    foreach hit [reached $net] {
      lassign $hit pin object
      if {$pin eq "SI"} {
        lappend next $object
      } elseif {$pin eq "port"} {
        lappend ports [$object getName]
      }
    }
    if {[llength $next] == 0 && "scan_out\[$chain\]" in $ports} {
      set end "scan_out\[$chain\]"
      break
    }
    if {[llength $next] != 1} {
      set end "a break after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    set last [lindex $next 0]
    lappend roots [port_behind [$last findITerm CLK]]
    set net [[$last findITerm QN] getNet]
    incr length
  }
  set on_chain [expr {$on_chain + $length}]
  set expected [expr {$chain < $core_chains ? "clk_core" : "hclk"}]
  check {$end eq "scan_out\[$chain\]"} "chain $chain: $length flops from scan_in to $end"
  check {[lsort -unique $roots] eq $expected} "chain $chain on $expected only"
  check {$last ne "" && ![string match */first_stage* [$last getName]]} \
    "chain $chain does not end on a synchronizer's first stage"
}

set flops 0
set stray_enables 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
    set enable [$inst findITerm SE]
    if {[$enable getNet] eq "NULL" || [port_behind $enable] ne "scan_en"} {
      incr stray_enables
    }
  }
}
check {$on_chain == $flops} "$on_chain of $flops scan flops on the chains"
check {$stray_enables == 0} "$stray_enables scan flops whose scan enable does not come from scan_en"

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
