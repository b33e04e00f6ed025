source flow/platform.tcl

set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set mode $::env(HANDOFF_MODE)
set sdc_file $handoff_dir/fsr_$mode.sdc
set failures 0

proc fail {text} {
  global failures
  puts "FAILED  $text"
  incr failures
}

# TEXT OF THE SDC
# The integrator has no sign-off helper, and times and loads are taken in ps and fF.
set handle [open $sdc_file]
set text [read $handle]
close $handle
foreach line [regexp -all -inline -line {^\s*source\M.*$} $text] {
  fail "sources a file: $line"
}
if {[regexp {at_mean_arrival|clock_arrival} $text]} {
  fail "calls the sign-off helper"
}
if {![regexp -line {^set_units -time ps -capacitance fF$} $text]} {
  fail "units are not given as ps and fF"
}

# Every command of the committed SDC must come through, exceptions included.
set handle [open constraints/$mode.sdc]
set committed [read $handle]
close $handle
foreach command [lsort -unique [regexp -all -inline -line {^(?:create|set)_\w+} $committed]] {
  if {![regexp -line "^$command\\M" $text]} {
    fail "no $command"
  }
}

# NETLIST AND SDC
# OpenSTA alone reads them, as the integrator's timer would, without the database.
# Every warning counts, because a name that matches nothing is only a warning.
read_libraries SS
sta::redirect_string_begin
set status [catch {
  read_verilog $handoff_dir/fsr.v
  link_design fsr
  read_sdc $sdc_file
} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$status} {
  fail "read error: $message"
}
foreach line [regexp -all -inline -line {^(?:Warning|Error|\[WARNING|\[ERROR).*$} $log] {
  fail $line
}

# CLOCKS
# Each clock of the committed SDC, the divided ones as generated clocks.
foreach {line kind name} [regexp -all -inline -line {^(create_clock|create_generated_clock)\s.*-name\s+(\S+)} $committed] {
  set clock [sta::find_clock $name]
  if {$clock eq "NULL" || $clock eq ""} {
    fail "no clock $name"
  } elseif {[$clock is_generated] != ($kind eq "create_generated_clock")} {
    fail "$name is not made by $kind"
  }
}

if {$failures} {
  puts "fsr_$mode.sdc: $failures failures"
  exit 1
}
puts "fsr_$mode.sdc: every object found in fsr.v"
