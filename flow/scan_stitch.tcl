set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 8
set main_clock clk
set lockup_master [$db findMaster DLLx1_ASAP7_75t_$primary_suffix]
set gate_master [$db findMaster AND2x2_ASAP7_75t_$primary_suffix]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock port behind a clock pin, through gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set input [[$driver getInst] findITerm CLK]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "no clock port found behind [[$iterm getInst] getName]"
}

# edge of the scan pins
set die [$block getDieArea]
set pin_box [[$block findBTerm {scan_in[0]}] getBBox]
if {[$pin_box yMin] <= [$die yMin]} {
  set pin_edge bottom
} elseif {[$pin_box yMax] >= [$die yMax]} {
  set pin_edge top
} elseif {[$pin_box xMin] <= [$die xMin]} {
  set pin_edge left
} else {
  set pin_edge right
}

# position along the pin edge and distance from it
proc edge_position {x y} {
  set die $::die
  switch $::pin_edge {
    bottom {return [list $x [expr {$y - [$die yMin]}]]}
    top {return [list $x [expr {[$die yMax] - $y}]]}
    left {return [list $y [expr {$x - [$die xMin]}]]}
    right {return [list $y [expr {[$die xMax] - $x}]]}
  }
}

# Strips run away from the pin edge and are walked up one and down the next.
# Their count is even, so the chain comes back to the side it entered.
proc serpentine {flops start} {
  set alongs [lmap flop $flops {lindex $flop 1}]
  set depths [lmap flop $flops {lindex $flop 2}]
  set low [tcl::mathfunc::min {*}$alongs]
  set width [expr {max([tcl::mathfunc::max {*}$alongs] - $low, 1)}]
  set depth [expr {max([tcl::mathfunc::max {*}$depths] - [tcl::mathfunc::min {*}$depths], 1)}]
  set strips [expr {2 * max(1, round(sqrt(double($width) * [llength $flops] / (2.0 * $depth)) / 2))}]
  set reverse [expr {abs($start - $low) > abs($start - $low - $width)}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst along distance
    set strip [expr {min($strips - 1, ($along - $low) * $strips / $width)}]
    if {$reverse} {
      set strip [expr {$strips - 1 - $strip}]
    }
    lappend keyed [list $strip [expr {$strip % 2 ? -$distance : $distance}] $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# partitions in chain order
set partitions {}
foreach master_name $blocks($level) {
  set instances {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend instances $inst
    }
  }
  lappend partitions {*}[lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $instances]
}

# placed cell nearest a point
proc nearest_cell {x y} {
  set nearest NULL
  set best 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} {
      continue
    }
    lassign [center [$inst getBBox]] cell_x cell_y
    set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    if {$nearest eq "NULL" || $distance < $best} {
      set nearest $inst
      set best $distance
    }
  }
  return $nearest
}

# exit of each chain
# At the top the partitions come first and the top's own flops last, so
# that every chain ends on a rising-edge flop beside its scan_out pin. The
# frame manager's exit leaves from a lockup latch on the falling edge and
# has half a shift period to reach the top's first flop.
for {set k 0} {$k < $chain_count} {incr k} {
  lassign [center [[$block findBTerm "scan_out\[$k\]"] getBBox]] x y
  set exit_point($k) [list $x $y]
}

# scan flops by clock
array set domain_flops {}
set total 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend domain_flops([clock_root [$inst findITerm CLK]]) [list $inst {*}[edge_position {*}[center [$inst getBBox]]]]
    incr total
  }
}
if {![info exists domain_flops($main_clock)]} {
  error "no scan flop on $main_clock"
}
set main_flops [lsort -integer -index 1 $domain_flops($main_clock)]

# chain lengths
for {set k 0} {$k < $chain_count} {incr k} {
  set length($k) [expr {$total / $chain_count + ($k < $total % $chain_count)}]
  set main_count($k) $length($k)
  set segments($k) {}
}

