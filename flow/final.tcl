source flow/platform.tcl
set_thread_count 8

set build_dir [expr {[info exists ::env(PD_DIR)] ? $::env(PD_DIR) : "build/pd"}]
read_db $build_dir/eco_skew.odb
read_libraries SS
file mkdir $build_dir/reports $build_dir/logs

# FILL
# Plain fillers of every threshold flavour in use, because the filler placer keeps
# each flavour's implant. Decap cells added after routing can break spacing to wires.
set flavours {}
foreach lef $cell_lefs {
  regexp {_28_([A-Z]+)_1x_} [file tail $lef] -> flavour
  lappend flavours $flavour
}
set fillers {}
foreach flavour $flavours {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect

# DATABASE, DEF AND NETLIST
# These are written before extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/final.v

# LEF ABSTRACT
write_abstract_lef -bloat_occupied_layers $build_dir/fsr.lef

# PARASITICS
# The kit has one set of extraction rules, so both corners get the same wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {SS FF} {
  write_spef $build_dir/final_$corner.spef
}

# GDS
# The cells stay instances of the kit's own layouts, merged by KLayout from the DEF
# with the platform's layer map. The technology copy lists its LEF files by full path,
# because KLayout reads them relative to the DEF.
set layout_tech $build_dir/klayout.lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt --output $layout_tech \
  --lef-files [file normalize $tech_lef] {*}[lmap lef [concat $cell_lefs $macro_lefs] {file normalize $lef}] \
  --reference-dir [file normalize $build_dir]
set cell_gds [lmap flavour $flavours {file join $platform gds asap7sc7p5t_28_${flavour}_220121a.gds}]

# The fakeram macros have no layout, so their cells stay empty.
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=fsr -rd in_def=$build_dir/final.def \
  -rd in_files=[join $cell_gds] -rd seal_file= -rd out_file=$build_dir/final.gds \
  -rd tech_file=$layout_tech -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py > $build_dir/logs/stream.log 2>@1

# SLOW CORNER SLACK
# The SDC follows the parasitics, since the port budgets take their reference
# register from the clock arrivals as it is read.
read_spef $build_dir/final_SS.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set handle [open $build_dir/reports/final_SS.txt w]
foreach side {max min} {
  foreach clock {clk_core clk_div2 clk_div4 hclk} {
    set worst 0.0
    set total 0.0
    foreach path [find_timing_paths -path_delay $side -path_group $clock \
                    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
      set worst [expr {min($worst, [$path slack])}]
      set total [expr {$total + [$path slack]}]
    }
    puts $handle [format "%-9s %-5s WNS %8.1f ps  TNS %10.1f ps" $clock \
      [dict get {max setup min hold} $side] [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
  }
}
close $handle
puts [exec cat $build_dir/reports/final_SS.txt]
report_checks -path_delay max -group_path_count 5 -digits 1 > $build_dir/reports/final_timing_SS.rpt
report_design_area

# THRESHOLD FLAVOURS
# Share of each flavour among the logic cells, since SLVT is limited to 25% of them.
set counts {}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [lsearch -exact $physical_only $master] >= 0} {
    continue
  }
  regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour
  dict incr counts $flavour
  incr cells
}
set handle [open $build_dir/reports/final_flavours.txt w]
dict for {flavour count} $counts {
  puts $handle [format "%-3s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $handle
puts [exec cat $build_dir/reports/final_flavours.txt]
