source flow/common.tcl
set_thread_count $threads

set level kfec_fmgr
set out_dir build/$level
set report_dir $out_dir/reports
file mkdir $report_dir

# views and netlist
read_lef $tech_lef
foreach lef $std_lefs {
  read_lef $lef
}
read_lef $macro_lef
foreach lib $std_libs(ss) {
  read_liberty $lib
}
read_liberty $macro_lib
read_verilog $out_dir/1_synth.v
link_design $level

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# egress buffer macros by query
# Even words go to the macro under u_even, odd words to the one under u_odd.
set memory_master [$db findMaster fakeram_256x128]
set memory_width [expr {[$memory_master getWidth] / double($dbu)}]
set memory_height [expr {[$memory_master getHeight] / double($dbu)}]
set memories {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $memory_master} {
    continue
  }
  lappend memories $inst
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {(even|odd)} $name -> parity]} {
    utl::error FLW 11 "no even or odd in the macro name $name"
  }
  set memory($parity) $inst
}
if {[llength $memories] != 2 || ![info exists memory(even)] || ![info exists memory(odd)]} {
  utl::error FLW 12 "expected one even and one odd fakeram_256x128 in $level"
}

# cell area after scan insertion
# The scan step swaps every DFFHQN flop for its SDFH twin, so the floorplan
# is sized with the twin's area.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regsub {^DFFHQN} [$master getName] SDFH twin]} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# outline
# A strip as tall as the top's core and as wide as 54% starting
# utilization needs. Both levels keep their core one row inside the die at
# the north and south edges, because pdngen drops every via of a rail that
# crosses the die edge.
set utilization 0.54
set top_height 241.056
set row_height 0.27
set height [expr {floor(($top_height - $row_height) / $row_height) * $row_height - $row_height}]
set site_width 0.054
set core_low $row_height
set core_high [expr {floor(($height - $row_height) / $row_height) * $row_height}]
set core_height [expr {$core_high - $core_low}]

# Each row ends in a tap cell at both ends and holds about one tap between
# them, and those count as cells too.
set tap_master [$db findMaster TAPCELL_ASAP7_75t_$primary_suffix]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set planned_area [expr {$cell_area + 3 * round($core_height / $row_height) * $tap_area}]

set free_area [expr {$planned_area / $utilization}]
set width [expr {($free_area + 2 * $memory_width * $memory_height) / $core_height}]
set width [expr {ceil($width / $site_width) * $site_width}]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 $core_low $width $core_high] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# macros
# Both stand against the east edge with their pins facing west, and both
# turn their address, control and clock end towards the middle: R0 at the
# south end, MX at the north end. The y of each puts its M4 pins on the
# 48 nm track grid.
set track_pitch 0.048
set memory_x [expr {$width - $memory_width}]
set south_y [expr {ceil($core_low / $track_pitch) * $track_pitch}]
set north_y [expr {floor(($core_high - $memory_height - 0.024) / $track_pitch) * $track_pitch + 0.024}]
place_macro -macro_name [$memory(odd) getName] -location [list $memory_x $south_y] -orientation R0 -exact
place_macro -macro_name [$memory(even) getName] -location [list $memory_x $north_y] -orientation MX -exact
foreach inst $memories {
  $inst setPlacementStatus FIRM
}

# taps and keep-outs
# The rows beside each macro are over 20 um long, so each gets its taps.
set halo 1.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_$primary_suffix -endcap_master TAPCELL_ASAP7_75t_$primary_suffix -halo_width_x $halo -halo_width_y $halo
set taps 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    incr taps
  }
}

# power grid
source flow/pdn_$level.tcl

# pins
# Partition ports face the spine on the west edge and the egress stream
# leaves on the east edge between the macros, both on M4 and M6. The top's
# spine meets the west edge between y 90.8 and 149.8 um here (the top's
# 241.056 um height, its 3 um row margins and the slices' 88.02 um height,
# less the frame manager's 0.192 um offset; the top's floorplan stops on a
# port outside it). Every west port stands in that window, 1 um clear of
# each end: ports above or below it sent their routes round the slices'
# corners through the 10 um channels, and the top's first routes left 5,309
# of their 6,350 markers at those two corners. clk and rst_n sit at the
# middle; each interface gets its own window, north and south of them.
# Ports may stand on neighbouring tracks; the keep-outs beside the M6
# straps (strap pairs of 0.672 um and 0.2 um each side, every 5.4 um) take
# a fifth of the edge.
set middle [expr {$height / 2}]
set west_low 91.8
set west_high 148.8
set slots_per_um [expr {0.8 * (1 / 0.048 + 1 / 0.064)}]
set window_margin 0.5
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

