set level $::env(LEVEL)
set stage $::env(STAGE)
file mkdir build/check

# a constraint on a port that does not exist, and outputs left without a delay
set sdc [open build/check/${level}_faulty.sdc w]
set original [open flow/constraints/${level}_func.sdc]
foreach line [split [read $original] \n] {
  if {![string match set_output_delay* $line]} {
    puts $sdc $line
  }
}
close $original
puts $sdc "set_input_delay 100 -clock clk \[get_ports no_such_port\]"
close $sdc

# a macro moved off the grid and left unfixed, and one cell's supply pin cut
set db [odb::dbDatabase_create]
odb::read_db $db build/$level/$stage.odb
set block [[$db getChip] getBlock]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getOrigin] x y
    $inst setPlacementStatus PLACED
    $inst setOrigin [expr {$x + 1}] $y
    break
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm disconnect
        break
      }
    }
    break
  }
}
odb::write_db $db build/check/${level}_faulty.odb
puts "faulty copies of $level written to build/check"
