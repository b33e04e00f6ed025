source flow/platform.tcl
set_thread_count 8

set build_dir [expr {[info exists ::env(PD_DIR)] ? $::env(PD_DIR) : "build/pd"}]
read_db $build_dir/place.odb

# One corner a session: with several loaded, a divided clock takes the slow corner's
# latency up to its gate at the fast corner too, which asks for hold repair that the
# fast corner alone does not need. Fast-corner hold is repaired in flow/hold.tcl.
read_libraries SS
read_sdc constraints/func.sdc

# The scan enable stays free, as in placement, so that shift paths get hold repair.
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use [concat $dont_use_cells $flop_dont_use_cells]
set_routing_layers -signal [join $signal_layers -] -clock M4-M7

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 to M7,
# mostly on M5 at 19 ohm/um, so the tree builder is given M5.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set buffer_cell BUFx12f_ASAP7_75t_L

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
              [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc move_to {inst x y} {
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
}

proc clock_pin_of {inst} {
  if {[[$inst getMaster] isBlock]} {
    return [$inst findITerm clk]
  }
  return [$inst findITerm CLK]
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# DIVIDER GATES
# Each gate goes to the middle of its own sinks, so that its tree is short and its
# tap on the clk_core tree can be chosen freely. The clk_div2 gate sits in the bank
# channel at the height of the middle macro pair.
set div2_gate [$block findInst u_clkgen/u_div2_gate/u_cell]
set div4_gate [$block findInst u_clkgen/u_div4_gate/u_cell]

set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach iterm [[$block findNet clk_div4] getITerms] {
  if {[$iterm getInst] eq $div4_gate} {
    continue
  }
  lassign [pin_location $iterm] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr sinks
}
move_to $div4_gate [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]

set bank0_macro [$block findInst u_buffer/u_bank0_data0/u_ram]
set bank1_macro [$block findInst u_buffer/u_bank1_data0/u_ram]
set channel_x [expr {([microns [[$bank0_macro getBBox] xMax]] + [microns [[$bank1_macro getBBox] xMin]]) / 2}]
set lanes {data0 data1 data2 data3 side}
set row_y {}
foreach lane $lanes {
  lappend row_y [lindex [pin_location [clock_pin_of [$block findInst u_buffer/u_bank1_${lane}/u_ram]]] 1]
}
set spine_y [lindex $row_y 2]
move_to $div2_gate [expr {$channel_x - 2.0}] $spine_y
detailed_placement

# MACROS AND GATES OFF THE TREE
# The tree builder puts every macro and clock gate on one macro tree, which clocks
# them well ahead of the registers. Their clock pins are taken off here and hung
# on the finished register trees below.
set held {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match ICG* [$master getName]]} {
    continue
  }
  set iterm [clock_pin_of $inst]
  set net [[$iterm getNet] getName]
  set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  dict set held [$inst getName] $net
  disconnect_pin $net $pin
}
puts "clock pins held off the tree: [dict size $held]"

# TREE
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list [list BUFx8_ASAP7_75t_L $buffer_cell] \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
detailed_placement

proc nearest_register_pin {clock x y} {
  set best ""
  set best_distance 1e9
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lassign [pin_location $iterm] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $iterm
    }
  }
  return $best
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A macro gets its own buffer beside its clock pin, fed from the net that feeds the
# nearest register leaf buffer, so that it is clocked with that leaf's registers.
# Hung straight on the leaf net, its 25 fF pin would slow the leaf by about 60 ps.
proc hang_macro {inst clock} {
  global buffer_cell
  set iterm [clock_pin_of $inst]
  lassign [pin_location $iterm] x y
  set leaf_net [[nearest_register_pin $clock $x $y] getNet]
  set driver [driver_of $leaf_net]
  set feed $leaf_net
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set feed [[[$driver getInst] findITerm A] getNet]
  }
  set pin [get_pins [$inst getName]/clk]
  connect_pin [$feed getName] $pin
  set name [string map {/ _} [$inst getName]]
  insert_buffer -buffer_cell $buffer_cell -net [$feed getName] -load_pins $pin \
    -location [list [expr {$x - 2.0}] $y] -buffer_name clkbuf_$name -net_name clknet_$name
  puts "[$inst getName] hung on [$feed getName]"
}

foreach {name net} $held {
  if {$net eq "clk_div2" || [string match ICG* [[[$block findInst $name] getMaster] getName]]} {
    continue
  }
  hang_macro [$block findInst $name] $net
}

# CLK_DIV2 SPINE
# clk_div2 clocks only the ten bank macros, two at each macro row, facing each other
# across the channel. A buffer at the channel's middle drives one buffer per row,
# and each row buffer drives its two macros.
set row_pins {}
foreach lane $lanes {
  set pins {}
  foreach bank {0 1} {
    set pin [get_pins u_buffer/u_bank${bank}_${lane}/u_ram/clk]
    connect_pin clk_div2 $pin
    lappend pins $pin
  }
  lappend row_pins $pins
}
foreach lane $lanes y $row_y pins $row_pins {
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net clk_div2 -load_pins $pins \
    -location [list $channel_x $y] -buffer_name clkbuf_div2_$lane -net_name clknet_div2_$lane
}
insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -net clk_div2 -location [list $channel_x $spine_y] \
  -buffer_name clkbuf_div2_spine -net_name clknet_div2_spine
detailed_placement

# GATE TAPS
# Each gate starts on the leaf net nearest to it. The delay from its clock pin to
# its own sinks is then measured, and the gate moves to the clk_core tree net whose
# arrival lets its sinks meet the mean clk_core register arrival. A wire to the tap
# is counted at 0.3 ps/um.
set_propagated_clock [all_clocks]
foreach gate [list $div2_gate $div4_gate] {
  set iterm [clock_pin_of $gate]
  lassign [pin_location $iterm] x y
  connect_pin [[[nearest_register_pin clk_core $x $y] getNet] getName] \
    [get_pins [$gate getName]/CLK]
}
estimate_parasitics -placement

