add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine and channels
# M5 and M6 serve the top's own rows and stop at the partitions, which
# block M1 to M6. M7 runs north to south over everything, 0.544 um wide
# (the widest in the kit's M7 width table). The M9 straps are the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 cuts get a 78 nm pitch, because pdngen's default arrays stand 34 nm
# apart where the deck wants 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# bump feed
# One VDD and one VSS M9 strap under every 50 um column of bumps, and M8
# straps 2 um wide (the kit's widest) every 6 um, 1 um apart (the spacing
# beside a wide M8), which spread each bump's current across the rows.
# With M8 under the bump rows alone, every 50 um, the top's IR drop was
# 11.42% on VDD and 11.94% on VSS, nearly all of it in M8 and M7 between
# the bumps and the partitions' straps.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 12.5 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 23.0 -pitch 50.0 -offset 12.5 -extend_to_boundary
add_pdn_connect -grid core -layers {M7 M8}

# V8 cuts get a 114 nm pitch, because pdngen's default arrays fail the
# layout check.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions
# Their M6 straps are supply pins, joined by M7 straps that cross them
# every 5.4 um, twice as dense as over the spine and channels, where M7
# also carries the top's north-south routes. A partition draws its whole
# current through these straps: with M7 every 10.8 um the top's drop was
# 2.95% on VDD, with this grid 1.78% (VSS 1.41%): estimates by sign-off's
# IR script on the second pass's final layout with its grid replaced,
# before this floorplan was built.
# The core grid stops 0.9 um from a partition. At 1 um the top's M5 straps
# ended 0.05 um short of the rail of the first row beside the partition, on
# which pdngen then put no via, and that rail, fed only from its ends, made
# most of the 40 mV of extra drop on VSS along the spine's south edge.
define_pdn_grid -name partitions -macro -cells {kfec_slice kfec_fmgr} -voltage_domains CORE -halo {0.9 0.9 0.9 0.9}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

# edge strips
# Between a partition and the north or south die edge the core M7 straps
# are stubs of about 2 um that reach no M8. pdngen joins them with repair
# straps on M8, a VDD and a VSS strap 0.06 to 0.12 um apart over 420 um,
# where the deck's M8 spacing for edges longer than 1 um is 1 um. M7 is
# blocked there for pdngen alone, because the strips' rows are fed through
# M6 from the full-height M7 straps beside the partitions.
set block [ord::get_db_block]
set die [$block getDieArea]
set halo [expr {round(0.9 * [$block getDbUnitsPerMicron])}]
set strip_limit [expr {round(6.0 * [$block getDbUnitsPerMicron])}]
set m7 [[ord::get_db_tech] findLayer M7]
set strip_blockages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {kfec_slice kfec_fmgr}} {
    continue
  }
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $halo}]
  set right [expr {[$box xMax] + $halo}]
  if {[$box yMin] - [$die yMin] < $strip_limit} {
    lappend strip_blockages [odb::dbObstruction_create $block $m7 $left [$die yMin] $right [$box yMin]]
  }
  if {[$die yMax] - [$box yMax] < $strip_limit} {
    lappend strip_blockages [odb::dbObstruction_create $block $m7 $left [$box yMax] $right [$die yMax]]
  }
}

pdngen

foreach blockage $strip_blockages {
  odb::dbObstruction_destroy $blockage
}
