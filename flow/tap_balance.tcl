# top clock taps on global-route parasitics
# Sourced by flow/taps.tcl at the top, after a global route and
# estimate_parasitics -global_routing, with an incremental route open. The
# clock tree stage balanced the trunk's branches on placement estimates at
# SS. In the third pass, whose taps were balanced by delay pads, the trunk
# came out 25 ps faster at FF on the global routes and the top tree's run
# from the clock pin to its root 35 ps slower, so the partitions' registers
# were clocked well before the spine registers that take their outputs.
# Hold at FF binds those paths; setup has hundreds of picoseconds on them.
# Here each tap is measured again at SS and FF on the global routes: the
# partition's registers, at its pin arrival plus the mean arrival of its
# registers after the pin (late at SS, early at FF, from its views), against
# the top registers' mean arrival at the same corner.

set tap_tolerance 8.0
set tap_pad_limit 2

source flow/partition_clock.tcl
proc tap_view_insertion {master corner} {
  return [partition_clock_mean $master $corner [expr {$corner eq "ff" ? "early" : "late"}]]
}

# Mean clock arrival of the top's own registers: the late arrival at SS
# (the largest of the corners) or the early one at FF (the smallest).
proc tap_top_mean {property} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[lsearch -exact $::macros $master] >= 0 || [lsearch -exact $::blocks($::level) $master] >= 0} {
      continue
    }
    set sum [expr {$sum + [get_property $pin $property]}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 92 "no top register has a clock arrival"
  }
  return [expr {$sum / $count}]
}

# offsets of each partition's registers from the top's mean, per corner
proc tap_offsets {} {
  set result {}
  foreach {corner property} {ss arrival_max_rise ff arrival_min_rise} {
    set mean [tap_top_mean $property]
    foreach name $::tap_partitions {
      set master [get_property [get_cells $name] ref_name]
      set arrival [get_property [get_pins $name/clk] $property]
      dict set result $corner $name [expr {$arrival + [tap_view_insertion $master $corner] - $mean}]
    }
  }
  return $result
}

proc tap_report {file title} {
  set offsets [tap_offsets]
  set channel [open $file a]
  puts $channel $title
  foreach name $::tap_partitions {
    puts $channel [format "  %-10s %+6.1f ps at SS, %+6.1f ps at FF from the top's mean" $name \
      [dict get $offsets ss $name] [dict get $offsets ff $name]]
  }
  close $channel
  return $offsets
}

# A pad stands 4 um outside the partition edge that holds the clock pin,
# where the clock tree stage put its own.
proc tap_landing {name} {
  set inst [[ord::get_db_block] findInst $name]
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set box [$inst getBBox]
  set best inf
  foreach {distance dx dy} [list \
    [expr {abs($x - [$box xMin])}] -4.0 0.0 \
    [expr {abs($x - [$box xMax])}] 4.0 0.0 \
    [expr {abs($y - [$box yMin])}] 0.0 -4.0 \
    [expr {abs($y - [$box yMax])}] 0.0 4.0] {
    if {$distance < $best} {
      set best $distance
      set offset [list $dx $dy]
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu + [lindex $offset 0]}] [expr {double($y) / $dbu + [lindex $offset 1]}]]
}

set tap_partitions {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $blocks($level) [[$inst getMaster] getName]] >= 0} {
    lappend tap_partitions [$inst getName]
  }
}
set tap_rpt $report_dir/taps.rpt
file delete $tap_rpt
set offsets [tap_report $tap_rpt "on global-route parasitics, as the clock tree stage left them"]

# A tap that still misses gets one more stage of the trunk's own kind, so
# that it keeps tracking across the corners.
set tap_pad_masters [list [$db findMaster BUFx24_ASAP7_75t_$vt_suffix(SLVT)]]
set route_pads 0
# A pad delays a partition about twice as much at SS as at FF, so one
# corner can be balanced only at the other's cost. A partition clocked
# early is safe for hold on the paths into it, and one clocked late on the
# paths out of it. A slice takes about 650 inputs from the spine and sends
# 33 outputs into it, so a slice is padded until its offset at FF is within
# the tolerance, and stays early at SS. The frame manager sends about 630
# outputs into the spine and takes about 170, and padded the same way it
# stayed 39.8 ps early at SS, where the top's repair put 1,409 hold cells
# on the paths from its outputs into the east stages. A partition with more
# outputs than inputs is therefore padded while a pad lowers the larger of
# its two offsets, so that they end up on either side of the top's mean.
proc tap_cost {offsets name} {
  if {[dict get $::tap_late $name]} {
    return [expr {max(abs([dict get $offsets ss $name]), abs([dict get $offsets ff $name]))}]
  }
  return [expr {abs([dict get $offsets ff $name])}]
}
set tap_late {}
foreach name $tap_partitions {
  set inputs 0
  set outputs 0
  foreach mterm [[[$block findInst $name] getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
    }
  }
  dict set tap_late $name [expr {$outputs > $inputs}]
  utl::info FLW 95 "$name: $inputs inputs, $outputs outputs, padded for [expr {$outputs > $inputs ? {both corners} : {FF}}]"
}
foreach name $tap_partitions {
  set tries 0
  if {[dict get $offsets ff $name] > $tap_tolerance} {
    utl::warn FLW 93 "$name is clocked [format %.1f [dict get $offsets ff $name]] ps after the top's mean at FF; no pad is taken out"
  }
  # early partition: pads in front of its pin, each sized to the offsets
  while {[tap_cost $offsets $name] > $tap_tolerance && $tries < $tap_pad_limit} {
    # made by odb: insert_buffer stopped with a crash in the legalizer
    # (pointOffMacro), which this session has not run
    set pin [[$block findInst $name] findITerm clk]
    set in_net [$pin getNet]
    set buffer [odb::dbInst_create $block [lindex $tap_pad_masters end] clock_route_pad_$route_pads]
    set out_net [odb::dbNet_create $block clock_route_pad_$route_pads]
    $out_net setSigType CLOCK
    $pin disconnect
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm Y] connect $out_net
    $pin connect $out_net
    lassign [tap_landing $name] x y
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    incr tries
    set best ""
    set best_spread inf
    foreach master $tap_pad_masters {
      replace_cell [$buffer getName] [$master getName]
      estimate_parasitics -global_routing
      set spread [tap_cost [tap_offsets] $name]
      if {$spread < $best_spread} {
        set best $master
        set best_spread $spread
      }
    }
    if {$best_spread >= [tap_cost $offsets $name]} {
      # no pad size brings the partition closer to the mean: take it out
      $pin disconnect
      [$buffer findITerm A] disconnect
      [$buffer findITerm Y] disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out_net
      $pin connect $in_net
      estimate_parasitics -global_routing
      set offsets [tap_offsets]
      break
    }
    incr route_pads
    replace_cell [$buffer getName] [$best getName]
    estimate_parasitics -global_routing
    set offsets [tap_offsets]
  }
}
adopt_region_cells
detailed_placement
estimate_parasitics -global_routing
tap_report $tap_rpt [format "after %d pads" $route_pads]
