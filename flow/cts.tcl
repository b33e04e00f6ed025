source flow/platform.tcl
set_thread_count 8

set build_dir [expr {[info exists ::env(PD_DIR)] ? $::env(PD_DIR) : "build/pd"}]
read_db $build_dir/cts_split.odb
source flow/cts_common.tcl

# CLOCK GATES
# Each gate goes to the centroid of its own sinks, so that its subtree is short and its
# tap on the parent tree can be chosen freely. The clk_div2 gate sits in the bank
# channel at the height of the middle macro pair.
set div2_gate [$block findInst u_clkgen/u_div2_gate/u_cell]
set div4_gate [$block findInst u_clkgen/u_div4_gate/u_cell]

set register_gates [register_gate_list]
puts "register gates: [llength $register_gates]"

# A gate whose sinks still spread over more than 40 um after the split gets a buffered
# subtree from the tree builder. The others drive their sinks directly.
set clock_nets {clk_core clk_div4 hclk}
foreach gate $register_gates {
  if {[size_and_center $gate] > 40.0} {
    lappend clock_nets [[[$gate findITerm GCLK] getNet] getName]
  }
}
puts "register gates with a buffered subtree: [expr {[llength $clock_nets] - 3}]"

move_to $div4_gate {*}[sink_centroid $div4_gate]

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

# MACROS AND DIVIDER GATES OFF THE TREE
# The tree builder puts every macro and divider gate on one macro tree, which clocks
# them well ahead of the registers. Their clock pins are taken off here and hung
# on the finished register trees below. Register gates stay on, so that the builder
# gives each its own subtree first; each is tapped again further down.
set held {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && $inst ne $div2_gate && $inst ne $div4_gate} {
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
# Only the root nets and the spread gated nets are listed, so the builder puts no buffer
# below a compact register gate. Left to build under every gate, it added two buffer
# levels there and then delayed every ungated branch to match, about 90 ps more insertion
# on a trial placement. The gates are tapped to their sinks' need in flow/cts_taps.tcl.
# The names go as a plain string, because a list braces the escaped ones and the builder
# then finds no such net.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list [list BUFx8_ASAP7_75t_L $buffer_cell] \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -clk_nets [join $clock_nets " "]
detailed_placement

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

write_db $build_dir/cts_tree.odb
