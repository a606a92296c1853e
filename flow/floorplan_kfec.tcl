source flow/common.tcl
set_thread_count $threads

set level kfec
set out_dir build/$level
set report_dir $out_dir/reports
file mkdir $report_dir

# views and netlist
read_lef $tech_lef
foreach lef $std_lefs {
  read_lef $lef
}
read_lef $macro_lef
foreach block $blocks($level) {
  read_lef $block_lef($block)
}
foreach lib $std_libs(ss) {
  read_liberty $lib
}
foreach block $blocks($level) {
  read_liberty $block_lib($block,ss)
}
read_verilog $out_dir/1_synth.v
link_design $level

set db [ord::get_db]
set block [ord::get_db_block]
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# partitions by query
set slice_master [$db findMaster kfec_slice]
set fmgr_master [$db findMaster kfec_fmgr]
set slice_width [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]
set fmgr_width [um [$fmgr_master getWidth]]
foreach name {u_slice0 u_slice1 u_slice2 u_slice3 u_fmgr} {
  set partition($name) [$block findInst $name]
  if {$partition($name) eq "NULL"} {
    utl::error FLW 21 "partition $name not found in $level"
  }
}

# outline
# The outline is the 2:1 rectangle fixed at RTL freeze. The frame manager
# fills the core height on the east side, 3.8 um short of the edge to carry
# the egress buffers and routes to the pins. West of it stand the slice columns, with
# plain channels before, between and after them that take what the
# partitions leave, between 10 and 12 um.
set outline_width 482.112
set height 241.056
# The east margin holds a port buffer for each of the 146 egress outputs.
# At 2 um, 1 um of rows beside the frame manager's halo took one buffer a
# row, the column ran 20 um past the pins at each end, and global routing
# overflowed there (180 on M6), detouring the outputs by up to 900 ps. At
# 3.8 um each row takes four buffers.
set east_margin 3.8
set minimum_channel 10.0
set maximum_channel 12.0
set site_width 0.054
set channel [expr {($outline_width - 2 * $slice_width - $fmgr_width - $east_margin) / 3}]
if {$channel > $maximum_channel} {
  set channel $maximum_channel
}
if {$channel < $minimum_channel} {
  set channel $minimum_channel
}
set width [expr {3 * $channel + 2 * $slice_width + $fmgr_width + $east_margin}]
set width [expr {max($width, $outline_width)}]
set width [expr {ceil($width / $site_width) * $site_width}]
if {abs($width - 2 * $height) > 0.01 * $width} {
  utl::warn FLW 22 "outline [format %.2f $width] x [format %.2f $height] um is not 2:1"
}

# The core stands one row inside the die at the north and south edges,
# because pdngen drops every via of a rail that crosses the die edge.
set row_height 0.27
set core_low $row_height
set core_high [expr {floor(($height - $row_height) / $row_height) * $row_height}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 $core_low $width $core_high] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# partitions
# The south row is mirrored about x, so every slice turns its pin edge to
# the spine between the rows. The frame manager spans the core height on
# the east edge.
#
# Each partition's pins must land on the top's tracks, or the router finds
# no access point for some of them (DRT-0073 on four slice clock pins and a
# frame manager input). The slices' M5 pins need x on the 48 nm pitch, the
# frame manager's M4 and M6 pins y on 192 nm, the common multiple of the
# 48 and 64 nm pitches.
set row_margin 3.0
set south_y $row_margin
set north_y [expr {$height - $row_margin - $slice_height}]
set m5_pitch 0.048
set m4_m6_pitch 0.192
set west_x [expr {floor($channel / $m5_pitch + 1e-9) * $m5_pitch}]
set east_x [expr {floor((2 * $channel + $slice_width) / $m5_pitch + 1e-9) * $m5_pitch}]
set fmgr_x [expr {$width - $east_margin - $fmgr_width}]
set fmgr_y [expr {floor($core_low / $m4_m6_pitch + 1e-9) * $m4_m6_pitch}]
foreach {name x y orient} [list \
  u_slice0 $west_x $north_y R0 \
  u_slice1 $east_x $north_y R0 \
  u_slice2 $west_x $south_y MX \
  u_slice3 $east_x $south_y MX \
  u_fmgr $fmgr_x $fmgr_y R0] {
  set inst $partition($name)
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}
set spine_low [expr {$south_y + $slice_height}]
set spine_high $north_y

