# top clock trunk
# Sourced by flow/cts.tcl at the top, after the register tree stands. The
# partitions' clock pins were taken off the clock net before the tree was
# built. The trunk runs from the clock pin at the southwest corner north
# through the west channel to the spine, then east along it to a branch
# point. Every partition pin gets a branch of the same stages from there: a
# branch buffer on the spine and a landing buffer 4 um outside the pin.
# Every branch has the length of the longest, a near partition's as a
# detour along the spine, and an early partition's branch is lengthened
# until every partition's registers meet one arrival at SS: the mean of
# its registers, as its views give it, meets the top's registers' mean.
# Balanced by wire and like stages, the taps track from SS to FF, where the
# delay pads of the third pass did not. The top's own tree hangs on the
# branch point too, behind as many like stages as it needs.

set trunk_master [$db findMaster BUFx24_ASAP7_75t_$clock_suffix]
set trunk_spacing 100.0
set trunk_count 0
set trunk_tolerance 5.0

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

# clock insertion of a partition at SS: the mean late arrival of its
# registers after its pin, from its views (flow/partition_clock.tcl)
source flow/partition_clock.tcl
proc partition_insertion {master} {
  return [partition_clock_mean $master ss late]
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

# arrival of each partition's registers at SS: pin arrival plus insertion
proc partition_arrivals {} {
  estimate_parasitics -placement
  set arrivals {}
  foreach {pin insertion} $::partition_pins {
    set arrival [get_property [get_pins [[$pin getInst] getName]/clk] arrival_max_rise]
    dict set arrivals $pin [expr {$arrival + $insertion}]
  }
  return $arrivals
}

# Each landing buffer stands 4 um outside the partition edge that holds its
# pin.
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

# trunk
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]

# The spine line runs at the height of the frame manager's pin.
set partition_pins {}
set landings {}
foreach {pin net} $partition_clocks {
  set master [[$pin getInst] getMaster]
  lappend partition_pins $pin [partition_insertion [$master getName]]
  dict set landings $pin [landing_point $pin]
  if {[string match *fmgr* [$master getName]]} {
    set spine_y [lindex [um_point $pin] 1]
    set spine_east [expr {[lindex [dict get $landings $pin] 0] - 2.0}]
  }
}
set spine_west [expr {$port_x + 2.0}]

# The branch point stands where the longest branch is shortest, and every
# branch starts at that length.
proc branch_length {pin branch_x} {
  lassign [dict get $::landings $pin] x y
  return [expr {abs($x - $branch_x) + abs($y - $::spine_y)}]
}
set branch_x $spine_west
set longest inf
for {set x $spine_west} {$x <= $spine_east} {set x [expr {$x + 1.0}]} {
  set length 0.0
  foreach {pin insertion} $partition_pins {
    set length [expr {max($length, [branch_length $pin $x])}]
  }
  if {$length < $longest} {
    set longest $length
    set branch_x $x
  }
}
foreach {pin insertion} $partition_pins {
  dict set branch_direct $pin [branch_length $pin $branch_x]
}

# The first buffer stands at the pin, since the pin's own driver is weak.
set root_net [trunk_buffer $trunk_master $port_net $port_x [expr {$port_y + 1.0}]]
set trunk_net [trunk_line $root_net [list [list $port_x $port_y] [list $port_x $spine_y] [list $branch_x $spine_y]]]

# branch point: one buffer for the branches west of it, one for those east,
# and one for the top's own tree
set branch_nets(west) [trunk_buffer $trunk_master $trunk_net $branch_x $spine_y]
set branch_nets(east) [trunk_buffer $trunk_master $trunk_net $branch_x $spine_y]
set top_net [trunk_buffer $trunk_master $trunk_net $branch_x $spine_y]

# The clock net repair buffered the wire from the clock pin to the root of
# the top's tree (wire and max_length cells). The root stands near the
# branch point, so those buffers are taken out and the root hangs on the
# branch point directly.
set top_loads {}
set wire_buffers {}
set nets [list $port_net]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [string match clock_trunk_* [$inst getName]]} {
      continue
    }
    if {[regexp {^(wire|max_length)[0-9]+$} [$inst getName]]} {
      lappend wire_buffers $inst
      lappend nets [[$inst findITerm Y] getNet]
    } else {
      lappend top_loads $iterm
    }
  }
}
foreach iterm $top_loads {
  $iterm disconnect
  $iterm connect $top_net
}
foreach inst $wire_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# The branch buffer of a branch that is lengthened stands on the spine
# past its landing point, or behind the branch point where the spine ends
# first, so that the branch runs there and back.
proc branch_point {pin length} {
  lassign [dict get $::landings $pin] x y
  set direct [branch_length $pin $::branch_x]
  set extra [expr {max(0.0, ($length - $direct) / 2.0)}]
  set side [expr {$x >= $::branch_x ? 1.0 : -1.0}]
  if {$extra == 0.0} {
    set along [expr {$length / 2.0}]
    if {$along <= abs($x - $::branch_x)} {
      return [list [expr {$::branch_x + $side * $along}] $::spine_y]
    }
    return [list $x $::spine_y]
  }
  set beyond [expr {$x + $side * $extra}]
  if {$beyond >= $::spine_west && $beyond <= $::spine_east} {
    return [list $beyond $::spine_y]
  }
  set behind [expr {$::branch_x - $side * $extra}]
  return [list [expr {min(max($behind, $::spine_west), $::spine_east)}] $::spine_y]
}

