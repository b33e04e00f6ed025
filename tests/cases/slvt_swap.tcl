set database [expr {[info exists ::env(FLAVOUR_DB)] ? $::env(FLAVOUR_DB) : "build/pd/final.odb"}]
read_db $database
set db [ord::get_db]

# LOGIC CELLS WITH AN SLVT TWIN
# Cells are counted as the flavour check counts them. Flops, latches and clock gates keep
# their flavour, so only logic cells are swapped.
set cells 0
set slvt 0
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match FILLER* $name] || [string match TAPCELL* $name]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
    continue
  }
  if {[regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base] && ![regexp {^(DFF|SDF|ICG|DHL|DLL)} $base]} {
    lappend candidates $inst $base
  }
}

# SWAP TO 40% SLVT
# A twin is taken only with the same footprint, so the placement stays legal.
set target [expr {int(ceil(0.40 * $cells))}]
foreach {inst base} $candidates {
  if {$slvt >= $target} {
    break
  }
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL" || $twin eq ""} {
    continue
  }
  set master [$inst getMaster]
  if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    continue
  }
  if {[$inst swapMaster $twin]} {
    incr slvt
  }
}
if {$slvt < $target} {
  puts "slvt_swap: only $slvt of $cells cells could be made SLVT, $target wanted"
  exit 1
}
puts [format "slvt_swap: %d of %d cells are SLVT (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

write_db $database
