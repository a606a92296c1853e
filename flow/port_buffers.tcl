# port buffers
# The top's egress buffers stand in the 2 um strip east of the frame
# manager, where an upsized one found no site (DPL-0036 on output239).
# Every buffer on a port net is held as placed while timing is repaired,
# except on the clock: held there, the slice's clock root buffers lost their
# supply connections. The port nets themselves are held too: with the buffer
# held, the port net has no load that a repair may move, and the slice's
# route stage stopped when hold repair chose the input coef_value[38]
# (RSZ-3009, insert_buffer with no loads); holding the net sends the repair
# past the port buffer.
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
set port_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
    lappend port_nets [$net getName]
  }
}
if {[llength $port_nets] > 0} {
  set_dont_touch [get_nets $port_nets]
}
