source flow/platform.tcl
set_thread_count 8

# WIRES OF A ROUTED DATABASE FOR THE ECO
# Extraction has a session of its own: it drops the router's patches from the wires in
# memory, and a detailed route in the same session then finds every wire in conflict.
set build_dir [expr {[info exists ::env(PD_DIR)] ? $::env(PD_DIR) : "build/pd"}]
set design $::env(ECO_DB)
read_db $build_dir/$design.odb
read_libraries SS

# The kit has one set of extraction rules, so both corners read the same wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/$design.spef
