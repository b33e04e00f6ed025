# SCAN CHAINS
# Chains 0 to 6 take the clk_core family (clk_core, clk_div2 and clk_div4 run as one
# clock in shift), chain 7 takes hclk. Each chain is ordered by location, and the flops
# behind one register gate follow each other, so that most shift paths launch and
# capture on the same gated net. Ordered flop by flop, a chain crossed from one gate's
# sinks to another's or to an ungated leaf at nearly every step, and each crossing whose
# capture clock came late at FF asked for hold buffers (4,806 endpoints within 10 ps at
# FF on the 64-flow tree, three quarters of them scan inputs behind gates). The two
# stages of a synchronizer stay next to each other, so that the first stage feeds only
# the second and no chain ends on it.

set block [ord::get_db_block]
set band 5.0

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

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_root {iterm} {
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
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock of [[$iterm getInst] getName] comes from $master"
    }
  }
}

# The flop that a flop's output feeds, directly or through one buffer or inverter.
proc next_flop {flop} {
  set found {}
  set net [[$flop findITerm QN] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      foreach sink [[[$inst findITerm Y] getNet] getITerms] {
        set next [$sink getInst]
        if {[string match SDFH* [[$next getMaster] getName]] && [[$sink getMTerm] getName] eq "D"} {
          lappend found $next
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "synchronizer stage [$flop getName] feeds [llength $found] flops"
  }
  return [lindex $found 0]
}

# The register gate that drives a clock pin, or none.
proc clock_gate {iterm} {
  lassign [driver_of [$iterm getNet]] kind driver
  if {$kind eq "cell" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] getName]
  }
  return ""
}

# Scan cells in placement order: one cell a flop, or a synchronizer's two stages.
set second_stages {}
foreach inst [$block getInsts] {
  if {[string match */first_stage* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set second [next_flop $inst]
    dict set pair [$inst getName] $second
    lappend second_stages [$second getName]
  }
}

set units(clk_core) {}
set units(hclk) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {$name in $second_stages} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set cells [list $inst]
  if {[dict exists $pair $name]} {
    lappend cells [dict get $pair $name]
  }
  lappend units($root) [list $x $y $cells [clock_gate [$inst findITerm CLK]]]
}

# Order along vertical strips, each swept upwards in bands that turn at each end. The
# flops of one gate go as a group at their centroid, in sweep order among themselves.
proc sweep_key {x y} {
  global band
  set row [expr {int($y / $band)}]
  return [list $row [expr {$row % 2 ? -$x : $x}]]
}

proc sweep_order {keyed} {
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered {*}[lindex $entry 2]
  }
  return $ordered
}

proc sweep {units} {
  set keyed {}
  set groups {}
  foreach unit $units {
    lassign $unit x y cells gate
    if {$gate eq ""} {
      lappend keyed [concat [sweep_key $x $y] [list [list $unit]]]
    } else {
      dict lappend groups $gate $unit
    }
  }
  dict for {gate members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    set inner {}
    foreach unit $members {
      lassign $unit x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend inner [concat [sweep_key $x $y] [list [list $unit]]]
    }
    set count [llength $members]
    lappend keyed [concat [sweep_key [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
                     [list [sweep_order $inner]]]
  }
  return [sweep_order $keyed]
}

proc stitch {index units} {
  set block [ord::get_db_block]
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  foreach unit $units {
    foreach flop [lindex $unit 2] {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      incr length
    }
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $previous
  if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts "scan chain $index: $length flops"
}

set core_units [lsort -real -index 0 $units(clk_core)]
set per_chain [expr {int(ceil([llength $core_units] / double($core_chains)))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set strip [lrange $core_units [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  stitch $chain [sweep $strip]
}
stitch $core_chains [sweep $units(hclk)]

# SCAN ENABLE
# One buffer drives the scan enables of each 10 um tile, and scan_en drives the tile
# buffers, which repair then buffers further.
set tile 10.0
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set scan_enable [[$block findBTerm scan_en] getNet]
set tiles {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend tiles [list [expr {int([ord::dbu_to_microns $x] / $tile)}] [expr {int([ord::dbu_to_microns $y] / $tile)}]] $inst
  }
}
dict for {key flops} $tiles {
  lassign $key column row
  set name scan_enable_${column}_${row}
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  set x 0
  set y 0
  foreach flop $flops {
    [$flop findITerm SE] connect $net
    lassign [$flop getLocation] flop_x flop_y
    incr x $flop_x
    incr y $flop_y
  }
  $buffer setLocation [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $scan_enable
  [$buffer findITerm Y] connect $net
}
puts "scan enable: [dict size $tiles] tile buffers"