# Flops of another clock (pclk at the top) sit together in one block. They
# lead the chain whose slab lies around them, so one lockup latch covers the
# change of clock, and that chain takes fewer flops of the main clock.
foreach domain [lsort [array names domain_flops]] {
  if {$domain eq $main_clock} {
    continue
  }
  set flops $domain_flops($domain)
  set middle [lindex [lsort -integer [lmap flop $flops {lindex $flop 1}]] [expr {[llength $flops] / 2}]]
  set before 0
  foreach flop $main_flops {
    if {[lindex $flop 1] < $middle} {
      incr before
    }
  }
  set k [expr {min($chain_count - 1, $before * $chain_count / [llength $main_flops])}]
  set start [lindex [edge_position {*}[center [[$block findBTerm "scan_in\[$k\]"] getBBox]]] 0]
  lappend segments($k) [list $domain [serpentine $flops $start]]
  incr main_count($k) -[llength $flops]
  if {$main_count($k) <= 0} {
    error "chain $k has no room left for $main_clock flops"
  }
}

# main clock in slabs along the pin edge
# Each slab's serpentine is turned to end at the flop nearest the chain's
# exit, which keeps the lockup latch paths short.
set taken 0
for {set k 0} {$k < $chain_count} {incr k} {
  set slab [lrange $main_flops $taken [expr {$taken + $main_count($k) - 1}]]
  incr taken $main_count($k)
  set flops [serpentine $slab [lindex $slab 0 1]]
  lassign [edge_position {*}$exit_point($k)] exit_along exit_distance
  set nearest 0
  for {set i 0} {$i < [llength $flops]} {incr i} {
    lassign [lindex $flops $i] inst along distance
    set gap [expr {abs($along - $exit_along) + abs($distance - $exit_distance)}]
    if {$i == 0 || $gap < $best} {
      set nearest $i
      set best $gap
    }
  }
  lappend segments($k) [list $main_clock [concat [lrange $flops [expr {$nearest + 1}] end] [lrange $flops 0 $nearest]]]
}

