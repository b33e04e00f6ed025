set database [expr {[info exists ::env(MACRO_DB)] ? $::env(MACRO_DB) : "build/pd/final.odb"}]
set macro_masters {fakeram_256x64 fakeram7_256x34 fakeram7_64x28}
set macro_count 14

# Only the divider gates may stand between a macro and its clock port. A macro behind a
# register gate is clocked only when that gate's group loads, so it reads stale words
# and drops writes.
set divider_gates {u_clkgen/u_div2_gate/u_cell clk_div2 u_clkgen/u_div4_gate/u_cell clk_div4}
set macro_clocks {u_buffer/* clk_div2 u_refill/* clk_core u_sched/* clk_div4}

proc finish {status message} {
  puts "MACRO CLOCKS $status $message"
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

if {![file exists $database]} {
  finish FAIL "$database does not exist"
}
if {[catch {read_db $database} message]} {
  finish FAIL "cannot read $database: $message"
}
set block [ord::get_db_block]

# Walks from a clock pin back to the port that drives it. Returns the port, the clock
# that the nearest divider gate generates (else the port's), the cells from the port on
# and the first fault, which is empty for a clean path. The walk goes on through a
# forbidden cell where it can, so that the whole path is printed.
proc clock_path {iterm} {
  global divider_gates
  set cells {}
  set clock ""
  set problem ""
  for {set step 0} {$step < 500} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      if {$problem eq ""} {
        set problem "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not connected"
      }
      return [list "" "" $cells $problem]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
        if {$clock eq ""} {
          set clock $port
        }
        return [list $port $clock $cells $problem]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      if {$problem eq ""} {
        set problem "net [$net getName] has no driver"
      }
      return [list "" "" $cells $problem]
    }
    set inst [$driver getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set cells [linsert $cells 0 $name]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set iterm [$inst findITerm A]
    } elseif {[dict exists $divider_gates $name]} {
      if {$clock eq ""} {
        set clock [dict get $divider_gates $name]
      }
      set iterm [$inst findITerm CLK]
    } else {
      if {$problem eq ""} {
        set problem "passes $name ($master), which is neither a clock buffer, an inverter nor a divider gate"
      }
      set iterm [$inst findITerm CLK]
      if {$iterm eq "NULL"} {
        set iterm [$inst findITerm A]
      }
    }
    if {$iterm eq "NULL"} {
      if {$problem eq ""} {
        set problem "$name ($master) has no clock input"
      }
      return [list "" "" $cells $problem]
    }
  }
  return [list "" "" $cells "no port within $step cells"]
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]

# PATHS
set passed 0
foreach inst $macros {
  set name [$inst getName]
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL"} {
    puts "FAILED  $name has no clk pin"
    continue
  }
  lassign [clock_path $iterm] port clock cells problem
  set path [join [concat $port $cells] " > "]
  set expected ""
  foreach {pattern wanted} $macro_clocks {
    if {[string match $pattern $name]} {
      set expected $wanted
      break
    }
  }
  if {$problem eq "" && $port ne "clk_core"} {
    set problem "reaches port $port, not clk_core"
  }
  if {$problem eq "" && $clock ne $expected} {
    set problem "is clocked by $clock, not [expr {$expected eq "" ? "a known clock" : $expected}]"
  }
  if {$problem eq ""} {
    puts [format "ok      %-28s %-9s %s" $name $clock $path]
    incr passed
  } else {
    puts [format "FAILED  %-28s %s" $name $problem]
    puts [format "        %-28s %-9s %s" "" "" $path]
  }
}

if {[llength $macros] != $macro_count} {
  finish FAIL "$passed of $macro_count, [llength $macros] macros in $database"
}
if {$passed != $macro_count} {
  finish FAIL "$passed of $macro_count"
}
finish PASS "$passed of $macro_count"