set north_pins {}
set south_pins {}
# mtx_value is split about the clock so that both sides balance
set mtx_value [lmap port [get_ports mtx_value*] {get_full_name $port}]
set half [expr {[llength $mtx_value] / 2}]
lappend north_pins [lrange $mtx_value 0 [expr {$half - 1}]]
lappend south_pins [lrange $mtx_value $half end]
foreach pattern {{coef_* mtx_valid} sb_* cfg_* sts_*} {
  lappend north_pins [port_names $pattern]
}
foreach pattern {drn_* gat_* {test_mode scan_*}} {
  lappend south_pins [port_names $pattern]
}

# the length of edge a port takes, the same on both sides
set pin_length 1e9
foreach {groups span} [list $north_pins [expr {$west_high - $middle - 1.0}] $south_pins [expr {$middle - 1.0 - $west_low}]] {
  set count 0
  foreach group $groups {
    incr count [llength $group]
  }
  set pin_length [expr {min($pin_length, ($span - [llength $groups] * $window_margin) / $count)}]
}
set slot_use [expr {1 / ($pin_length * $slots_per_um)}]
if {$slot_use > 0.7} {
  utl::error FLW 24 "west ports take [format %.0f [expr {100 * $slot_use}]]% of the free slots"
}

set high [expr {$middle + 1.0}]
foreach group $north_pins {
  set low $high
  set high [expr {$low + [llength $group] * $pin_length + $window_margin}]
  set_io_pin_constraint -region left:$low-$high -pin_names $group
}
set west_top $high
set low [expr {$middle - 1.0}]
foreach group $south_pins {
  set high $low
  set low [expr {$high - [llength $group] * $pin_length - $window_margin}]
  set_io_pin_constraint -region left:$low-$high -pin_names $group
}
set west_bottom $low
set_io_pin_constraint -region left:[expr {$middle - 1.0}]-[expr {$middle + 1.0}] -pin_names {clk rst_n}

set egress [lmap port [get_ports m_axis_*] {get_full_name $port}]
# The egress ports keep every other track and take 62% of their window's
# free slots, as the top's port buffers beside them were sized for.
set egress_span [expr {[llength $egress] / (0.62 * 0.8 * (1 / 0.096 + 1 / 0.128))}]
set_io_pin_constraint -region right:[expr {$middle - $egress_span / 2}]-[expr {$middle + $egress_span / 2}] -pin_names $egress

place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 1 -min_distance_in_tracks {*}[strap_exclusions M6 0.2]

# cells clear of the west pins' first strap pair
# The pins there stand on every other track. With lockup latches, scan
# gates and port buffers packed between them and the first strap pair, the
# router left a short and spacing markers at the pair's via stacks (fourth
# and fifth pass), so only the row-end taps stand west of 1.62 um. With
# the pin window alone kept clear, 87 cells crowded just below it.
set core [$block getCoreArea]
odb::dbBlockage_create $block [$tap_master getWidth] [$core yMin] [expr {round(1.62 * $dbu)}] [$core yMax]

# report
set core_area [expr {$width * $core_height}]
set memory_area [expr {2 * $memory_width * $memory_height}]
set report [open $report_dir/floorplan.rpt w]
puts $report "outline [format %.3f $width] x [format %.3f $height] um"
puts $report "cell area after scan [format %.1f $cell_area] um2, taps $taps"
puts $report "utilization after scan [format %.1f [expr {100 * ($cell_area + $taps * $tap_area) / ($core_area - $memory_area)}]] %"
foreach inst $memories {
  lassign [$inst getLocation] x y
  puts $report "[$inst getName] [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]] [$inst getOrient]"
}
puts $report "west pins y [format %.2f $west_bottom] to [format %.2f $west_top], [format %.0f [expr {100 * $slot_use}]]% of the free slots"
puts $report "east pins y [format %.2f [expr {$middle - $egress_span / 2}]] to [format %.2f [expr {$middle + $egress_span / 2}]]"
close $report

write_db $out_dir/2_floorplan.odb
