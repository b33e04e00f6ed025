yosys -import
package require json

set share_limit 80.0
set lists {}

proc finish {status message} {
  global lists
  foreach path $lists {
    file delete -force $path
  }
  puts "GATED SHARE $status $message"
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

# Cell names of a selection, one a line, checked against the count that select prints.
proc selected {selection} {
  global lists top
  close [file tempfile list_file]
  close [file tempfile count_file]
  lappend lists $list_file $count_file
  tee -q -o $list_file select -list {*}$selection
  tee -q -o $count_file select -count {*}$selection
  set handle [open $count_file]
  set text [read $handle]
  close $handle
  if {![regexp {(\d+) objects} $text -> count]} {
    error "cannot parse the count of '$selection': [string trim $text]"
  }
  set handle [open $list_file]
  set names {}
  foreach line [split [read $handle] \n] {
    if {$line eq ""} {
      continue
    }
    if {![regexp "^$top/(.+)\$" $line -> name]} {
      error "cannot parse '$line' in the list of '$selection'"
    }
    lappend names $name
  }
  close $handle
  if {[llength $names] != $count} {
    error "'$selection' lists [llength $names] cells but counts $count"
  }
  return $names
}

proc unit_of {name} {
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
    return $unit
  }
  return top
}

if {[catch {
  # SOURCES
  set design_file [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
  set handle [open $design_file]
  set design [json::json2dict [read $handle]]
  close $handle
  set top [dict get $design top]

  # Kit cells and macros are black boxes.
  set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  read_liberty -lib -ignore_miss_func $library_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
  foreach macro {fakeram_256x64 fakeram7_256x34 fakeram7_64x28} {
    read_liberty -lib -ignore_miss_func $library_dir/$macro.lib
  }
  read_slang --ignore-assertions -D SYNTHESIS --top $top {*}[dict get $design files]
  hierarchy -check -top $top

  # ELABORATION
  # Feedback multiplexers become flop enables, and arrays become flops, so that every
  # register bit is counted once with the enable it still has.
  yosys proc
  flatten
  opt_clean
  memory -nomap
  memory_map
  opt
  opt_dff
  opt_clean
  simplemap {t:$*dff*}
  splitnets
  yosys rename -wire {t:$_*DFF*}

  # FLOP BITS
  # A register gate is an ICG outside u_clkgen. The cone follows gate outputs into flop
  # clock pins and through gates behind gates.
  set flops [selected {{t:$_*DFF*}}]
  if {[llength $flops] == 0} {
    finish FAIL "no flip-flop in $top"
  }
  set gates [selected [list t:ICG* $top/u_clkgen.* %d]]
  set gated [selected [list t:ICG* $top/u_clkgen.* %d {%co*:+[GCLK,CLK,C]} {t:$_*DFF*} %i]]
  set enabled [selected {{t:$_DFFE_*} {t:$_SDFFE_*} {t:$_SDFFCE_*} {t:$_ALDFFE_*} {t:$_DFFSRE_*}}]
} message]} {
  finish FAIL $message
}

# SPLIT BY UNIT
set units {}
foreach name $flops {
  dict incr units [unit_of $name] 0
}
foreach kind {flops gated open} {
  set count($kind) {}
}
set gated_set {}
foreach name $gated {
  dict set gated_set $name 1
}
set open_bits 0
foreach name $flops {
  dict incr count(flops) [unit_of $name]
}
foreach name $gated {
  dict incr count(gated) [unit_of $name]
}
foreach name $enabled {
  if {![dict exists $gated_set $name]} {
    dict incr count(open) [unit_of $name]
    incr open_bits
  }
}

puts ""
puts "Register gates: [llength $gates]"
puts ""
puts [format "%-10s %7s %7s %9s %7s" unit flops gated enabled share]
foreach unit [lsort [dict keys $units]] {
  set row {}
  foreach kind {flops gated open} {
    lappend row [expr {[dict exists $count($kind) $unit] ? [dict get $count($kind) $unit] : 0}]
  }
  lassign $row unit_flops unit_gated unit_open
  set candidates [expr {$unit_gated + $unit_open}]
  puts [format "%-10s %7d %7d %9d %7s" $unit $unit_flops $unit_gated $unit_open \
    [expr {$candidates ? [format "%.1f%%" [expr {100.0 * $unit_gated / $candidates}]] : "-"}]]
}
set candidates [expr {[llength $gated] + $open_bits}]
puts [format "%-10s %7d %7d %9d" all [llength $flops] [llength $gated] $open_bits]
puts ""
puts "Gated bits are clocked through a register gate. Enabled bits are on any other clock"
puts "and still load through an enable."

if {$candidates == 0} {
  finish FAIL "0 gated and 0 enabled bits of [llength $flops] flops"
}
set share [expr {100.0 * [llength $gated] / $candidates}]
set figure [format "%.1f%% (%d of %d)" $share [llength $gated] $candidates]
if {$share >= $share_limit} {
  finish PASS $figure
}
finish FAIL "$figure, at least $share_limit% wanted"
