source flow/platform.tcl
set_thread_count 8

# Timing view of one corner. Each corner takes a session of its own, because with
# several loaded the fast view gets the slow clock-to-output.
set build_dir [expr {[info exists ::env(PD_DIR)] ? $::env(PD_DIR) : "build/pd"}]
set corner $::env(VIEW_CORNER)
read_db $build_dir/final.odb
read_libraries $corner
read_spef $build_dir/final_$corner.spef

# The view is written from a copy of the SDC without its driving cell, which the
# view would otherwise count into every arc from a port.
set source [open constraints/func.sdc]
set text [read $source]
close $source
set view_sdc $build_dir/view_func_$corner.sdc
set handle [open $view_sdc w]
puts $handle [regsub -all -line {^set_driving_cell .*$} $text {}]
close $handle
set ::clock_tree_built 1
read_sdc $view_sdc

# TIMING VIEW
write_timing_model -library_name fsr_$corner -cell_name fsr $build_dir/fsr_$corner.lib

# SLACK OF THE CORNER
# The functional SDC itself, driving cell included, with the routed wires: worst and
# total negative slack by clock.
read_sdc constraints/func.sdc
file mkdir $build_dir/reports
set handle [open $build_dir/reports/slack_$corner.txt w]
foreach side {max min} {
  foreach clock {clk_core clk_div2 clk_div4 hclk} {
    set worst 0.0
    set total 0.0
    set count 0
    foreach path [find_timing_paths -path_delay $side -path_group $clock \
                    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
      set worst [expr {min($worst, [$path slack])}]
      set total [expr {$total + [$path slack]}]
      incr count
    }
    puts $handle [format "%-9s %-5s WNS %8.1f ps  TNS %10.1f ps  %5d endpoints" $clock \
      [dict get {max setup min hold} $side] [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $count]
  }
}
close $handle
puts [exec cat $build_dir/reports/slack_$corner.txt]
