source flow/platform.tcl
set_thread_count 2

set database [expr {[info exists ::env(HANDOFF_DB)] ? $::env(HANDOFF_DB) : "build/pd/final.odb"}]
set parasitics [expr {[info exists ::env(HANDOFF_SPEF)] ? $::env(HANDOFF_SPEF) : "build/pd/final_SS.spef"}]
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set mode $::env(HANDOFF_MODE)

read_db $database
read_libraries SS
read_spef $parasitics

# SDC OF THE MODE
# The committed SDC picks the reference register of its port budgets from the clock
# arrivals as it is read, so it is read on the final wires. The timer writes it back
# with that register named, and the sign-off helper is no longer needed.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
file mkdir $handoff_dir
set sdc_file $handoff_dir/fsr_$mode.sdc
write_sdc -no_timestamp $sdc_file

# UNITS
# write_sdc gives bare numbers in the session's units, which the cell Liberty sets.
# A set_units line after the design name lets the integrator's timer check them.
set units "set_units -time [sta::unit_scale_abbrev_suffix time] -capacitance [sta::unit_scale_abbrev_suffix capacitance]"
set handle [open $sdc_file]
set text [read $handle]
close $handle
if {![regsub -line {^current_design fsr$} $text "&\n$units" text]} {
  error "no current_design line in $sdc_file"
}
set handle [open $sdc_file w]
puts -nonewline $handle $text
close $handle
