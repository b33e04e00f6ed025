source flow/platform.tcl
set_thread_count 8

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries SS
set build_dir [expr {[info exists ::env(PD_DIR)] ? $::env(PD_DIR) : "build/pd"}]
read_verilog $build_dir/synth.v
link_design fsr

# ABC's buffers go, so that placement and repair size the nets from the real loads.
remove_buffers

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same drive. SDFH has the same inverted output,
# so the function is unchanged with the scan enable low. Scan inputs and enables stay
# open until placement stitches the chains, because a net of 12,000 scan enables
# stalls the timing-driven placer's repair.
foreach {plain scan} $scan_twins {
  set twin(${plain}_ASAP7_75t_R) [$db findMaster ${scan}_ASAP7_75t_R]
}
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![info exists twin($master_name)]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin($master_name) $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  incr swapped
}
puts "scan flops: $swapped"

# CORE SIZE
# Standard cells and macros over the core give 52% at the start, in an outline
# twice as tall as wide.
set std_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set std_area [expr {$std_area + $area}]
  }
}
set utilization 0.52
set site_width 0.054
set row_height 0.270
set core_width [expr {sqrt(($std_area + $macro_area) / $utilization / 2.0)}]
set core_width [expr {ceil($core_width / (2 * $site_width)) * 2 * $site_width}]
set core_height [expr {ceil(2.0 * $core_width / (2 * $row_height)) * 2 * $row_height}]
puts [format "cell area %.0f um2, macro area %.0f um2, core %.3f x %.3f um" \
  $std_area $macro_area $core_width $core_height]

# The margin leaves room for the pins outside the rows, on whole row pairs.
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# MACROS
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $pattern: [llength $found] matches"
  }
  return [lindex $found 0]
}

proc macro_width {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

# Macro origins go on the 0.048 um M4 track pitch, rounded down, so that the pins
# land on tracks and no macro crosses the core's top edge.
proc on_track {y} {
  return [expr {floor($y / 0.048 + 1e-6) * 0.048}]
}

# Buffer banks: two columns across the core, each bank's pin edge facing a shared
# channel. Bank 0 is mirrored, so its pins lie on its east edge. The channel holds
# the buffer's registers, the read capture and the hold buffers of the macro inputs.
# The east side gets the wider strip, because the refill and the calendar RAMs
# share it, and the rows between bank 1 and the calendar RAMs must stay 14 um long.
set channel 20.0
set halo 1.08

# Stacked macros stand 20 M4 pitches apart. Flush, the lowest pin of the upper
# macro sits against the obstruction of the lower one and the router leaves an
# M4 spacing fault there that it cannot clear.
set stack_gap 0.96
set data_width [macro_width [find_macro u_buffer/u_bank0_data0/*]]
set east_width [expr {max(32.0, ($core_width - 2 * $data_width - $channel) / 2.0)}]
set west_width [expr {$core_width - 2 * $data_width - $channel - $east_width}]
set bank0_edge [expr {$margin + $west_width + $data_width}]
set bank1_edge [expr {$bank0_edge + $channel}]

set y [on_track $margin]
foreach lane {data0 data1 data2 data3 side} {
  set bank0 [find_macro u_buffer/u_bank0_${lane}/*]
  set bank1 [find_macro u_buffer/u_bank1_${lane}/*]
  place_macro -macro_name [$bank0 getName] -orientation MY \
    -location [list [expr {$bank0_edge - [macro_width $bank0]}] $y]
  place_macro -macro_name [$bank1 getName] -orientation R0 \
    -location [list $bank1_edge $y]
  set y [on_track [expr {$y + [macro_height $bank0] + $stack_gap}]]
}

# Calendar RAMs flush with the east edge at mid-height, pins facing the refill.
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set middle [expr {$margin + $core_height / 2.0}]
set calendar_a [find_macro u_refill/u_cal_a/*]
set calendar_b [find_macro u_refill/u_cal_b/*]
place_macro -macro_name [$calendar_a getName] -orientation R0 \
  -location [list [expr {$core_right - [macro_width $calendar_a]}] [on_track $middle]]
place_macro -macro_name [$calendar_b getName] -orientation R0 \
  -location [list [expr {$core_right - [macro_width $calendar_b]}] [on_track [expr {$middle - [macro_height $calendar_b] - $stack_gap}]]]

# Rate RAMs in the north-east corner beside the scheduler and the AHB unit.
set rate_a [find_macro u_sched/u_rate_a/*]
set rate_b [find_macro u_sched/u_rate_b/*]
place_macro -macro_name [$rate_a getName] -orientation R0 \
  -location [list [expr {$core_right - [macro_width $rate_a]}] [on_track [expr {$core_top - [macro_height $rate_a]}]]]
place_macro -macro_name [$rate_b getName] -orientation R0 \
  -location [list [expr {$core_right - [macro_width $rate_b]}] [on_track [expr {$core_top - [macro_height $rate_a] - [macro_height $rate_b] - $stack_gap}]]]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ROWS AND TAPS
# The halo keeps cells off the macro edges, and rows shorter than 14 um beside a
# macro are removed, since they would get no tap.
tapcell -distance 25 -halo_width_x $halo -halo_width_y $halo -row_min_width 14 \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# PINS
# Each edge's pins are spread evenly along the core span in port order: ingress on
# the west edge with clk_core at mid-height, egress on the east edge, the AHB port
# on the north edge with hclk in its middle, and the test and reset pins on the
# south edge. West and east pins are on M4, north and south pins on M5.
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Pin centres go on the M4 and M5 tracks (0.012 um offset, 0.048 um pitch), half a
# pin length inside the die edge, so that each pin ends on the edge.
proc spread_pins {pins edge from to} {
  global die_width die_height
  set step [expr {($to - $from) / [llength $pins]}]
  set along [expr {$from + $step / 2.0}]
  foreach pin $pins {
    set track [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
    switch $edge {
      west  { set location [list 0.042 $track] }
      east  { set location [list [expr {$die_width - 0.042}] $track] }
      south { set location [list $track 0.042] }
      north { set location [list $track [expr {$die_height - 0.042}]] }
    }
    if {$edge in {west east}} {
      place_pin -pin_name $pin -layer M4 -location $location -pin_size {0.084 0.024}
    } else {
      place_pin -pin_name $pin -layer M5 -location $location -pin_size {0.024 0.084}
    }
    set along [expr {$along + $step}]
  }
}

set ingress [concat in_valid in_start [bus in_data 128] [bus in_parity 8] in_ready]
set ingress [linsert $ingress [expr {[llength $ingress] / 2}] clk_core]
spread_pins $ingress west $margin $core_top

set egress [concat eg_req_valid [bus eg_req_pos 8] eg_valid eg_first [bus eg_data 132]]
spread_pins $egress east $margin $core_top

set host [concat hresetn ahb_hsel [bus ahb_haddr 12] [bus ahb_htrans 2] ahb_hwrite [bus ahb_hsize 3] \
  [bus ahb_hburst 3] [bus ahb_hprot 4] [bus ahb_hwdata 32] ahb_hready ahb_hreadyout [bus ahb_hrdata 32] ahb_hresp irq]
set host [linsert $host [expr {[llength $host] / 2}] hclk]
spread_pins $host north $margin $core_right

set test [concat rst_core_n test_mode scan_en [bus scan_in 8] [bus scan_out 8]]
spread_pins $test south $margin $core_right

write_db $build_dir/floorplan.odb