# A divided clock's registers are also reached from clk_core through its gate.
set divided_sinks [concat [all_registers -clock clk_div2 -clock_pins] [all_registers -clock clk_div4 -clock_pins]]
set core_sinks {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {$pin ni $divided_sinks} {
    lappend core_sinks $pin
  }
}
set core_mean [mean_arrival $core_sinks]

set tree_nets {}
foreach net [$block getNets] {
  if {[string match clknet_*clk_core [$net getName]] || [$net getName] eq "clk_core"} {
    lappend tree_nets $net
  }
}

foreach gate [list $div2_gate $div4_gate] clock {clk_div2 clk_div4} {
  set gate_pin [get_pins [$gate getName]/CLK]
  set gate_arrival [get_property $gate_pin arrival_max_rise]
  set sink_mean [mean_arrival [all_registers -clock $clock -clock_pins]]
  set wanted [expr {$gate_arrival - ($sink_mean - $core_mean)}]
  lassign [pin_location [clock_pin_of $gate]] x y

  set best ""
  set best_error 1e9
  foreach net $tree_nets {
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set distance 1e9
    foreach iterm [$net getITerms] {
      lassign [pin_location $iterm] px py
      set distance [expr {min($distance, abs($px - $x) + abs($py - $y))}]
    }
    set error [expr {abs([get_property $driver_pin arrival_max_rise] + 0.3 * $distance - $wanted)}]
    if {$error < $best_error} {
      set best_error $error
      set best $net
    }
  }
  disconnect_pin [[[clock_pin_of $gate] getNet] getName] $gate_pin
  connect_pin [$best getName] $gate_pin
  puts [format "%s: sinks %.1f ps against clk_core %.1f ps, gate wanted at %.1f ps, tapped on %s" \
    $clock $sink_mean $core_mean $wanted [$best getName]]
}
global_connect

# TIMING AFTER THE TREE
# Port budgets follow the tree, so the SDC is read again once the tree is built,
# with the wires estimated first: the budgets take their reference register from
# the clock arrivals as the SDC is read.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

proc clock_slack {clock side} {
  set worst 0.0
  set total 0.0
  foreach path [find_timing_paths -path_delay $side -path_group $clock \
                  -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    set slack [$path slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
  }
  return [format "%-9s %-5s WNS %8.1f ps  TNS %10.1f ps" $clock \
    [dict get {max setup min hold} $side] [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
}

proc slack_table {file} {
  set handle [open $file w]
  foreach side {max min} {
    foreach clock {clk_core clk_div2 clk_div4 hclk} {
      puts $handle [clock_slack $clock $side]
    }
  }
  close $handle
  puts [exec cat $file]
}

file mkdir $build_dir/reports
slack_table $build_dir/reports/cts_tree_slack_SS.txt
report_clock_latency > $build_dir/reports/cts_latency.rpt

# REPAIR
repair_timing -setup -repair_tns 100

# USEFUL SKEW
# Where setup still fails after repair, a leaf net whose registers capture a failing
# path gets one more buffer (about 20 ps) when every register on it keeps 45 ps on
# the paths it launches and is not already 40 ps late. Leaves with port registers or
# registers that cross to another clock stay as built, because their skew is
# budgeted. On an earlier placement this took the qctl bitmap update from -42 to -12 ps.
proc on_own_clock {pins} {
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      return 0
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set clock_pin [get_pins -quiet [$inst getName]/CLK]
    if {$clock_pin eq ""} {
      set clock_pin [get_pins [$inst getName]/clk]
    }
    set clocks [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
    if {$clocks ne "clk_core"} {
      return 0
    }
  }
  return 1
}

proc can_delay {leaf} {
  global core_mean
  set loads {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [$inst findITerm QN] eq "NULL"} {
      return {}
    }
    set name [$inst getName]
    set clock_pin [get_pins $name/CLK]
    if {[get_property $clock_pin arrival_max_rise] > $core_mean + 40.0} {
      return {}
    }
    set launch [get_pins $name/QN]
    if {[get_property $launch slack_max] < 45.0} {
      return {}
    }
    if {![on_own_clock [get_fanin -to [get_pins $name/D] -startpoints_only -flat]] ||
        ![on_own_clock [get_fanout -from $launch -endpoints_only -flat]]} {
      return {}
    }
    lappend loads $clock_pin
  }
  return $loads
}

foreach pass {1 2} {
  estimate_parasitics -placement
  set leaves {}
  foreach path [find_timing_paths -path_delay max -path_group clk_core \
                  -group_path_count 5000 -endpoint_path_count 1 -slack_max 0.0] {
    set clock_pin [[[sta::sta_to_db_pin [$path pin]] getInst] findITerm CLK]
    if {$clock_pin ne "NULL"} {
      dict set leaves [[$clock_pin getNet] getName] 1
    }
  }
  set delayed 0
  foreach leaf [dict keys $leaves] {
    set loads [can_delay [$block findNet $leaf]]
    if {[llength $loads]} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $leaf -load_pins $loads \
        -buffer_name clkbuf_skew -net_name clknet_skew
      incr delayed
    }
  }
  puts "useful skew pass $pass: [dict size $leaves] leaves capture failing paths, $delayed delayed"
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100
}

repair_timing -hold -hold_margin 20
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
slack_table $build_dir/reports/cts_slack_SS.txt
set report $build_dir/reports/cts_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

write_db $build_dir/cts_slow.odb
