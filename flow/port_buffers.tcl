# port buffers
# The top's egress buffers stand in the 2 um strip east of the frame
# manager, where an upsized one found no site (DPL-0036 on output239).
# Every buffer on a port net is held as placed while timing is repaired,
# except on the clock: held there, the slice's clock root buffers lost their
# supply connections.
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend port_buffers [$inst getName]
    }
  }
}
if {[llength $port_buffers] > 0} {
  set_dont_touch [get_cells $port_buffers]
}
