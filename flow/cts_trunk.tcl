# top clock trunk
# Sourced by flow/cts.tcl at the top, after the register tree stands. The
# partitions' clock pins were taken off the clock net before the tree was
# built. Here a buffered trunk runs from the clock pin at the southwest
# corner north through the west channel to the spine, then east along it,
# with one tap for each pair of slices and one for the frame manager. Each
# tap is then padded until the partition's registers, at its pin arrival
# plus the partition's own insertion delay, meet the mean arrival of the
# top's registers at SS.

# BUFx24 every 120 um: at 60 um with BUFx16f the buffers' own delay made
# the line 0.65 ps/um, and the frame manager's tap came 390 ps after the
# clock pin.
set trunk_master [$db findMaster BUFx24_ASAP7_75t_$clock_suffix]
set trunk_spacing 120.0
set trunk_count 0

proc um_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

proc trunk_buffer {master in_net x y} {
  set name clock_trunk_$::trunk_count
  incr ::trunk_count
  set inst [odb::dbInst_create $::block $master $name]
  [$inst findITerm A] connect $in_net
  set out_net [odb::dbNet_create $::block ${name}_y]
  $out_net setSigType CLOCK
  [$inst findITerm Y] connect $out_net
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $out_net
}

# buffers every trunk_spacing along a Manhattan path of points
proc trunk_line {in_net points} {
  set net $in_net
  set carried 0.0
  for {set i 0} {$i < [llength $points] - 1} {incr i} {
    lassign [lindex $points $i] x0 y0
    lassign [lindex $points [expr {$i + 1}]] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set position [expr {$::trunk_spacing - $carried}]
    while {$position < $length} {
      set fraction [expr {$position / $length}]
      set net [trunk_buffer $::trunk_master $net [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
      set position [expr {$position + $::trunk_spacing}]
    }
    set carried [expr {$length - ($position - $::trunk_spacing)}]
  }
  return $net
}

# mean insertion delay of a partition, from its view at SS
proc partition_insertion {master} {
  set file $::block_lib($master,ss)
  set channel [open $file]
  set text [read $channel]
  close $channel
  set values {}
  foreach kind {min max} {
    set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(.(\[0-9.\]+)"
    if {![regexp $pattern $text all value]} {
      utl::error FLW 71 "$file gives no ${kind}_clock_tree_path for the clock pin"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc top_register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[lsearch -exact $::macros $master] >= 0 || [lsearch -exact $::blocks($::level) $master] >= 0} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc partition_offsets {} {
  estimate_parasitics -placement
  set mean [top_register_mean]
  set offsets {}
  foreach {pin insertion} $::partition_pins {
    set arrival [get_property [get_pins [[$pin getInst] getName]/clk] arrival_max_rise]
    dict set offsets $pin [expr {$arrival + $insertion - $mean}]
  }
  return $offsets
}

# trunk
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]

# Each tap ends 4 um outside the partition edge that holds its pin.
proc landing_point {pin} {
  lassign [um_point $pin] x y
  set box [[$pin getInst] getBBox]
  set sides [list \
    [expr {abs($x - [$box xMin] / double($::dbu))}] -4.0 0.0 \
    [expr {abs($x - [$box xMax] / double($::dbu))}] 4.0 0.0 \
    [expr {abs($y - [$box yMin] / double($::dbu))}] 0.0 -4.0 \
    [expr {abs($y - [$box yMax] / double($::dbu))}] 0.0 4.0]
  set best inf
  foreach {distance dx dy} $sides {
    if {$distance < $best} {
      set best $distance
      set offset [list $dx $dy]
    }
  }
  return [list [expr {$x + [lindex $offset 0]}] [expr {$y + [lindex $offset 1]}]]
}

set partition_pins {}
set taps {}
foreach {pin net} $partition_clocks {
  set master [[$pin getInst] getMaster]
  lappend partition_pins $pin [partition_insertion [$master getName]]
  lassign [landing_point $pin] x y
  dict lappend taps [format %.3f $x] [list $pin $y]
}
# The spine line runs at the height of the frame manager's pin.
foreach {pin net} $partition_clocks {
  if {[string match *fmgr* [[[$pin getInst] getMaster] getName]]} {
    set spine_y [lindex [um_point $pin] 1]
  }
}

# The first buffer stands at the pin, since the pin's own driver is weak.
set root_net [trunk_buffer $trunk_master $port_net $port_x [expr {$port_y + 1.0}]]
set west [trunk_line $root_net [list [list $port_x $port_y] [list $port_x $spine_y]]]

# The spine line keeps its buffer spacing past the taps. Each tap takes the
# spine net that passes its x.
set spine_net $west
set position 0.0
set east_x $port_x
foreach tap_x [lsort -real [dict keys $taps]] {
  while {$east_x + $trunk_spacing - $position < $tap_x} {
    set east_x [expr {$east_x + $trunk_spacing - $position}]
    set position 0.0
    set spine_net [trunk_buffer $trunk_master $spine_net $east_x $spine_y]
  }
  set position [expr {$position + $tap_x - $east_x}]
  set east_x $tap_x
  foreach item [dict get $taps $tap_x] {
    lassign $item pin pin_y
    set tap_net [trunk_buffer $trunk_master $spine_net $tap_x $spine_y]
    set tap_net [trunk_line $tap_net [list [list $tap_x $spine_y] [list $tap_x $pin_y]]]
    $pin connect $tap_net
  }
}
adopt_region_cells
detailed_placement

# tap balance
# A tap that is early gets a delay buffer in front of its partition pin,
# sized to the remaining offset. Where every partition is late, the top's
# own tree is delayed by buffers between the clock pin and its root.
set pad_masters {}
foreach size {2 4 6f 12f} {
  lappend pad_masters [$db findMaster BUFx${size}_ASAP7_75t_$clock_suffix]
}
set offsets [partition_offsets]
set latest [tcl::mathfunc::max {*}[dict values $offsets]]
set top_loads {}
foreach iterm [$port_net getITerms] {
  if {![string match clock_trunk_* [[$iterm getInst] getName]]} {
    lappend top_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
set delayed 0
while {$latest > $tolerance && $delayed < 20} {
  set buffer [sta::sta_to_db_inst [insert_buffer \
    -buffer_cell [$trunk_master getName] \
    -load_pins $top_loads \
    -location [list $port_x [expr {$port_y + 2.0}]] \
    -buffer_name clock_top_delay_$delayed \
    -net_name clock_top_delay_$delayed]]
  [[$buffer findITerm Y] getNet] setSigType CLOCK
  set top_loads [get_pins [$buffer getName]/A]
  incr delayed
  adopt_region_cells
  detailed_placement
  set offsets [partition_offsets]
  set latest [tcl::mathfunc::max {*}[dict values $offsets]]
}

set padded 0
foreach {pin insertion} $partition_pins {
  set pin_name [[$pin getInst] getName]/clk
  set tries 0
  # Pads stand at the tap's end outside the partition, not on its edge.
  while {[dict get $offsets $pin] < -$tolerance && $tries < 12} {
    lassign [landing_point $pin] x y
    set buffer [sta::sta_to_db_inst [insert_buffer \
      -buffer_cell [[lindex $pad_masters end] getName] \
      -load_pins [get_pins $pin_name] \
      -location [list $x $y] \
      -buffer_name clock_tap_pad_$padded \
      -net_name clock_tap_pad_$padded]]
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    incr padded
    incr tries
    set best ""
    set best_offset inf
    foreach master $pad_masters {
      replace_cell [$buffer getName] [$master getName]
      set offset [dict get [partition_offsets] $pin]
      if {abs($offset) < abs($best_offset)} {
        set best $master
        set best_offset $offset
      }
    }
    replace_cell [$buffer getName] [$best getName]
    set offsets [partition_offsets]
  }
}
adopt_region_cells
detailed_placement
set offsets [partition_offsets]

set report [open $report_dir/cts_trunk.rpt w]
puts $report [format "trunk %d buffers, top tree delayed by %d buffers, %d tap pads" $trunk_count $delayed $padded]
puts $report [format "top register mean arrival %.1f ps at SS" [top_register_mean]]
foreach {pin insertion} $partition_pins {
  set name [[$pin getInst] getName]
  set arrival [get_property [get_pins $name/clk] arrival_max_rise]
  puts $report [format "%-10s pin %6.1f ps + insertion %6.1f ps = %6.1f ps, %+6.1f ps from the top's mean" \
    $name $arrival $insertion [expr {$arrival + $insertion}] [dict get $offsets $pin]]
}
close $report