# The frame manager's ports face the spine: every one on its west edge
# must stand between the slice rows, or its route turns round a slice's
# corner through a 10 um channel.
set fmgr_x_dbu [dbu $fmgr_x]
set fmgr_y_dbu [dbu $fmgr_y]
foreach mterm [$fmgr_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$mterm getBBox]
  if {[$box xMin] > [dbu 1.0]} {
    continue
  }
  set low [um [expr {$fmgr_y_dbu + [$box yMin]}]]
  set high [um [expr {$fmgr_y_dbu + [$box yMax]}]]
  if {$low < $spine_low || $high > $spine_high} {
    utl::error FLW 25 "frame manager port [$mterm getName] at y [format %.2f $low] um is outside the spine, [format %.2f $spine_low] to [format %.2f $spine_high] um"
  }
}

# spine stages
# The last top stage of the coefficient, matrix and drain paths, and the
# first stage of the gather, stay at the east end of the spine beside the
# frame manager. Each bundle then runs along the spine once and feeds both
# columns. The ingress distribution stays at the west end. Each of these
# units holds only its spine stages, so the whole unit is bound. Names are
# matched with every hierarchy separator written as a dot.
# The east region is 45 um long: at 30 um its 4,534 cells (1,409 of them
# hold cells) filled 46% of it, and the top's first routes left 1,033
# markers at x = 400 to 420 um, along its spine edges above the east
# slices' pins at x = 390 to 410 um.
set east_region_length 45.0
set west_region_length 30.0
set east_stages {u_coefficient_path.* u_matrix_broadcast.* u_gather.*}
set west_stages {u_distribution.*}
set east_high [expr {$fmgr_x - 1.0}]
set east_low [expr {$east_high - $east_region_length}]
set west_low 1.0
set west_high [expr {$west_low + $west_region_length}]
foreach {name low high patterns} [list spine_east $east_low $east_high $east_stages spine_west $west_low $west_high $west_stages] {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [dbu $low] [dbu [expr {$spine_low + 1.0}]] [dbu $high] [dbu [expr {$spine_high - 1.0}]]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {} / .} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    utl::error FLW 23 "no instance found for the region $name"
  }
  set region_members($name) $members
}

# taps and keep-outs
set halo 1.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_$primary_suffix -endcap_master TAPCELL_ASAP7_75t_$primary_suffix -halo_width_x $halo -halo_width_y $halo

# power grid
source flow/pdn_$level.tcl

# pins
# The ingress stream enters the spine from the west and the egress stream
# leaves on the east edge level with the frame manager's own egress pins.
# APB, scan, the second clock and the resets come up the channel between
# u_slice2 and u_slice3. clk enters at the southwest corner on M7.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

set ingress [port_names s_axis_*]
set_io_pin_constraint -region left:[expr {$spine_low + 1.0}]-[expr {$spine_high - 1.0}] -pin_names $ingress

set egress_low $height
set egress_high 0
foreach mterm [$fmgr_master getMTerms] {
  if {[string match m_axis_* [$mterm getName]]} {
    set box [$mterm getBBox]
    set egress_low [expr {min($egress_low, [um [$box yMin]])}]
    set egress_high [expr {max($egress_high, [um [$box yMax]])}]
  }
}
set egress [port_names m_axis_*]
set_io_pin_constraint -region right:[expr {$egress_low - 1.0}]-[expr {$egress_high + 1.0}] -pin_names $egress

set south [port_names {apb_* scan_* test_mode pclk presetn rst_n}]
set south_low [expr {$west_x + $slice_width}]
set south_high $east_x
set_io_pin_constraint -region bottom:$south_low-$south_high -pin_names $south

set m7_pitch 0.064
set clk_x [expr {round($channel / 2 / $m7_pitch) * $m7_pitch + 0.016}]
place_pin -pin_name clk -layer M7 -location [list $clk_x 0] -pin_size {0.032 0.256} -force_to_die_boundary

# Pins keep clear of the straps that reach the edges (flow/common.tcl).
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks {*}[strap_exclusions {M5 M6 M7} 0.2]

# report
set report [open $report_dir/floorplan.rpt w]
puts $report "outline [format %.3f $width] x [format %.3f $height] um"
puts $report "channels [format %.3f $channel] um, east margin $east_margin um"
puts $report "spine y [format %.2f $spine_low] to [format %.2f $spine_high] um"
foreach name {u_slice0 u_slice1 u_slice2 u_slice3 u_fmgr} {
  set inst $partition($name)
  lassign [$inst getLocation] x y
  puts $report "$name [[$inst getMaster] getName] [format %.3f [um $x]] [format %.3f [um $y]] [$inst getOrient]"
}
foreach name {spine_east spine_west} {
  puts $report "region $name $region_members($name) instances"
}
puts $report "south pins x [format %.2f $south_low] to [format %.2f $south_high], clk x [format %.3f $clk_x]"
close $report

write_db $out_dir/2_floorplan.odb
