source flow/common.tcl
set_thread_count $threads

set level $::env(LEVEL)
set out_dir build/$level
set report_dir $out_dir/reports
file mkdir $report_dir

read_db $out_dir/2_1_scan.odb
foreach lib $std_libs(ss) {
  read_liberty $lib
}
read_liberty $macro_lib
foreach block $blocks($level) {
  read_liberty $block_lib($block,ss)
}
read_sdc flow/constraints/${level}_func.sdc
source $rc_script
set_dont_use $dont_use

set block [ord::get_db_block]

# utilization over the core less macros and partitions
proc utilization {block} {
  set cell_area 0
  set fixed_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set fixed_area [expr {$fixed_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  return [expr {$cell_area / ($core_area - $fixed_area)}]
}
set start_utilization [utilization $block]

# port buffers
buffer_ports

# global placement
# Cells are padded by a site on each side. The target density is the
# padded cells over the row area, plus a fifth of the room that is left.
set cell_padding 1
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set padded_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set padded_area [expr {$padded_area + ([$master getWidth] + 2 * $cell_padding * $site_width) * double([$master getHeight])}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set lower_bound [expr {$padded_area / $row_area}]
set density [expr {$lower_bound + 0.2 * (1 - $lower_bound)}]
global_placement -timing_driven -routability_driven -density $density -pad_left $cell_padding -pad_right $cell_padding

# scan chains
source flow/scan_stitch.tcl

# scan_en and test_mode port buffers
# buffer_ports passes over inputs held by case analysis, so these two get
# theirs here, once the chains are stitched. repair_design below builds
# the trees behind them. The port buffer is held at BUFx2: upsized to BUFx8,
# it let the repair hang 30 to 59 SE pins on each leaf of the slice's
# scan_en tree (10 to 19 from the port itself before), and those long
# leaves across the pin strip under the middle macros left the detailed
# router 1,000 markers there after twelve passes.
set buffer_master [[ord::get_db] findMaster [lindex $port_buffer 0]]
foreach name {scan_en test_mode} {
  set port [$block findBTerm $name]
  set net [$port getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master ${name}_port_buffer]
  set buffered [odb::dbNet_create $block ${name}_buffered]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm [lindex $port_buffer 1]] connect $net
  [$buffer findITerm [lindex $port_buffer 2]] connect $buffered
  set anchor [nearest_cell {*}[center [$port getBBox]]]
  $buffer setOrient [$anchor getOrient]
  $buffer setLocation {*}[$anchor getLocation]
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells ${name}_port_buffer]
}

# electrical repair
# repair_design leaves nets under case analysis alone, but test_mode and
# scan_en reach every clock gate and scan flop and need buffers for shift.
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {test_mode scan_en}]
set held [get_cells -quiet {scan_en_port_buffer test_mode_port_buffer}]
if {[llength $held] > 0} {
  unset_dont_touch $held
}

# legalization
# Global placement leaves a few cells of the top's spine regions up to
# 28 um outside them, past the legalizer's default reach of 500 sites.
detailed_placement -max_displacement {100 50}
optimize_mirroring
check_placement -verbose

# supplies of the new cells
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/3_place.odb

# reports
estimate_parasitics -placement
set report [open $report_dir/place_utilization.rpt w]
puts $report "utilization after scan [format %.1f [expr {100 * $start_utilization}]] %"
puts $report "utilization after placement [format %.1f [expr {100 * [utilization $block]}]] %"
puts $report "target density [format %.2f $density]"
close $report
tee -file $report_dir/place_area.rpt -quiet {report_design_area}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/place_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report_dir/place_timing.rpt
report_worst_slack -max -digits 1 >> $report_dir/place_timing.rpt
report_tns -digits 1 >> $report_dir/place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_drv.rpt
