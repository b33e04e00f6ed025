#!/bin/sh
# openroad takes no arguments after its command file, so they travel in CASE_ARGS. \
exec env CASE_ARGS="$*" openroad -exit -no_init -threads 4 "$0"

set words [expr {[info exists ::env(CASE_ARGS)] ? $::env(CASE_ARGS) : ""}]
set any_gate [expr {"--any-gate" in $words}]
set paths [lsearch -all -inline -not -exact $words --any-gate]
if {[llength $paths] < 1 || [llength $paths] > 2} {
  puts "usage: tests/cases/cut_gate_output.tcl \[--any-gate\] \[INPUT.odb\] OUTPUT.odb"
  exit 1
}
set input [expr {[llength $paths] == 2 ? [lindex $paths 0] : "build/pd/final.odb"}]
set output [lindex $paths end]
read_db $input
set block [ord::get_db_block]

# GATE
# A register gate is a clock gate outside u_clkgen. The divider gates are taken only
# with --any-gate, for a database of release 1.0.
set register_gates {}
set divider_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
    continue
  }
  if {[string match u_clkgen/* [$inst getName]]} {
    lappend divider_gates [$inst getName]
  } else {
    lappend register_gates [$inst getName]
  }
}
set candidates [lsort $register_gates]
if {[llength $candidates] == 0 && $any_gate} {
  set candidates [lsort $divider_gates]
}
if {[llength $candidates] == 0} {
  puts "cut_gate_output: no register clock gate outside u_clkgen in $input"
  exit 1
}
set gate [$block findInst [lindex $candidates 0]]

# CUT
# Every load of the gate's output moves to a new net that nothing drives.
set gated_net [[$gate findITerm GCLK] getNet]
set cut_net [odb::dbNet_create $block [$gated_net getName]_cut]
set moved {}
foreach iterm [$gated_net getITerms] {
  if {[$iterm getInst] eq $gate} {
    continue
  }
  lappend moved "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  $iterm disconnect
  $iterm connect $cut_net
}

puts "cut_gate_output: [$gate getName] of [llength $candidates] candidate(s), [llength $moved] load(s) of [$gated_net getName] moved to [$cut_net getName]"
foreach pin $moved {
  puts "  $pin"
}
write_db $output