set test_enable [[$block findBTerm test_mode] getNet]
set lines {}
set tie_cells {}
for {set k 0} {$k < $chain_count} {incr k} {

  # chain head, behind the port buffer
  set port [$block findBTerm "scan_in\[$k\]"]
  set previous [$port getNet]
  while {1} {
    set loads {}
    foreach iterm [$previous getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      break
    }
    set previous [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  foreach partition $partitions {
    set pin [$partition findITerm "scan_in\[$k\]"]
    if {[$pin getNet] eq $previous} {
      $pin disconnect
    }
  }

  # A partition's scan_in had no load when the ports were buffered, so its
  # port buffer is added here.
  if {$previous eq [$port getNet]} {
    set buffer [odb::dbInst_create $block [$db findMaster [lindex $port_buffer 0]] scan_input_buffer_$k]
    [$buffer findITerm [lindex $port_buffer 1]] connect $previous
    set previous [odb::dbNet_create $block scan_input_buffer_${k}_y]
    [$buffer findITerm [lindex $port_buffer 2]] connect $previous
    set anchor [nearest_cell {*}[center [$port getBBox]]]
    $buffer setOrient [$anchor getOrient]
    $buffer setLocation {*}[$anchor getLocation]
    $buffer setPlacementStatus PLACED
  }

  # The RTL ties scan_out low. The constant is traced back through the port
  # buffers, and the last of them takes the gated chain instead.
  set exit_net [[$block findBTerm "scan_out\[$k\]"] getNet]
  set exit_load NULL
  while {1} {
    set driver [net_driver $exit_net]
    if {$driver eq "NULL"} {
      error "scan_out\[$k\] has no driver"
    }
    set driver_master [[$driver getInst] getMaster]
    if {[$driver_master getType] eq "CORE_TIELOW"} {
      break
    }
    if {![string match BUF* [$driver_master getName]]} {
      error "scan_out\[$k\] is driven by [[$driver getInst] getName], not by a constant"
    }
    set exit_load [[$driver getInst] findITerm A]
    set exit_net [$exit_load getNet]
  }
  lappend tie_cells [$driver getInst]
  if {$exit_load eq "NULL"} {
    set exit_cell [$driver getInst]
  } else {
    set exit_cell [$exit_load getInst]
  }

  set exit_latch_cell [nearest_cell {*}$exit_point($k)]

  # partitions in turn
  # Each partition's scan_in is gated by test_mode, as the partitions gate
  # their own scan_out, so that it is constant outside test as in the RTL.
  foreach partition $partitions {
    set pin [$partition findITerm "scan_in\[$k\]"]
    set gate [odb::dbInst_create $block $gate_master scan_in_gate_[$partition getName]_$k]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_enable
    set gated [odb::dbNet_create $block scan_in_gate_[$partition getName]_${k}_y]
    [$gate findITerm Y] connect $gated
    $pin connect $gated
    set anchor [nearest_cell {*}[lrange [$pin getAvgXY] 1 2]]
    $gate setOrient [$anchor getOrient]
    $gate setLocation {*}[$anchor getLocation]
    $gate setPlacementStatus PLACED
    set output [$partition findITerm "scan_out\[$k\]"]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_link_[$partition getName]_$k]
      $output connect $previous
    }
  }

  # flops, each segment closed by a lockup latch
  # The top's last segment needs none, since the chain leaves the top's
  # own tree only at the scan_out pin.
  set latches {}
  set counts {}
  foreach segment $segments($k) {
    lassign $segment domain flops
    set closing [expr {$segment eq [lindex $segments($k) end]}]

    # A synchronizer's first stage may feed its second stage only, so it
    # never sits in front of a lockup latch.
    for {set i [expr {[llength $flops] - 1}]} {$i >= 0} {incr i -1} {
      if {![string match *first_stage_reg* [[lindex $flops $i 0] getName]]} {
        break
      }
    }
    if {$i < 0} {
      error "chain $k: the $domain segment holds synchronizer first stages only"
    }
    set flops [concat [lreplace $flops $i $i] [list [lindex $flops $i]]]

    foreach flop $flops {
      set inst [lindex $flop 0]
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$inst getName]_qn]
        $output connect $previous
      }
    }
    lappend counts "$domain [llength $flops]"
    if {$closing && [llength $partitions] > 0} {
      continue
    }

    set last [lindex $flops end 0]
    set latch [odb::dbInst_create $block $lockup_master scan_lockup_${domain}_$k]
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    [$latch findITerm D] connect $previous
    set previous [odb::dbNet_create $block scan_lockup_${domain}_${k}_q]
    [$latch findITerm Q] connect $previous
    set anchor [expr {$closing ? $exit_latch_cell : $last}]
    $latch setOrient [$anchor getOrient]
    $latch setLocation {*}[$anchor getLocation]
    $latch setPlacementStatus PLACED
    lappend latches [$latch getName]
  }

  # scan_out low outside test mode
  # The gate takes test_mode, which is static for a whole test, so that no
  # path runs from scan_en to scan_out. With scan_en, that path from input
  # to output took both shift budgets (6 ns and 4.5 ns) in the 10 ns period.
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$k]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_enable
  if {$exit_load eq "NULL"} {
    $driver disconnect
    [$gate findITerm Y] connect $exit_net
  } else {
    set gated [odb::dbNet_create $block scan_out_gate_${k}_y]
    $exit_load disconnect
    $exit_load connect $gated
    [$gate findITerm Y] connect $gated
  }
  $gate setOrient [$exit_cell getOrient]
  $gate setLocation {*}[$exit_cell getLocation]
  $gate setPlacementStatus PLACED

  lappend lines [format "chain %d: %d flops (%s), lockup latches %s" $k $length($k) [join $counts ", "] [join $latches]]
}

# ties left without a load
set scan_tie [$block findNet scan_tie_low]
if {$scan_tie ne "NULL"} {
  lappend tie_cells [[net_driver $scan_tie] getInst]
}
foreach tie [lsort -unique $tie_cells] {
  set net [[$tie findITerm [lindex $tie_low 1]] getNet]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
if {[$block findNet scan_tie_low] ne "NULL"} {
  error "scan_tie_low still drives [expr {[llength [[$block findNet scan_tie_low] getITerms]] - 1}] pins"
}

set report [open build/$level/reports/scan_chains.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
