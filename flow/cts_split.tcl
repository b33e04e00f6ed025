source flow/platform.tcl
source flow/typical_libs.tcl
source flow/cts_gates.tcl
set_thread_count 8

set build_dir [expr {[info exists ::env(PD_DIR)] ? $::env(PD_DIR) : "build/pd"}]
read_db $build_dir/place.odb
foreach lib [typical_libraries] {
  read_liberty $lib
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock M4-M7

# REGISTER GATE SPLIT
# The specification limits clock slew to 60 ps at the typical corner. Release 1.1 met it
# only after routing, by copying 16 gates and leaf buffers. Here each register gate is
# sized and centred as the tree stage does it, and its sinks' slew is estimated at TT on
# placement wires with its clock pin ideal. A gate over the target, or one whose sinks
# spread so far that the tree builder would put leaf buffers under it, is split in two:
# the sinks are cut in two clusters and the far one gets a copy of the gate (same clock,
# enable and test enable). Pieces are judged again, up to four rounds. The target leaves
# 18 ps for the routed wires and the tree's own slew at the gate's clock pin.
set target_ps 42.0
set spread_um 40.0
set block [ord::get_db_block]
set report $build_dir/reports/cts_split.txt
set handle [open $report w]

proc pin_slew_ps {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set vertex [lindex [$pin vertices] 0]
  return [expr {max([sta::time_sta_ui [$vertex slew rise max]], [sta::time_sta_ui [$vertex slew fall max]])}]
}

proc worst_sink_slew {gate} {
  set worst 0.0
  foreach iterm [gate_sink_pins $gate] {
    set worst [expr {max($worst, [pin_slew_ps $iterm])}]
  }
  return $worst
}

# Two clusters by k-means, started from the two sinks farthest apart along the longer
# side of the sinks' box, so that the result does not depend on the order of the pins.
proc two_clusters {sinks} {
  set points [lmap iterm $sinks {pin_location $iterm}]
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set order [lsort -real -indices [lmap p $points {lindex $p $axis}]]
  set c0 [lindex $points [lindex $order 0]]
  set c1 [lindex $points [lindex $order end]]
  for {set round 0} {$round < 20} {incr round} {
    set g0 {}
    set g1 {}
    set index 0
    foreach point $points {
      lassign $point x y
      if {hypot($x - [lindex $c0 0], $y - [lindex $c0 1]) <= hypot($x - [lindex $c1 0], $y - [lindex $c1 1])} {
        lappend g0 $index
      } else {
        lappend g1 $index
      }
      incr index
    }
    if {[llength $g0] == 0 || [llength $g1] == 0} {
      error "the sinks of a register gate did not part in two clusters"
    }
    set c0 [list [::tcl::mathop::+ 0.0 {*}[lmap i $g0 {lindex $points $i 0}]] [::tcl::mathop::+ 0.0 {*}[lmap i $g0 {lindex $points $i 1}]]]
    set c0 [list [expr {[lindex $c0 0] / [llength $g0]}] [expr {[lindex $c0 1] / [llength $g0]}]]
    set c1 [list [::tcl::mathop::+ 0.0 {*}[lmap i $g1 {lindex $points $i 0}]] [::tcl::mathop::+ 0.0 {*}[lmap i $g1 {lindex $points $i 1}]]]
    set c1 [list [expr {[lindex $c1 0] / [llength $g1]}] [expr {[lindex $c1 1] / [llength $g1]}]]
  }
  return [list [lmap i $g1 {lindex $sinks $i}]]
}

# The clock pins are held off their nets while the slew is estimated, so that each gate
# sees an ideal edge instead of the untreed root net.
proc hold_clock_pins {gates} {
  set held {}
  foreach gate $gates {
    set iterm [$gate findITerm CLK]
    lappend held $iterm [$iterm getNet]
    $iterm disconnect
  }
  return $held
}

proc release_clock_pins {held} {
  foreach {iterm net} $held {
    $iterm connect $net
  }
}

set copies 0
set gates [register_gate_list]
puts $handle "register gates before the split: [llength $gates]"
for {set round 1} {$round <= 4} {incr round} {
  foreach gate $gates {
    size_and_center $gate
  }
  detailed_placement
  set held [hold_clock_pins $gates]
  estimate_parasitics -placement
  set over {}
  set worst 0.0
  foreach gate $gates {
    set slew [worst_sink_slew $gate]
    set worst [expr {max($worst, $slew)}]
    lassign [sink_spread $gate] sinks spread
    if {$sinks >= 2 && ($slew > $target_ps || $spread > $spread_um)} {
      lappend over $gate $slew $sinks $spread
    }
  }
  release_clock_pins $held
  puts $handle [format "round %d: worst gated sink slew %.1f ps at TT, %d gates over %.0f ps or %.0f um" \
    $round $worst [expr {[llength $over] / 4}] $target_ps $spread_um]
  if {[llength $over] == 0} {
    break
  }
  if {$round == 4} {
    error "register gates still over the target after four rounds of splits"
  }
  foreach {gate slew sinks spread} $over {
    set far [lindex [two_clusters [gate_sink_pins $gate]] 0]
    incr copies
    set name "[$gate getName]_split$copies"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_split$copies"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation {*}[$gate getLocation]
    $copy setPlacementStatus PLACED
    puts $handle [format "split %-50s %5.1f ps %3d sinks over %5.1f um: %d to %s" \
      [$gate getName] $slew $sinks $spread [llength $far] $name]
    lappend gates $copy
  }
}
puts $handle "register gates after the split: [llength $gates], copies $copies"
close $handle
puts [exec cat $report]

global_connect
check_placement
write_db $build_dir/cts_split.odb
