#!/bin/sh
# openroad takes no arguments after its command file, so they travel in CASE_ARGS. \
exec env CASE_ARGS="$*" openroad -exit -no_init -threads 4 "$0"

set paths [expr {[info exists ::env(CASE_ARGS)] ? $::env(CASE_ARGS) : ""}]
if {[llength $paths] < 1 || [llength $paths] > 2} {
  puts "usage: tests/cases/macro_behind_gate.tcl \[INPUT.odb\] OUTPUT.odb"
  exit 1
}
set input [expr {[llength $paths] == 2 ? [lindex $paths 0] : "build/pd/final.odb"}]
set output [lindex $paths end]
read_db $input
set db [ord::get_db]
set block [ord::get_db_block]

# CALENDAR MACRO
set macro ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_refill/u_cal_a/* [$inst getName]]} {
    set macro $inst
  }
}
if {$macro eq ""} {
  puts "macro_behind_gate: no macro under u_refill/u_cal_a in $input"
  exit 1
}
set clock_pin [$macro findITerm clk]
set clock_net [$clock_pin getNet]
if {$clock_net eq "NULL"} {
  puts "macro_behind_gate: [$macro getName]/clk is not connected"
  exit 1
}

# GATE
set gate [odb::dbInst_create $block [$db findMaster ICGx2_ASAP7_75t_R] u_refill/u_cal_a_icg/u_cell]
set gated_net [odb::dbNet_create $block u_refill/u_cal_a_icg/gclk]
[$gate findITerm CLK] connect $clock_net
[$gate findITerm GCLK] connect $gated_net
$clock_pin disconnect
$clock_pin connect $gated_net

# The enable is the core run flag, not a tie cell, because the timer takes a gate with a
# constant enable for a constant and would carry no clock through it.
set enable_net ""
foreach inst [$block getInsts] {
  if {[string match u_clkgen/core_run* [$inst getName]] && [$inst findITerm QN] ne "NULL"} {
    set enable_net [[$inst findITerm QN] getNet]
    break
  }
}
if {$enable_net eq "" || $enable_net eq "NULL"} {
  puts "macro_behind_gate: no core run flag in $input"
  exit 1
}
[$gate findITerm ENA] connect $enable_net
[$gate findITerm SE] connect [[$block findBTerm scan_en] getNet]
[$gate findITerm VDD] connect [$block findNet VDD]
[$gate findITerm VSS] connect [$block findNet VSS]

# PLACEMENT
# The gate goes on the row of the macro's clock pin, just outside the macro on the pin's side.
set pin_box [$clock_pin getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set macro_box [$macro getBBox]
set width [[$gate getMaster] getWidth]
set gap [ord::microns_to_dbu 1.0]
if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
  set x [expr {[$macro_box xMin] - $gap - $width}]
} else {
  set x [expr {[$macro_box xMax] + $gap}]
}
set y $pin_y
set orient R0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {$pin_y >= [$row_box yMin] && $pin_y < [$row_box yMax]} {
    set y [$row_box yMin]
    set orient [$row getOrient]
    break
  }
}
$gate setOrient $orient
$gate setLocation $x $y
$gate setPlacementStatus PLACED

puts [format "macro_behind_gate: [$macro getName]/clk moved from [$clock_net getName] behind [$gate getName] at (%.2f, %.2f)" \
  [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
write_db $output
