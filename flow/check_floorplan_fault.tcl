set level $::env(LEVEL)
set placed_db build/$level/3_place.odb
set faulty_db build/check/${level}_faulty.odb
file mkdir build/check

set db [odb::dbDatabase_create]
odb::read_db $db $placed_db
set block [[$db getChip] getBlock]

# one macro turned, one cell moved onto a macro, one pin moved to the north edge
set macro {}
set cell {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {$macro eq ""} {
      set macro $inst
    }
  } elseif {$cell eq "" && [string match SDFH* [[$inst getMaster] getName]]} {
    set cell $inst
  }
}
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus FIRM
set box [$macro getBBox]
$cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]

set die [$block getDieArea]
set bterm [lindex [$block getBTerms] 0]
foreach bpin [$bterm getBPins] {
  foreach pin_box [$bpin getBoxes] {
    set layer [$pin_box getTechLayer]
    set width [expr {[$pin_box xMax] - [$pin_box xMin]}]
    set height [expr {[$pin_box yMax] - [$pin_box yMin]}]
    odb::dbBox_destroy $pin_box
    odb::dbBox_create $bpin $layer [expr {[$die xMax] / 2}] [expr {[$die yMax] - $height}] [expr {[$die xMax] / 2 + $width}] [$die yMax]
  }
}

odb::write_db $db $faulty_db
puts "faulty copy of $level written to $faulty_db"
