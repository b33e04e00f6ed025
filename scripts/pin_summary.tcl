# Pins of the final database by die edge: count, layer, span and pitch, and the two
# clock pins, for the integration notes.
read_db [expr {[info exists ::env(ODB_FILE)] ? $::env(ODB_FILE) : "build/pd/final.odb"}]
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
puts [format "die %.3f x %.3f um, %.0f um2" $width $height [expr {$width * $height}]]

# EDGES
set edges {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    error "port [$bterm getName] has [llength $pins] pins"
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set distances [list west $x east [expr {$width - $x}] south $y north [expr {$height - $y}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  set along [expr {$edge in {west east} ? $y : $x}]
  dict lappend edges $edge [list $along $layer [$bterm getName]]
  if {[$bterm getName] in {clk_core hclk}} {
    puts [format "%s on the %s edge at %.3f um" [$bterm getName] $edge $along]
  }
}
foreach edge {west east north south} {
  if {![dict exists $edges $edge]} {
    error "no pin on the $edge edge"
  }
  set pins [lsort -real -index 0 [dict get $edges $edge]]
  set first [lindex $pins 0 0]
  set last [lindex $pins end 0]
  set layers [lsort -unique [lmap pin $pins {lindex $pin 1}]]
  puts [format "%-5s %3d pins on %s from %.3f to %.3f um, pitch %.3f um" $edge [llength $pins] \
    [join $layers ","] $first $last [expr {($last - $first) / max(1, [llength $pins] - 1)}]]
}
