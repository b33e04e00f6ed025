# Writes one line per placed instance (unit, kind, box in um) for scripts/layout_image.py.
# Usage: openroad -exit -no_init scripts/layout_boxes.tcl  with ODB_FILE and BOX_FILE set
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set out [open $::env(BOX_FILE) w]

set die [$block getDieArea]
puts $out "die - [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match "*TAPCELL*" [$master getName]] || [string match "FILLER*" [$master getName]] || [string match "DECAP*" [$master getName]]} {
    continue
  } else {
    set kind cell
  }
  set name [$inst getName]
  set unit [lindex [split $name "/."] 0]
  if {![string match "u_*" $unit]} {
    set unit top
  }
  set box [$inst getBBox]
  puts $out "$unit $kind [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
}
close $out
