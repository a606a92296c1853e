set source_db $::env(SOURCE_DB)
set faulty_db $::env(FAULTY_DB)
file mkdir [file dirname $faulty_db]

set db [odb::dbDatabase_create]
odb::read_db $db $source_db
set block [[$db getChip] getBlock]

# one macro moved 2 um east, its status kept
set macro NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro $inst
    break
  }
}
if {$macro eq "NULL"} {
  puts "no macro in $source_db"
  exit 1
}
set status [$macro getPlacementStatus]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x + 2 * [$block getDbUnitsPerMicron]}] $y
$macro setPlacementStatus $status

odb::write_db $db $faulty_db
puts "[$macro getName] moved by 2 um in $faulty_db"
