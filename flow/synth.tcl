yosys -import
package require json
source flow/platform.tcl

set out_dir [expr {[info exists ::env(PD_DIR)] ? $::env(PD_DIR) : "build/pd"}]
file mkdir $out_dir/reports

# SOURCES
set design_file [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set handle [open $design_file]
set design [json::json2dict [read $handle]]
close $handle
set top [dict get $design top]

# Kit cells and macros are black boxes, so that the wrappers can name them.
foreach lib [concat $synth_libs $macro_libs] {
  read_liberty -lib -ignore_miss_func $lib
}
read_slang --keep-hierarchy --ignore-assertions -D SYNTHESIS --top $top {*}[dict get $design files]
hierarchy -check -top $top

# GENERIC SYNTHESIS
# Every unit keeps its module, so that cells can be counted by unit and the
# placed instances carry the unit in their names.
# State machines keep their encoding and register names (no fsm recoding), so
# that the final netlist's registers pair with the RTL's one by one.
synth -nofsm -top $top -run :fine
opt -full
synth -top $top -run fine:check

# Register cells take the name of the register they hold.
splitnets
yosys rename -wire {t:$_*DFF*}

# MAPPING
# Flops from the SS RVT library alone; logic from LVT and RVT.
set dff_lib [lindex $libs(SS,R) 0]
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $dff_lib {*}$dont_use_args
opt

set abc_libs {}
foreach lib $synth_libs {
  lappend abc_libs -liberty $lib
}
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx4_ASAP7_75t_R"
puts $handle "set_load 10.0"
close $handle
abc -D 1000 -constr $constraints {*}$abc_libs {*}$dont_use_args -dont_use SDF* -dont_use ICG*
opt_clean -purge

setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge
check -assert -mapped

# REPORTS
set stat_libs {}
foreach lib [concat $synth_libs $macro_libs] {
  lappend stat_libs -liberty $lib
}
tee -q -o $out_dir/reports/synth_stat.txt stat {*}$stat_libs -top $top
tee -q -o $out_dir/reports/synth_stat.json stat -json {*}$stat_libs -top $top

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v

# CELLS BY UNIT
# Leaf cells and their area under each unit instance of the top, wrappers included.
set handle [open $out_dir/reports/synth_stat.json]
set modules [dict get [json::json2dict [read $handle]] modules]
close $handle

set cell_area {}
foreach lib $synth_libs {
  set handle [open $lib]
  set cell ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
    } elseif {$cell ne "" && [regexp {^\s*area\s*:\s*([0-9.]+)} $line -> area]} {
      dict set cell_area $cell $area
      set cell ""
    }
  }
  close $handle
}

proc unit_total {modules cell_area module} {
  set cells 0
  set area 0.0
  dict for {type count} [dict get $modules "\\$module" num_cells_by_type] {
    if {[dict exists $modules "\\$type"]} {
      lassign [unit_total $modules $cell_area $type] sub_cells sub_area
      incr cells [expr {$count * $sub_cells}]
      set area [expr {$area + $count * $sub_area}]
    } elseif {[dict exists $cell_area $type]} {
      incr cells $count
      set area [expr {$area + $count * [dict get $cell_area $type]}]
    }
  }
  return [list $cells $area]
}

set handle [open $out_dir/reports/synth_units.txt w]
puts $handle [format "%-12s %8s %10s" unit cells "area um2"]
set all_cells 0
set all_area 0.0
dict for {type count} [dict get $modules "\\$top" num_cells_by_type] {
  if {[dict exists $modules "\\$type"]} {
    set unit [lindex [split $type .] end]
    lassign [unit_total $modules $cell_area $type] cells area
    puts $handle [format "%-12s %8d %10.1f" $unit $cells $area]
  } else {
    lassign [list $count [expr {$count * [dict get $cell_area $type]}]] cells area
  }
  incr all_cells $cells
  set all_area [expr {$all_area + $area}]
}
puts $handle [format "%-12s %8d %10.1f" total $all_cells $all_area]
puts $handle "Standard cells only, macros excluded. Flops before the scan swap."
close $handle
