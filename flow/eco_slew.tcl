source flow/platform.tcl
source flow/eco_common.tcl
source flow/typical_libs.tcl
set_thread_count 8

# CLOCK SLEW ECO BELOW THE REGISTER GATES
# The specification limits clock slew to 60 ps at the typical corner. On run g3's final
# database 79 register clock pins on 7 nets read up to 96.3 ps there, all below register
# gates of u_wgear: five ICGx5 gates that drive 32 flops each, and two leaf buffers of
# the gated half-row subtrees whose sinks lie 40 to 90 um from them. The gates and the
# builder's leaf buffers were sized at SS on estimated wires, where no limit of 60 ps
# is applied.
#
# This pass times the database after the trim on its extracted wires at TT, finds each
# net whose register clock pins read more than the pass's target, and splits the net:
# its sinks are cut in two clusters, the cluster nearer the driver stays, and the other
# gets a copy of the driver (same gate or buffer, same inputs) at its centroid. A
# driver that stands far from its own cluster moves to that cluster's centroid. A
# split keeps every sink behind the same enable and the same parent clock net, so no
# function changes; the sinks' arrival moves by a few picoseconds, which the timing
# after the pass shows. The target stays below 60 ps for the change of wires that the
# route brings.
set build_dir [expr {[info exists ::env(PD_DIR)] ? $::env(PD_DIR) : "build/pd"}]
set target_ps 54.0
set far_um 15.0

read_db $build_dir/eco_trim.odb
foreach lib [typical_libraries] {
  read_liberty $lib
}
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock M4-M7
file mkdir $build_dir/reports
read_spef $build_dir/eco_trim.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# NETS OVER THE TARGET
proc pin_slew_ps {pin} {
  set vertex [lindex [$pin vertices] 0]
  return [expr {max([sta::time_sta_ui [$vertex slew rise max]], [sta::time_sta_ui [$vertex slew fall max]])}]
}

proc slow_nets {target} {
  set nets {}
  foreach pin [all_registers -clock_pins] {
    set slew [pin_slew_ps $pin]
    if {$slew > $target} {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {![dict exists $nets $net] || [dict get $nets $net] < $slew} {
        dict set nets $net $slew
      }
    }
  }
  return $nets
}

proc slew_table {file title} {
  set handle [open $file a]
  set worst 0.0
  set over 0
  set total 0
  foreach pin [all_registers -clock_pins] {
    set slew [pin_slew_ps $pin]
    set worst [expr {max($worst, $slew)}]
    if {$slew > 60.0} {
      incr over
    }
    incr total
  }
  puts $handle [format "%s: worst register clock slew at TT %.1f ps, %d of %d pins over 60 ps" \
    $title $worst $over $total]
  close $handle
}

set block [ord::get_db_block]
set report $build_dir/reports/eco_slew_cells.txt
file delete $report
slew_table $report "before the split"
set nets [slow_nets $target_ps]
if {[dict size $nets] == 0} {
  set handle [open $report a]
  puts $handle "no register clock net over $target_ps ps"
  close $handle
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  error "clock net [$net getName] has no driving cell"
}

proc location_um {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

proc centroid {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    lassign $point x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set n [llength $points]
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# Two clusters by k-means, started from the two sinks farthest apart along the longer
# side of the sinks' box, so that the result does not depend on the order of the pins.
proc two_clusters {sinks} {
  set points [lmap iterm $sinks {location_um $iterm}]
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
      set d0 [expr {hypot($x - [lindex $c0 0], $y - [lindex $c0 1])}]
      set d1 [expr {hypot($x - [lindex $c1 0], $y - [lindex $c1 1])}]
      if {$d0 <= $d1} {
        lappend g0 $index
      } else {
        lappend g1 $index
      }
      incr index
    }
    if {[llength $g0] == 0 || [llength $g1] == 0} {
      error "the sinks of a clock net did not part in two clusters"
    }
    set c0 [centroid [lmap i $g0 {lindex $points $i}]]
    set c1 [centroid [lmap i $g1 {lindex $points $i}]]
  }
  return [list [lmap i $g0 {lindex $sinks $i}] $c0 [lmap i $g1 {lindex $sinks $i}] $c1]
}

proc place_at {inst point} {
  global block
  lassign $point x y
  set site [[lindex [$block getRows] 0] getSite]
  set dbu [$block getDbUnitsPerMicron]
  set master [$inst getMaster]
  set x [expr {round($x * $dbu - [$master getWidth] / 2.0)}]
  set y [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# SPLIT
take_snapshot
global_route -start_incremental
set split 0
set moved_drivers 0
dict for {net slew} $nets {
  set driver [driver_of $net]
  set cell [$driver getInst]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] < 2} {
    error "clock net [$net getName] at [format %.1f $slew] ps has one sink; a split cannot mend it"
  }
  lassign [two_clusters $sinks] g0 c0 g1 c1
  lassign [location_um $driver] dx dy
  # The cluster nearer the driver stays on it.
  if {hypot($dx - [lindex $c1 0], $dy - [lindex $c1 1]) < hypot($dx - [lindex $c0 0], $dy - [lindex $c0 1])} {
    lassign [list $g1 $c1 $g0 $c0] g0 c0 g1 c1
  }
  set master [$cell getMaster]
  set name "slew_split_$split"
  set copy [odb::dbInst_create $block $master $name]
  foreach iterm [$cell getITerms] {
    set mterm [$iterm getMTerm]
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [signal_net [$iterm getNet]]} {
      [$copy findITerm [$mterm getName]] connect [$iterm getNet]
    }
  }
  set out [odb::dbNet_create $block "${name}_clk"]
  $out setSigType CLOCK
  [$copy findITerm [[$driver getMTerm] getName]] connect $out
  foreach iterm $g1 {
    $iterm disconnect
    $iterm connect $out
  }
  place_at $copy $c1
  set far [expr {hypot($dx - [lindex $c0 0], $dy - [lindex $c0 1])}]
  if {$far > $far_um} {
    place_at $cell $c0
    # Counted as a new cell, so that legalization may move it and its nets are routed again.
    dict unset cells_before [$cell getName]
    incr moved_drivers
  }
  set handle [open $report a]
  puts $handle [format "split %-60s %5.1f ps  %s: %d sinks stay, %d to %s%s" [$net getName] $slew \
    [$master getName] [llength $g0] [llength $g1] $name \
    [expr {$far > $far_um ? [format ", driver moved %.1f um to its cluster" $far] : ""}]]
  close $handle
  incr split
}
set handle [open $report a]
puts $handle "nets split $split, drivers copied $split, drivers moved $moved_drivers"
close $handle
puts [exec cat $report]

# PLACEMENT AND GUIDES
place_changes
set changed [clear_changed_nets $report]
global_route -end_incremental -allow_congestion \
  -congestion_report_file $build_dir/reports/eco_slew_congestion.rpt
write_db $build_dir/eco_slew_placed.odb

set handle [open $build_dir/eco_slew_nets.txt w]
puts $handle $changed
close $handle