set branch_buffers {}
set branch_lengths {}
set branch_stages {}
foreach {pin insertion} $partition_pins {
  lassign [dict get $landings $pin] x y
  set side [expr {$x >= $branch_x ? "east" : "west"}]
  dict set branch_lengths $pin $longest
  dict set branch_stages $pin 0
  lassign [branch_point $pin $longest] bx by
  set mid_net [trunk_buffer $trunk_master $branch_nets($side) $bx $by]
  dict set branch_buffers $pin [list [[$mid_net getFirstOutput] getInst]]
  set landing_net [trunk_buffer $trunk_master $mid_net $x $y]
  $pin connect $landing_net
}

# A moved buffer leaves its spine region and joins the one it lands in.
# The length kept is the one that the spine's ends allow.
proc move_branch {pin length} {
  lassign [branch_point $pin $length] x y
  foreach inst [dict get $::branch_buffers $pin] {
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] removeInst $inst
    }
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  }
  lassign [dict get $::landings $pin] landing_x landing_y
  dict set ::branch_lengths $pin [expr {abs($x - $::branch_x) + abs($x - $landing_x) + abs($landing_y - $::spine_y)}]
}

# A branch that would need more than 60 um over the longest length, about
# one stage's delay, gets one more stage beside its branch buffer instead.
# A late branch may be shortened down to its direct length.
proc add_branch_stage {pin} {
  set first [lindex [dict get $::branch_buffers $pin] 0]
  lassign [$first getLocation] x y
  set out_net [[$first findITerm Y] getNet]
  set loads [$out_net getITerms]
  set net [trunk_buffer $::trunk_master $out_net [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
  set inst [[$net getFirstOutput] getInst]
  foreach iterm $loads {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  dict lappend ::branch_buffers $pin $inst
  dict incr ::branch_stages $pin
}

# branch trim
# Every partition is brought to the latest arrival by lengthening its
# branch. The delay of a length of branch is measured on each partition,
# since a detour adds wire to both of its segments.
proc trim_branches {target} {
  for {set round 0} {$round < 6} {incr round} {
    set arrivals [partition_arrivals]
    set done 1
    foreach {pin insertion} $::partition_pins {
      set offset [expr {[dict get $arrivals $pin] - $target}]
      if {abs($offset) <= $::trunk_tolerance} {
        continue
      }
      set done 0
      set length [dict get $::branch_lengths $pin]
      # about 0.3 ps a micron on the first step, measured after it
      if {[dict exists $::branch_rates $pin]} {
        set rate [dict get $::branch_rates $pin]
      } else {
        set rate 0.3
      }
      set direct [dict get $::branch_direct $pin]
      set new_length [expr {max($direct, $length - $offset / $rate)}]
      if {$new_length > $::longest + 60.0 && [dict get $::branch_stages $pin] < 2} {
        add_branch_stage $pin
        continue
      }
      if {abs($new_length - $length) < 1.0} {
        continue
      }
      move_branch $pin $new_length
      dict set ::branch_steps $pin [list $length [dict get $arrivals $pin]]
    }
    if {$done} {
      return
    }
    adopt_region_cells
    detailed_placement
    set moved [partition_arrivals]
    dict for {pin step} $::branch_steps {
      lassign $step old_length old_arrival
      set change [expr {[dict get $::branch_lengths $pin] - $old_length}]
      if {abs($change) > 1.0} {
        set rate [expr {([dict get $moved $pin] - $old_arrival) / $change}]
        if {$rate > 0.05} {
          dict set ::branch_rates $pin $rate
        }
      }
    }
    set ::branch_steps {}
  }
}

adopt_region_cells
detailed_placement
set branch_rates {}
set branch_steps {}
set arrivals [partition_arrivals]
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
set top_mean [top_register_mean]
if {$top_mean > $target} {
  set target $top_mean
}
trim_branches $target

# The top's own registers are delayed by like stages at the branch point
# until they meet the partitions; the partitions then follow the last
# stage's overshoot.
set delayed 0
set top_loads {}
foreach iterm [$top_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend top_loads $iterm
  }
}
while {[top_register_mean] < $target - $trunk_tolerance && $delayed < 12} {
  set delay_net [trunk_buffer $trunk_master $top_net $branch_x $spine_y]
  foreach iterm $top_loads {
    $iterm disconnect
    $iterm connect $delay_net
  }
  set top_net $delay_net
  incr delayed
  adopt_region_cells
  detailed_placement
  estimate_parasitics -placement
}
set top_mean [top_register_mean]
if {$top_mean > $target + $trunk_tolerance} {
  set target $top_mean
  trim_branches $target
}
adopt_region_cells
detailed_placement
set arrivals [partition_arrivals]

# The trunk and branches are routed at the default width. Until the ninth
# pass they carried a rule of double width and spacing on M5 to M7, but
# the repair stage takes every rule off and routes those nets again (at
# double width they left 105 'rect only' markers on M5 and M6), so the
# first repair run timed them at double width and every later step at
# single width: in the release build the frame manager's pin came 67 ps
# later and the slices' 30 ps later after the first repair run than the
# route stage had extracted them.

set report [open $report_dir/cts_trunk.rpt w]
puts $report [format "trunk and branches %d buffers, branch point at x %.1f um on the spine at y %.1f um, top tree delayed by %d stages" \
  $trunk_count $branch_x $spine_y $delayed]
puts $report [format "target %.1f ps, top register mean arrival %.1f ps at SS" $target [top_register_mean]]
foreach {pin insertion} $partition_pins {
  set name [[$pin getInst] getName]
  set arrival [get_property [get_pins $name/clk] arrival_max_rise]
  puts $report [format "%-10s branch %6.1f um, %d added stages, pin %6.1f ps + insertion %6.1f ps = %6.1f ps, %+6.1f ps from the target" \
    $name [dict get $branch_lengths $pin] [dict get $branch_stages $pin] $arrival $insertion [dict get $arrivals $pin] [expr {[dict get $arrivals $pin] - $target}]]
}
close $report
