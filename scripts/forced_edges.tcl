source flow/platform.tcl
source flow/eco_common.tcl
set_thread_count 2

set database [expr {[info exists ::env(FORCED_DB)] ? $::env(FORCED_DB) : "build/pd/final.odb"}]
set spef [expr {[info exists ::env(FORCED_SPEF)] ? $::env(FORCED_SPEF) : "build/pd/final_SS.spef"}]

proc finish {status message} {
  puts "FORCED EDGES $status $message"
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

foreach file [list $database $spef] {
  if {![file exists $file]} {
    finish FAIL "$file does not exist"
  }
}

# SLOW CORNER, FUNCTIONAL MODE
read_db $database
read_libraries SS
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# FORCED EDGES
# While rst is high both divider gates are open, so clk_div2 and clk_div4 take an edge at
# every clk_core edge, one to three cycles after the last regular one. At the first of
# them rst has been high for one clk_core period only, so the macro enables must reach
# their low state from the reset synchronizer in that period.
set reset_flop [get_cells -quiet u_clkgen/u_reset_sync/q*]
if {[llength $reset_flop] != 1} {
  finish FAIL "found [llength $reset_flop] reset synchronizer output registers, expected 1"
}
set reset_clock [get_pins [get_full_name $reset_flop]/CLK]

set enables [get_pins -quiet {u_buffer/u_bank*/u_ram/ce_in u_sched/u_rate_*/u_ram/ce_in}]
if {[llength $enables] != 12} {
  finish FAIL "found [llength $enables] bank and rate RAM enable pins, expected 12"
}

set worst ""
set failed 0
foreach pin $enables {
  set path [lindex [find_timing_paths -path_delay max -from $reset_clock -to $pin -group_path_count 1] 0]
  if {$path eq ""} {
    puts "no timed path from the reset synchronizer to [get_full_name $pin]"
    incr failed
    continue
  }
  set slack [sta::time_sta_ui [$path slack]]
  puts [format "rst to %-40s slack %8.1f ps" [get_full_name $pin] $slack]
  if {$slack < 0.0} {
    incr failed
  }
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
if {$failed > 0} {
  finish FAIL "$failed of 12 macro enables are not held low in time at a forced edge"
}

# PATHS THAT THE ENABLES MAKE SAFE
# The write row and the rate port are timed with multicycles. At a forced edge they have one
# clk_core period, which they need not meet because the enables are low there.
set write_row [get_cells {u_buffer/write_word* u_buffer/write_par* u_buffer/write_sync* u_buffer/write_flow*}]
set rate_port [get_cells {u_ahb/rate_ce* u_ahb/rate_we* u_ahb/rate_page* u_ahb/rate_addr* u_ahb/rate_wdata*}]
set_multicycle_path -setup 1 -start -from $write_row -to [get_clocks clk_div2]
set_multicycle_path -hold 0 -start -from $write_row -to [get_clocks clk_div2]
set_multicycle_path -setup 1 -start -from $rate_port -to [get_clocks clk_div4]
set_multicycle_path -hold 0 -start -from $rate_port -to [get_clocks clk_div4]
foreach {name cells clock} [list "write row" $write_row clk_div2 "rate port" $rate_port clk_div4] {
  set path [lindex [find_timing_paths -path_delay max -from $cells -to [get_clocks $clock] -group_path_count 1] 0]
  if {$path eq ""} {
    finish FAIL "no timed path from the $name to $clock"
  }
  puts [format "%-9s in one clk_core period   slack %8.1f ps at %s (not taken, enables low)" \
    $name [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
}

finish PASS [format "12 macro enables held low at the forced edges, worst slack %.1f ps" $worst]
