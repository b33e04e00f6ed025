source flow/platform.tcl

set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : ""}]
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "build/pd/final.odb"}]
set parasitics [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "build/pd/final_$corner.spef"}]
set report [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "build/pd/reports/clock_$corner.txt"}]

# TARGETS
# The specification's insertion on clk_core, ceiling on the divided clocks, and
# skew within a domain and between clk_core and a divided clock where they cross.
set core_clock clk_core
set divided_clocks {clk_div2 clk_div4}
set clocks {clk_core clk_div2 clk_div4 hclk}
set insertion_limit {clk_core 350.0 clk_div2 420.0 clk_div4 420.0}
set skew_limit 80.0
set crossing_limit 80.0

set failures {}
set lines {}

proc say {text} {
  global lines
  lappend lines $text
  puts $text
}

proc fail {text} {
  global failures
  lappend failures $text
  say "FAILED  $text"
}

proc instance_of {pin} {
  return [[sta::sta_to_db_pin $pin] getInst]
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no clock arrives at [get_full_name $pin]"
  }
  return $value
}

proc measure {} {
  global corner database parasitics core_clock divided_clocks clocks
  global insertion_limit skew_limit crossing_limit platform

  if {$corner ni {SS FF}} {
    error "CLOCK_CORNER must be SS or FF, not '$corner'"
  }
  foreach file [list $database $parasitics] {
    if {$file ne "placement" && ![file exists $file]} {
      error "$file does not exist"
    }
  }
  # One corner a session, because with several loaded a divided clock takes the
  # slow corner's latency up to its gate at the fast corner too.
  read_db $database
  read_libraries $corner
  set ::clock_tree_built 1
  if {$parasitics eq "placement"} {
    read_sdc constraints/func.sdc
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  } else {
    read_spef $parasitics
    read_sdc constraints/func.sdc
  }
  # Arrivals are taken without the OCV derates, which the timing checks carry.
  set_propagated_clock [all_clocks]
  unset_timing_derate

  say "Clock report at $corner"
  say "database    $database"
  say "parasitics  [expr {$parasitics eq "placement" ? "estimated from placement" : $parasitics}]"

  # SINKS
  # A divided clock's registers are also reached from clk_core through its gate,
  # so they count only under their own clock.
  foreach clock $clocks {
    if {[llength [get_clocks -quiet $clock]] == 0} {
      error "clock $clock is not defined"
    }
    set pins($clock) [all_registers -clock $clock -clock_pins]
  }
  set divided_pins {}
  foreach clock $divided_clocks {
    foreach pin $pins($clock) {
      dict set divided_pins [get_full_name $pin] 1
    }
  }
  set core_pins {}
  foreach pin $pins($core_clock) {
    if {![dict exists $divided_pins [get_full_name $pin]]} {
      lappend core_pins $pin
    }
  }
  set pins($core_clock) $core_pins

  # A gate cut off from clk_core still launches its generated clock, from zero.
  foreach clock $divided_clocks {
    foreach source [get_property [get_clocks $clock] sources] {
      set reached 0
      foreach pin [get_pins -of_objects [get_cells -of_objects $source] -filter "direction==input"] {
        if {$core_clock in [lmap master [get_property $pin clocks] {get_name $master}]} {
          set reached 1
        }
      }
      if {!$reached} {
        fail "$clock at [get_full_name $source] has no path from $core_clock"
      }
    }
  }

  # INSERTION AND SKEW WITHIN EACH DOMAIN
  say ""
  say "INSERTION DELAY AND SKEW WITHIN THE DOMAIN (ps)"
  say [format "%-9s %6s %7s %7s %7s %7s %7s %7s" clock sinks min mean max limit skew limit]
  foreach clock $clocks {
    if {[llength $pins($clock)] == 0} {
      fail "$clock reaches no register"
      continue
    }
    set times {}
    foreach pin $pins($clock) {
      set time [arrival $pin]
      lappend times $time
      set clock_of([get_full_name $pin]) $clock
      set time_of([get_full_name $pin]) $time
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set limit [expr {[dict exists $insertion_limit $clock] ? [dict get $insertion_limit $clock] : ""}]
    say [format "%-9s %6d %7.1f %7.1f %7.1f %7s %7.1f %7.1f" $clock [llength $times] $low $mean $high \
      [expr {$limit eq "" ? "-" : [format %.1f $limit]}] [expr {$high - $low}] $skew_limit]
    if {$limit ne "" && $high > $limit} {
      fail [format "%s insertion %.1f ps is over %.1f ps" $clock $high $limit]
    }
    if {$high - $low > $skew_limit} {
      fail [format "%s skew %.1f ps is over %.1f ps" $clock [expr {$high - $low}] $skew_limit]
    }
  }

  # SKEW AT THE CROSSINGS
  # Every register pair with a path between clk_core and a divided clock, in either
  # direction, found by tracing from the divided clock's own registers. The skew of
  # a pair is its capture arrival minus its launch arrival.
  foreach clock [concat $core_clock $divided_clocks] {
    foreach pin $pins($clock) {
      set clock_pin_of([[instance_of $pin] getName]) $pin
    }
  }
  say ""
  say "SKEW BETWEEN CLK_CORE AND EACH DIVIDED CLOCK AT THE CROSSING REGISTERS (ps)"
  say [format "%-20s %6s %8s %8s %7s %7s  %s" direction pairs launch capture worst limit "worst pair"]
  foreach clock $divided_clocks {
    set into {}
    foreach pin [all_registers -clock $clock -data_pins] {
      set capture $clock_pin_of([[instance_of $pin] getName])
      foreach start [get_fanin -to $pin -startpoints_only -flat] {
        set name [get_full_name $start]
        if {[info exists clock_of($name)] && $clock_of($name) eq $core_clock} {
          dict set into [list $name [get_full_name $capture]] 1
        }
      }
    }
    set out_of {}
    foreach pin [all_registers -clock $clock -output_pins] {
      set launch $clock_pin_of([[instance_of $pin] getName])
      foreach end [get_fanout -from $pin -endpoints_only -flat] {
        if {[get_property $end is_port]} {
          continue
        }
        set name [[instance_of $end] getName]
        if {![info exists clock_pin_of($name)]} {
          continue
        }
        set capture [get_full_name $clock_pin_of($name)]
        if {$clock_of($capture) eq $core_clock} {
          dict set out_of [list [get_full_name $launch] $capture] 1
        }
      }
    }
    foreach direction [list "$core_clock > $clock" "$clock > $core_clock"] pairs [list $into $out_of] {
      if {[dict size $pairs] == 0} {
        fail "no register pair found for $direction"
        continue
      }
      set worst 0.0
      set worst_pair ""
      set launch_times {}
      set capture_times {}
      dict for {pair _} $pairs {
        lassign $pair launch capture
        lappend launch_times $time_of($launch)
        lappend capture_times $time_of($capture)
        set skew [expr {$time_of($capture) - $time_of($launch)}]
        if {abs($skew) >= abs($worst)} {
          set worst $skew
          set worst_pair "$launch > $capture"
        }
      }
      set launch_mean [expr {[tcl::mathop::+ {*}$launch_times] / [llength $launch_times]}]
      set capture_mean [expr {[tcl::mathop::+ {*}$capture_times] / [llength $capture_times]}]
      say [format "%-20s %6d %8.1f %8.1f %7.1f %7.1f  %s" $direction [dict size $pairs] \
        $launch_mean $capture_mean $worst $crossing_limit $worst_pair]
      if {abs($worst) > $crossing_limit} {
        fail [format "%s skew %.1f ps is over %.1f ps" $direction $worst $crossing_limit]
      }
    }
  }
}

if {[catch {measure} message]} {
  fail $message
}

say ""
if {[llength $failures]} {
  say "CLOCK REPORT FAIL ($corner): [llength $failures] item(s)"
} else {
  say "CLOCK REPORT PASS ($corner)"
}
file mkdir [file dirname $report]
set handle [open $report w]
puts $handle [join $lines \n]
close $handle
exit [expr {[llength $failures] ? 1 : 0}]
