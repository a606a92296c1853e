# hold cells and the top's spine regions
# Sourced after hold repair, ahead of legalization. New cells join the
# region they were put in (adopt_region_cells in flow/common.tcl), so that
# the hold cells of the spine stages stay in the spine: left out, they
# crowd the channels beside the regions, where the top's global routes
# overflowed (968 at the tree stage's 3,270 cells, and a route stage whose
# 791 cells kept its global route iterating). A region's hold cells are
# released, to settle beside it, only where its members fill more than 85%
# of its area: all adopted, two of 3,270 found no site in the matrix
# broadcast's region (DPL-0036).
adopt_region_cells
foreach region [[ord::get_db_block] getRegions] {
  set area 0.0
  foreach box [$region getBoundaries] {
    set area [expr {$area + double([$box getDX]) * [$box getDY]}]
  }
  set used 0.0
  set hold_cells {}
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set box [$inst getBBox]
      set used [expr {$used + double([$box getDX]) * [$box getDY]}]
      if {[string match hold* [$inst getName]] || [string match */hold* [$inst getName]]} {
        lappend hold_cells [list $group $inst]
      }
    }
  }
  if {$area > 0 && $used / $area > 0.85} {
    foreach item $hold_cells {
      [lindex $item 0] removeInst [lindex $item 1]
    }
    utl::info FLW 94 [format "region %s %.0f%% full: %d hold cells settle beside it" [$region getName] [expr {100.0 * $used / $area}] [llength $hold_cells]]
  }
}
detailed_placement -max_displacement {1000 100}
