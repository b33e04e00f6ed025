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
