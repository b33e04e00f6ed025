# Share of each threshold flavour among the logic cells of a database. SLVT is held to
# the specification's 25% of cells. Usage: openroad -exit -no_init scripts/check_flavours.tcl
# with FLAVOUR_DB set (default build/pd/final.odb), and SLVT_LIMIT in percent (default 25).
set database [expr {[info exists ::env(FLAVOUR_DB)] ? $::env(FLAVOUR_DB) : "build/pd/final.odb"}]
set limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 25.0}]
if {![file exists $database]} {
  puts "FAILED  $database does not exist"
  exit 1
}
read_db $database

set counts {R 0 L 0 SL 0}
set cells 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match FILLER* $name] || [string match TAPCELL* $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    lappend unknown $name
    continue
  }
  dict incr counts $flavour
  incr cells
}

set failed 0
if {[llength $unknown] > 0} {
  puts "FAILED  [llength $unknown] cells of no known flavour, first [lindex $unknown 0]"
  set failed 1
}
if {$cells == 0} {
  puts "FAILED  no logic cell in $database"
  exit 1
}
dict for {flavour count} $counts {
  puts [format "        %-3s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
if {$share <= $limit} {
  puts [format "ok      SLVT %.1f%% of %d cells, at most %.1f%%" $share $cells $limit]
} else {
  puts [format "FAILED  SLVT %.1f%% of %d cells, more than %.1f%%" $share $cells $limit]
  set failed 1
}
exit $failed
