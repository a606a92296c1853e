source flow/common.tcl

set level $::env(LEVEL)
set start_db [expr {[info exists ::env(START_DB)] ? $::env(START_DB) : "build/$level/2_1_scan.odb"}]
set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "build/$level/3_place.odb"}]

# targets of the plan
# starting utilization: cells over the core less macros, within a point
set target_utilization(kfec_slice) 52.0
set target_utilization(kfec_fmgr) 54.0
set utilization_tolerance 1.0

# edge of each port, by pattern; the first match wins
set pin_sides(kfec_slice) {* bottom}
set pin_sides(kfec_fmgr) {m_axis_* right * left}
set pin_sides(kfec) {s_axis_* left m_axis_* right clk {bottom left} * bottom}

# macro and partition orientations, by instance pattern
set orientations(kfec_slice) {*g_bank?0?.* R180 *g_bank?1?.* MX}
set orientations(kfec_fmgr) {*u_even* MX *u_odd* R0}
set orientations(kfec) {u_slice0 R0 u_slice1 R0 u_slice2 MX u_slice3 MX u_fmgr R0}

# highest signal layer
set top_layer(kfec_slice) M6
set top_layer(kfec_fmgr) M6
set top_layer(kfec) M7

set halo_um 1.0
set maximum_channel_um 12.0

# scan chains, balanced within a few flops, and the partitions in chain order
set scan_chains 8
set chain_spread 4
set partition_order(kfec_slice) {}
set partition_order(kfec_fmgr) {}
set partition_order(kfec) {u_slice0 u_slice1 u_slice2 u_slice3 u_fmgr}

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
proc pass {message} {
  puts "pass $message"
}

proc core_utilization {block} {
  set cell_area 0.0
  set fixed_area 0.0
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
  return [expr {100.0 * $cell_area / (double([$core dx]) * [$core dy] - $fixed_area)}]
}

foreach path [list $start_db $placed_db] {
  if {![file exists $path]} {
    fail "missing database $path"
    exit 1
  }
}

# starting utilization
set db [odb::dbDatabase_create]
odb::read_db $db $start_db
set block [[$db getChip] getBlock]
if {[info exists target_utilization($level)]} {
  set measured [core_utilization $block]
  set message [format "starting utilization %.1f %% against %.1f %%" $measured $target_utilization($level)]
  if {abs($measured - $target_utilization($level)) > $utilization_tolerance} {
    fail $message
  } else {
    pass $message
  }
}
odb::dbDatabase_destroy $db

# the placed design
set db [odb::dbDatabase_create]
odb::read_db $db $placed_db
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# pin sides and layers
set highest [[$db getTech] findLayer $top_layer($level)]
set misplaced {}
set too_high {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected {}
  foreach {pattern sides} $pin_sides($level) {
    if {[string match $pattern $name]} {
      set expected $sides
      break
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set side {}
      if {[$box xMin] <= [$die xMin]} {
        lappend side left
      }
      if {[$box xMax] >= [$die xMax]} {
        lappend side right
      }
      if {[$box yMin] <= [$die yMin]} {
        lappend side bottom
      }
      if {[$box yMax] >= [$die yMax]} {
        lappend side top
      }
      set matched 0
      foreach edge $side {
        if {$edge in $expected} {
          set matched 1
        }
      }
      if {!$matched} {
        lappend misplaced "$name ($side)"
      }
      if {[[$box getTechLayer] getRoutingLevel] > [$highest getRoutingLevel]} {
        lappend too_high $name
      }
    }
  }
}
if {[llength $misplaced] > 0} {
  fail "[llength $misplaced] pins off their edge: [lrange $misplaced 0 9]"
} else {
  pass "every signal pin on its edge"
}
if {[llength $too_high] > 0} {
  fail "[llength $too_high] pins above $top_layer($level): [lrange $too_high 0 9]"
} else {
  pass "every pin at or below $top_layer($level)"
}

# routing layer setting of the flow
if {![info exists max_routing_layer($level)]} {
  fail "flow/common.tcl sets no max_routing_layer for $level"
} elseif {$max_routing_layer($level) ne $top_layer($level)} {
  fail "flow routes $level up to $max_routing_layer($level), the plan allows $top_layer($level)"
} else {
  pass "flow routes $level up to $max_routing_layer($level)"
}

# macro orientation and keep-outs
set blocks_found {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks_found $inst
  }
}
if {[llength $blocks_found] == 0} {
  fail "no macro or partition found"
}
foreach inst $blocks_found {
  set name [string map {\\ {}} [$inst getName]]
  set expected {}
  foreach {pattern orient} $orientations($level) {
    if {[string match $pattern $name]} {
      set expected $orient
      break
    }
  }
  if {$expected eq ""} {
    fail "no orientation target for $name"
  } elseif {[$inst getOrient] ne $expected} {
    fail "$name is [$inst getOrient], the plan wants $expected"
  } else {
    pass "$name $expected"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed ([$inst getPlacementStatus])"
  }
}

