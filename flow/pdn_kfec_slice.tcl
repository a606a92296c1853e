add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails and straps
# The M5 and M6 straps are the supply pins that the top lands on.
define_pdn_grid -name core -voltage_domains CORE -pins {M5 M6}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# straps at row ends
# The M2 rails carry a clock or port buffer's current only a short way, and
# rows stop 1 um short of every macro, so the regular pitch can leave a row
# end 5 um from the nearest strap that reaches its rails. Every row end with
# no regular pair in its last 1.5 um gets a pair 0.5 um in from the end. A
# new pair keeps 0.3 um from a regular one, because pdngen drops a strap
# without a warning when it stands 0.11 um from another. Until the seventh
# pass the reach was 2.5 um: the channel west of g_set[1]'s second bank then
# had its nearest pair 2.2 um in, and an SRAM clock buffer 0.7 um from that
# row end drew its current through one via stack 1.7 um east of it, the
# slice's worst drop (0.486% at 980 ps, 0.505% at 943 ps against 0.5%).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set pair_start [expr {$core_left + $strap_offset - $strap_width / 2}]
set reach 1.5
set inset 0.5
set clearance 0.3
set row_ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_ends [list [expr {[$box xMin] / double($dbu)}] 1] [list [expr {[$box xMax] / double($dbu)}] -1]
}
foreach row_end [lsort -unique $row_ends] {
  lassign $row_end x side
  if {$side > 0} {
    set low [expr {$x + $inset}]
  } else {
    set low [expr {$x - $inset - $pair_width}]
  }
  set covered 0
  set first [expr {int(floor(($x - $reach - $pair_start) / $strap_pitch))}]
  set last [expr {int(ceil(($x + $reach - $pair_start) / $strap_pitch))}]
  for {set k $first} {$k <= $last} {incr k} {
    set left [expr {$pair_start + $k * $strap_pitch}]
    set right [expr {$left + $pair_width}]
    if {($side > 0 && $left >= $x && $right <= $x + $reach) || ($side < 0 && $right <= $x && $left >= $x - $reach)} {
      set covered 1
    }
    if {$low < $right + $clearance && $low + $pair_width > $left - $clearance} {
      set low [expr {$side > 0 ? $right + $clearance : $left - $clearance - $pair_width}]
    }
  }
  if {!$covered} {
    # on the half-track grid, as the regular pairs are, so that the pin
    # keep-outs beside it come out a whole track wide
    set low [expr {round($low / 0.024) * 0.024}]
    puts "row end at [format %.3f $x] um: strap pair at [format %.3f $low] um"
    add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset [expr {$low + $strap_width / 2 - $core_left}] -number_of_straps 1
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macros
# The fakeram supply pins are M4 stripes across the whole macro, so the M5
# straps that pass over it land on them directly.
define_pdn_grid -name memory -macro -cells fakeram_256x128 -voltage_domains CORE -halo {1 1 1 1}
add_pdn_connect -grid memory -layers {M4 M5}

pdngen
