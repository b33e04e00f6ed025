source flow/platform.tcl

set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : ""}]
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "build/pd/final.odb"}]
# The typical corner reads the slow corner's file: both hold the same extracted wires.
set parasitics [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) :
  "build/pd/final_[expr {$corner eq "TT" ? "SS" : $corner}].spef"}]
set report [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "build/pd/reports/clock_$corner.txt"}]

# A database built elsewhere is read with the Liberty views unpacked beside it.
if {[info exists ::env(CLOCK_LIB_DIR)]} {
  foreach key [array names libs] {
    set libs($key) [string map [list $lib_dir $::env(CLOCK_LIB_DIR)] $libs($key)]
  }
}

# TARGETS
# The specification's insertion on clk_core, ceiling on the divided clocks, and
# skew within a domain and between clk_core and a divided clock where they cross.
set core_clock clk_core
set divided_clocks {clk_div2 clk_div4}
set clocks {clk_core clk_div2 clk_div4 hclk}
set insertion_limit {clk_core 350.0 clk_div2 420.0 clk_div4 420.0}
set skew_limit 80.0
set crossing_limit 80.0
set macro_count 14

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

# Detail that goes to the report file only.
proc record {text} {
  global lines
  lappend lines $text
}

proc instance_of {pin} {
  return [[sta::sta_to_db_pin $pin] getInst]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Maximum transition by cell and pin, and by cell from its library's default, in ps.
proc read_slew_limits {files} {
  set limits {}
  foreach file $files {
    set scale 1.0
    set default ""
    set cell ""
    set pin ""
    foreach line [split [exec grep -E {time_unit|max_transition|^\s*(cell|pin)\s*\(} $file] \n] {
      if {[regexp {time_unit\s*:\s*"1(ps|ns)"} $line -> unit]} {
        set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
      } elseif {[regexp {default_max_transition\s*:\s*([0-9.eE+-]+)} $line -> value]} {
        set default [expr {$value * $scale}]
      } elseif {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
        set cell $name
        if {$default ne ""} {
          dict set limits $cell $default
        }
      } elseif {[regexp {^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
        set pin $name
      } elseif {[regexp {^\s*max_transition\s*:\s*([0-9.eE+-]+)} $line -> value]} {
        dict set limits $cell/$pin [expr {$value * $scale}]
      }
    }
  }
  return $limits
}

proc slew_limit {limits iterm} {
  set cell [[[$iterm getInst] getMaster] getName]
  set key $cell/[[$iterm getMTerm] getName]
  if {[dict exists $limits $key]} {
    return [dict get $limits $key]
  }
  if {[dict exists $limits $cell]} {
    return [dict get $limits $cell]
  }
  error "no maximum transition for $key in the Liberty"
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no clock arrives at [get_full_name $pin]"
  }
  return $value
}

# CLOCK SLEW AT THE TYPICAL CORNER
# The specification limits clock slew to 60 ps at TT, on every register clock pin,
# gated or not. The Liberty limits that the SS and FF reports judge lie far above it
# (320 ps), so this corner has a session of its own with the kit's typical views, on
# the same extracted wires (the kit has one set of extraction rules).
set typical_slew_limit 60.0

proc typical_libraries {} {
  global platform
  set files {}
  foreach vt {R L SL} {
    foreach view [list SEQ_${vt}VT_TT_nldm_220123 INVBUF_${vt}VT_TT_nldm_220122 \
                    SIMPLE_${vt}VT_TT_nldm_211120 AO_${vt}VT_TT_nldm_211120 OA_${vt}VT_TT_nldm_211120] {
      set file $platform/lib/NLDM/asap7sc7p5t_$view.lib
      if {![file exists $file]} {
        set file $file.gz
      }
      if {![file exists $file]} {
        error "no typical view $view in the kit"
      }
      lappend files $file
    }
  }
  return $files
}

proc measure_typical {} {
  global database parasitics macro_libs typical_slew_limit
  foreach file [list $database $parasitics] {
    if {![file exists $file]} {
      error "$file does not exist"
    }
  }
  read_db $database
  foreach file [concat [typical_libraries] $macro_libs] {
    read_liberty $file
  }
  set ::clock_tree_built 1
  read_spef $parasitics
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
  say "Clock report at TT: register clock slew only"
  say "database    $database"
  say "parasitics  $parasitics"
  set pins [all_registers -clock_pins]
  if {[llength $pins] == 0} {
    error "no register clock pin in the database"
  }
  set over {}
  set worst 0.0
  set worst_pin ""
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set rise [sta::time_sta_ui [$vertex slew rise max]]
    set fall [sta::time_sta_ui [$vertex slew fall max]]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
      error "no slew at [get_full_name $pin]"
    }
    set slew [expr {max($rise, $fall)}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $typical_slew_limit} {
      lappend over [list $slew [get_full_name $pin]]
    }
  }
  say [format "%d register clock pins, worst slew %.1f ps at %s, limit %.1f ps" \
    [llength $pins] $worst $worst_pin $typical_slew_limit]
  if {[llength $over]} {
    fail [format "%d register clock pins over %.1f ps at TT, worst %.1f ps at %s" \
      [llength $over] $typical_slew_limit $worst $worst_pin]
    record ""
    record "REGISTER CLOCK PINS OVER THE LIMIT AT TT (ps)"
    foreach item [lsort -real -decreasing -index 0 $over] {
      record [format "%7.1f  %s" {*}$item]
    }
  }
}

proc measure {} {
  global corner database parasitics core_clock divided_clocks clocks
  global insertion_limit skew_limit crossing_limit platform macro_count libs macro_libs

  if {$corner eq "TT"} {
    return [measure_typical]
  }
  if {$corner ni {SS FF}} {
    error "CLOCK_CORNER must be SS, FF or TT, not '$corner'"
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

  # REGISTERS AND MACROS
  # Every flop, latch and macro clock pin, as the Liberty marks them. A clock gate's
  # own pin is not a sink, because the gate is a node of the tree with a gating check
  # of its own. It must still be reached and clock at least one register.
  # Pins are keyed by their database names, which escape bus brackets where the
  # timer's names do not.
  set expected {}
  set macros 0
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set expected [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $pin
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr macros
    }
  }

  # TRACE
  # From each clock port through buffers, inverters and clock gates. A divider gate
  # starts its generated clock. Registers behind a register gate stay in the domain
  # of the clock that feeds the gate.
  set block [ord::get_db_block]
  set divider_of {}
  set queue {}
  foreach clock $clocks {
    if {[llength [get_clocks -quiet $clock]] == 0} {
      error "clock $clock is not defined"
    }
    foreach source [get_property [get_clocks $clock] sources] {
      if {[get_property [get_clocks $clock] is_generated]} {
        dict set divider_of [[instance_of $source] getName] $clock
      } else {
        lappend queue [list [[$block findBTerm [get_full_name $source]] getNet] $clock ""]
      }
    }
  }
  foreach clock $clocks {
    set traced($clock) {}
  }
  set kind_of {}
  set seen {}
  set traced_names {}
  set gate_of_sink {}
  set gate_sinks {}
  set gates {}
  set gate_inst {}
  set gate_nets {}
  set other_loads {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net clock gate
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {$gate ne ""} {
      dict lappend gate_nets $gate $net
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin_name [$inst getName]/[[$iterm getMTerm] getName]
      if {[dict exists $expected $pin_name]} {
        set pin [dict get $expected $pin_name]
        lappend traced($clock) $pin
        dict set traced_names $pin_name 1
        dict set gate_of_sink [get_full_name $pin] $gate
        if {$gate ne ""} {
          dict lappend gate_sinks $gate [get_full_name $pin]
        }
        continue
      }
      set master [[$inst getMaster] getName]
      if {![dict exists $kind_of $master]} {
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        if {[string match ICG* $master]} {
          dict set kind_of $master gate
        } elseif {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
          dict set kind_of $master buffer
        } else {
          dict set kind_of $master other
        }
      }
      set kind [dict get $kind_of $master]
      if {$kind eq "gate" && [[$iterm getMTerm] getName] eq "CLK"} {
        set next_clock $clock
        set next_gate $gate
        if {[dict exists $divider_of [$inst getName]]} {
          set next_clock [dict get $divider_of [$inst getName]]
        } else {
          set next_gate [get_full_name [get_cells [$inst getName]]]
          dict set gates $next_gate $clock
          dict set gate_inst $next_gate $inst
        }
        lappend queue [list [[$inst findITerm GCLK] getNet] $next_clock $next_gate]
      } elseif {$kind eq "buffer"} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [list [$output getNet] $clock $gate]
          }
        }
      } else {
        lappend other_loads $pin_name
      }
    }
  }

  # SINK COUNT
  set found 0
  foreach clock $clocks {
    incr found [llength $traced($clock)]
  }
  set registers [expr {[dict size $expected] - $macros}]
  say ""
  say [format "SINKS  %d found from the clock ports, %d expected (%d registers and %d macro clock pins)" \
    $found [dict size $expected] $registers $macros]
  if {$macros != $macro_count} {
    fail "$macros macro clock pins in the database, $macro_count expected"
  }
  set missing {}
  dict for {name pin} $expected {
    if {![dict exists $traced_names $name]} {
      lappend missing [get_full_name $pin]
    }
  }
  if {[llength $missing]} {
    set shown [lrange $missing 0 9]
    set more [expr {[llength $missing] > 10 ? " and [expr {[llength $missing] - 10}] more" : ""}]
    fail "[llength $missing] of [dict size $expected] sinks are reached from no clock port: [join $shown " "]$more"
    foreach name $missing {
      record "        missing sink $name"
    }
  }
  if {[llength $other_loads]} {
    say "        [llength $other_loads] clock net loads are neither sinks nor tree cells, first [lindex $other_loads 0]"
    foreach name $other_loads {
      record "        other load $name"
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match ICG* [[$inst getMaster] getName]] && ![dict exists $divider_of $name] &&
        [lsearch -exact [dict values $gate_inst] $inst] < 0} {
      fail "clock gate [get_full_name [get_cells $name]] is reached from no clock port"
    }
  }

  foreach clock $clocks {
    set pins($clock) $traced($clock)
  }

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
  say [format "%-9s %6s %6s %7s %7s %7s %7s %7s %7s" clock sinks gated min mean max limit skew limit]
  foreach clock $clocks {
    if {[llength $pins($clock)] == 0} {
      fail "$clock reaches no register"
      continue
    }
    set times {}
    set gated 0
    foreach pin $pins($clock) {
      set name [get_full_name $pin]
      set time [arrival $pin]
      lappend times $time
      set clock_of($name) $clock
      set time_of($name) $time
      if {[dict get $gate_of_sink $name] ne ""} {
        incr gated
      }
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set domain_mean($clock) [mean $times]
    set limit [expr {[dict exists $insertion_limit $clock] ? [dict get $insertion_limit $clock] : ""}]
    say [format "%-9s %6d %6d %7.1f %7.1f %7.1f %7s %7.1f %7.1f" $clock [llength $times] $gated $low \
      $domain_mean($clock) $high [expr {$limit eq "" ? "-" : [format %.1f $limit]}] [expr {$high - $low}] $skew_limit]
    if {$limit ne "" && $high > $limit} {
      fail [format "%s insertion %.1f ps is over %.1f ps" $clock $high $limit]
    }
    if {$high - $low > $skew_limit} {
      fail [format "%s skew %.1f ps is over %.1f ps" $clock [expr {$high - $low}] $skew_limit]
    }
  }

  # REGISTER GATES
  # Per gate, its loads and sinks, the arrival at its clock pin, the mean arrival of
  # its sinks and their offset from the domain mean, and the worst clock slew of the
  # nets behind it. Nested gates own their sinks.
  say ""
  say "REGISTER CLOCK GATES (ps)"
  if {[dict size $gates] == 0} {
    say "none in the database"
  } else {
    set slew_limits [read_slew_limits [concat $libs($corner) $macro_libs]]
    record [format "%-48s %-9s %5s %5s %7s %7s %7s %7s %7s" gate clock loads sinks CLK mean offset slew limit]
    set gated_sinks 0
    set worst_late 0.0
    set worst_gate ""
    set worst_slew ""
    set net_lines {}
    foreach gate [lsort [dict keys $gates]] {
      set clock [dict get $gates $gate]
      set gate_time [arrival [get_pins $gate/CLK]]
      set sinks [expr {[dict exists $gate_sinks $gate] ? [dict get $gate_sinks $gate] : {}}]
      set gated_net [[[dict get $gate_inst $gate] findITerm GCLK] getNet]
      set loads [expr {[llength [$gated_net getITerms]] - 1}]
      set gate_slew 0.0
      set gate_limit ""
      foreach net [expr {[dict exists $gate_nets $gate] ? [dict get $gate_nets $gate] : {}}] {
        set net_slew 0.0
        set net_limit ""
        foreach iterm [$net getITerms] {
          set limit [slew_limit $slew_limits $iterm]
          set net_limit [expr {$net_limit eq "" ? $limit : min($net_limit, $limit)}]
          if {[$iterm isOutputSignal]} {
            continue
          }
          set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
          set net_slew [expr {max($net_slew, $slew)}]
        }
        lappend net_lines [format "%-60s %7.1f %7.1f  %s" [$net getName] $net_slew $net_limit $gate]
        if {$net_limit ne "" && $net_slew > $net_limit} {
          fail [format "clock slew %.1f ps on %s behind %s is over %.1f ps" $net_slew [$net getName] $gate $net_limit]
        }
        if {$worst_slew eq "" || $net_slew - $net_limit > [lindex $worst_slew 0] - [lindex $worst_slew 1]} {
          set worst_slew [list $net_slew $net_limit [$net getName]]
        }
        set gate_slew [expr {max($gate_slew, $net_slew)}]
        set gate_limit [expr {$gate_limit eq "" ? $net_limit : min($gate_limit, $net_limit)}]
      }
      if {[llength $sinks] == 0} {
        fail "register gate $gate clocks no register"
        record [format "%-48s %-9s %5d %5d %7.1f %7s %7s %7.1f %7s" $gate $clock $loads 0 $gate_time - - $gate_slew \
          [expr {$gate_limit eq "" ? "-" : [format %.1f $gate_limit]}]]
        continue
      }
      incr gated_sinks [llength $sinks]
      set sink_mean [mean [lmap name $sinks {set time_of($name)}]]
      set late [expr {$sink_mean - $domain_mean($clock)}]
      if {abs($late) >= abs($worst_late)} {
        set worst_late $late
        set worst_gate $gate
      }
      record [format "%-48s %-9s %5d %5d %7.1f %7.1f %7.1f %7.1f %7s" $gate $clock $loads [llength $sinks] \
        $gate_time $sink_mean $late $gate_slew [expr {$gate_limit eq "" ? "-" : [format %.1f $gate_limit]}]]
    }
    if {$worst_gate eq ""} {
      say [format "%d gates clock no sink" [dict size $gates]]
    } else {
      say [format "%d gates clock %d sinks, sink mean furthest from its domain mean by %.1f ps at %s" \
        [dict size $gates] $gated_sinks $worst_late $worst_gate]
    }
    if {$worst_slew ne ""} {
      say [format "%d nets behind the gates, worst clock slew %.1f ps against %.1f ps on %s" \
        [llength $net_lines] {*}$worst_slew]
    }
    record ""
    record "CLOCK SLEW ON THE NETS BEHIND REGISTER GATES (ps)"
    record [format "%-60s %7s %7s  %s" net slew limit gate]
    foreach line $net_lines {
      record $line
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
      if {![info exists clock_pin_of([[instance_of $pin] getName])]} {
        continue
      }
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
      if {![info exists clock_pin_of([[instance_of $pin] getName])]} {
        continue
      }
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