set halo [expr {round($halo_um * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $blocks_found {
    set other [$macro getBBox]
    if {[$box xMax] > [$other xMin] - $halo && [$box xMin] < [$other xMax] + $halo
        && [$box yMax] > [$other yMin] - $halo && [$box yMin] < [$other yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$inst getName] inside the keep-out of [$macro getName]"
      }
    }
  }
}
if {$intruders > 0} {
  fail "$intruders cells inside the $halo_um um keep-out of a macro or partition"
} else {
  pass "no cell inside a keep-out"
}

# channels between partitions at the top
if {$level eq "kfec"} {
  set widths {}
  foreach a $blocks_found {
    set nearest {}
    foreach b $blocks_found {
      set ba [$a getBBox]
      set bb [$b getBBox]
      set overlap_y [expr {min([$ba yMax], [$bb yMax]) - max([$ba yMin], [$bb yMin])}]
      set gap_x [expr {[$bb xMin] - [$ba xMax]}]
      if {$a ne $b && $overlap_y > 0 && $gap_x >= 0 && ($nearest eq "" || $gap_x < $nearest)} {
        set nearest $gap_x
      }
    }
    if {$nearest ne ""} {
      lappend widths [expr {$nearest / double($dbu)}]
    }
  }
  set widest [tcl::mathfunc::max {*}$widths]
  if {$widest > $maximum_channel_um} {
    fail [format "channel of %.2f um between partitions, over %.1f um" $widest $maximum_channel_um]
  } else {
    pass [format "widest channel between partitions %.2f um" $widest]
  }
}

# scan flops
# A port reaches its loads through the buffers that repair adds: the nets
# of a port and of the buffers behind it.
proc port_nets {block name} {
  set nets {}
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    return $nets
  }
  set pending [list [$port getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $nets $net]} {
      continue
    }
    dict set nets $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}
set enable_nets [port_nets $block scan_en]
set test_nets [port_nets $block test_mode]
set plain_flops {}
set scan_flops 0
set unstitched_enable 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || ![dict exists $enable_nets $enable]} {
      incr unstitched_enable
    }
  } elseif {[string match DFF* $master] || [string match ASYNC_DFF* $master]} {
    lappend plain_flops [$inst getName]
  }
}
# only the reset synchronizers keep plain flops
set unexpected {}
foreach name $plain_flops {
  if {![string match *reset_sync* $name]} {
    lappend unexpected $name
  }
}
if {$scan_flops == 0} {
  fail "no scan flop"
} elseif {[llength $unexpected] > 0} {
  fail "[llength $unexpected] flops without scan outside the reset synchronizers: [lrange $unexpected 0 4]"
} else {
  pass "$scan_flops scan flops, [llength $plain_flops] plain flops in reset synchronizers"
}
if {$unstitched_enable > 0} {
  fail "$unstitched_enable scan flops whose SE is not on scan_en"
} else {
  pass "every scan enable on scan_en"
}

# scan chains
# Each chain is traced back from its scan_out port through the buffers that
# repair added and, at the top, across the partitions.
proc scan_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return [list pin $driver]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {open {}}
}

proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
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
  return none
}

# the chain input of an AND gate whose other input is test_mode, or NULL
proc gated_input {inst} {
  set chain_net NULL
  set gated 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[dict exists $::test_nets [$iterm getNet]]} {
      set gated 1
    } else {
      set chain_net [$iterm getNet]
    }
  }
  return [expr {$gated ? $chain_net : "NULL"}]
}

proc on_partition {kind item} {
  return [expr {$kind eq "pin" && [[[$item getInst] getMaster] isBlock]}]
}

set chain_lengths {}
set chain_problems {}
set lockup_latches {}
array set on_chain {}
for {set k 0} {$k < $scan_chains} {incr k} {
  set port [$block findBTerm "scan_out\[$k\]"]
  if {$port eq "NULL"} {
    lappend chain_problems "no port scan_out\[$k\]"
    continue
  }

  # gate on test_mode
  lassign [scan_source [$port getNet]] kind item
  if {$kind ne "pin" || ![string match AND2* [[[$item getInst] getMaster] getName]]} {
    lappend chain_problems "scan_out\[$k\] is not gated by test_mode"
    continue
  }
  set chain_net [gated_input [$item getInst]]
  if {$chain_net eq "NULL"} {
    lappend chain_problems "scan_out\[$k\] is not gated by test_mode"
    continue
  }
  lassign [scan_source $chain_net] kind item

  # own flops and lockup latches, from the exit back to scan_in, or at the
  # top to the frame manager's exit
  set length 0
  set clock {}
  set after_latch 0
  while {![on_partition $kind $item]} {
    if {$kind eq "port"} {
      if {$item ne "scan_in\[$k\]"} {
        lappend chain_problems "chain $k starts at $item"
      }
      break
    }
    if {$kind ne "pin"} {
      lappend chain_problems "chain $k is open after $length flops"
      break
    }
    set inst [$item getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^D[HL]Lx} $master]} {
      if {![string match *lockup* [$inst getName]]} {
        lappend chain_problems "latch [$inst getName] on chain $k lacks lockup in its name"
      }
      lappend lockup_latches [$inst getName]
      set clock [clock_root [$inst findITerm CLK]]
      set after_latch 1
      lassign [scan_source [[$inst findITerm D] getNet]] kind item
      continue
    }
    if {![string match SDFH* $master]} {
      lappend chain_problems "chain $k runs through [$inst getName] ($master)"
      break
    }
    set name [$inst getName]
    if {[info exists on_chain($name)]} {
      lappend chain_problems "$name is on chain $on_chain($name) and chain $k"
      break
    }
    set on_chain($name) $k
    if {$length == 0 && !$after_latch && [llength $partition_order($level)] == 0} {
      lappend chain_problems "chain $k leaves from $name without a lockup latch"
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$after_latch} {
      if {$root ne $clock} {
        lappend chain_problems "lockup latch behind $name is on $clock, the flop on $root"
      }
      if {[string match *first_stage_reg* $name]} {
        lappend chain_problems "synchronizer first stage $name feeds a lockup latch"
      }
    } elseif {$length > 0 && $root ne $clock} {
      lappend chain_problems "chain $k passes from $root to $clock at $name without a lockup latch"
    }
    set clock $root
    set after_latch 0
    incr length
    lassign [scan_source [[$inst findITerm SI] getNet]] kind item
  }

  # partitions, from the last, each entered through a test_mode gate
  set partitions_passed {}
  while {[on_partition $kind $item]} {
    set partition [$item getInst]
    if {[[$item getMTerm] getName] ne "scan_out\[$k\]"} {
      lappend chain_problems "chain $k leaves [$partition getName] by [[$item getMTerm] getName]"
      break
    }
    set partitions_passed [linsert $partitions_passed 0 [$partition getName]]
    lassign [scan_source [[$partition findITerm "scan_in\[$k\]"] getNet]] kind item
    if {$kind ne "pin" || ![string match AND2* [[[$item getInst] getMaster] getName]] \
        || [set chain_net [gated_input [$item getInst]]] eq "NULL"} {
      lappend chain_problems "scan_in\[$k\] of [$partition getName] is not gated by test_mode"
      break
    }
    lassign [scan_source $chain_net] kind item
  }
  if {$partitions_passed ne $partition_order($level)} {
    lappend chain_problems "chain $k passes the partitions {$partitions_passed}, the plan wants {$partition_order($level)}"
  }
  if {[llength $partition_order($level)] > 0 && ($kind ne "port" || $item ne "scan_in\[$k\]")} {
    set start [expr {$kind eq "pin" ? [[$item getInst] getName] : $item}]
    lappend chain_problems "chain $k starts at $start"
  }
  lappend chain_lengths $length
}

set stray_latches {}
foreach inst [$block getInsts] {
  if {[regexp {^D[HL]Lx} [[$inst getMaster] getName]] && [lsearch -exact $lockup_latches [$inst getName]] < 0} {
    lappend stray_latches [$inst getName]
  }
}
if {[llength $stray_latches] > 0} {
  lappend chain_problems "[llength $stray_latches] latches off the chains: [lrange $stray_latches 0 4]"
}
if {[array size on_chain] != $scan_flops} {
  lappend chain_problems "[expr {$scan_flops - [array size on_chain]}] scan flops on no chain"
}
if {[$block findNet scan_tie_low] ne "NULL" || [$block findInst scan_tie_low_cell] ne "NULL"} {
  lappend chain_problems "scan_tie_low is still in the design"
}
if {[llength $chain_lengths] > 0} {
  set shortest [tcl::mathfunc::min {*}$chain_lengths]
  set longest [tcl::mathfunc::max {*}$chain_lengths]
  if {$longest - $shortest > $chain_spread} {
    lappend chain_problems "chain lengths $shortest to $longest differ by more than $chain_spread"
  }
}
if {[llength $chain_problems] > 0} {
  foreach problem [lrange $chain_problems 0 9] {
    puts "  $problem"
  }
  fail "[llength $chain_problems] scan chain faults"
} else {
  pass "$scan_chains chains from scan_in to scan_out, $shortest to $longest flops, lockup latches [lsort $lockup_latches]"
}

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL $level: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASS $level"
