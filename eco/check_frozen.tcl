set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
proc pass {message} {
  puts "pass $message"
}

# Any input that cannot be read fails the check, since nothing was compared.
proc open_block {path} {
  if {![file readable $path]} {
    return [list NULL "$path cannot be read"]
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    odb::dbDatabase_destroy $db
    return [list NULL "$path cannot be read: $message"]
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    odb::dbDatabase_destroy $db
    return [list NULL "$path holds no block"]
  }
  return [list $db [$chip getBlock]]
}

proc microns {block value} {
  return [format %.3f [expr {double($value) / [$block getDbUnitsPerMicron]}]]
}

# macros
proc macro_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    dict set places [$inst getName] [list [$master getName] [microns $block $x] [microns $block $y] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}

# power grid
# Each shape of the supply nets' special wires, by net, layer or via, and box.
proc grid_shapes {block} {
  set shapes {}
  foreach net [$block getNets] {
    if {[lsearch -exact {POWER GROUND} [$net getSigType]] < 0} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer "via [$via getName]"
        } else {
          set layer [[$box getTechLayer] getName]
        }
        dict incr shapes [list [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# scan order
# Each chain is traced back from its scan_out port to scan_in, through the
# SI pin of every scan flop, the D pin of every lockup latch and, at the
# top, from a partition's scan_out pin to its scan_in pin of the same
# index. Buffers, delay cells and the test_mode gates are passed, since the
# ECO may size and buffer them.
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {open {}}
}

proc test_mode_nets {block} {
  set nets {}
  set port [$block findBTerm test_mode]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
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
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

proc trace_chain {block port test_nets} {
  set order {}
  set net [$port getNet]
  set seen {}
  while {1} {
    if {$net eq "NULL" || [dict exists $seen $net]} {
      return [linsert $order 0 "(open)"]
    }
    dict set seen $net 1
    lassign [driver_of $net] kind item
    if {$kind eq "port"} {
      return [linsert $order 0 $item]
    }
    if {$kind ne "pin"} {
      return [linsert $order 0 "(open)"]
    }
    set inst [$item getInst]
    set master [$inst getMaster]
    set pin [[$item getMTerm] getName]
    if {[$master isBlock]} {
      set order [linsert $order 0 "[$inst getName]/$pin"]
      regsub {^scan_out} $pin scan_in entry
      set iterm [$inst findITerm $entry]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
      continue
    }
    set scan_input [$inst findITerm SI]
    if {$scan_input ne "NULL"} {
      set order [linsert $order 0 [$inst getName]]
      set net [$scan_input getNet]
      continue
    }
    if {[regexp {^D[HL]Lx} [$master getName]]} {
      set order [linsert $order 0 [$inst getName]]
      set net [[$inst findITerm D] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![dict exists $test_nets [$iterm getNet]]} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      return [linsert $order 0 "(stops at [$inst getName])"]
    }
    set net [lindex $inputs 0]
  }
}

proc scan_chains {block} {
  set chains {}
  set test_nets [test_mode_nets $block]
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      dict set chains [$bterm getName] [trace_chain $block $bterm $test_nets]
    }
  }
  return $chains
}

# Each database is read, measured and closed in turn, so that only one is in
# memory at a time.
set inputs {}
foreach side {BASE_DB ECO_DB} {
  if {![info exists ::env($side)] || $::env($side) eq ""} {
    puts "FAIL $side is not set"
    puts "FROZEN CHECK FAIL"
    exit 1
  }
  lassign [open_block $::env($side)] db block
  if {$db eq "NULL"} {
    puts "FAIL $block"
    puts "FROZEN CHECK FAIL"
    exit 1
  }
  dict set inputs $side name [$block getName]
  dict set inputs $side macros [macro_places $block]
  dict set inputs $side grid [grid_shapes $block]
  dict set inputs $side chains [scan_chains $block]
  odb::dbDatabase_destroy $db
}
set design [dict get $inputs BASE_DB name]
puts "base $::env(BASE_DB), ECO $::env(ECO_DB)"
if {[dict get $inputs ECO_DB name] ne $design} {
  fail "the base holds $design, the ECO [dict get $inputs ECO_DB name]"
}

# macros
set base [dict get $inputs BASE_DB macros]
set eco [dict get $inputs ECO_DB macros]
set changes {}
foreach name [lsort [dict keys [dict merge $base $eco]]] {
  if {![dict exists $eco $name]} {
    lappend changes "macro $name removed"
  } elseif {![dict exists $base $name]} {
    lappend changes "macro $name added"
  } elseif {[dict get $base $name] ne [dict get $eco $name]} {
    lassign [dict get $base $name] master x y orient status
    lassign [dict get $eco $name] new_master new_x new_y new_orient new_status
    if {$new_master ne $master} {
      lappend changes "macro $name changed from $master to $new_master"
    }
    if {$new_x ne $x || $new_y ne $y} {
      lappend changes "macro $name moved from ($x, $y) to ($new_x, $new_y) um"
    }
    if {$new_orient ne $orient} {
      lappend changes "macro $name turned from $orient to $new_orient"
    }
    if {$new_status ne $status} {
      lappend changes "macro $name is $new_status, was $status"
    }
  }
}
if {[dict size $base] == 0} {
  fail "the base has no macro to compare"
} elseif {[llength $changes] > 0} {
  foreach change [lrange $changes 0 9] {
    puts "  $change"
  }
  fail "[llength $changes] macro changes"
} else {
  pass "[dict size $base] macros in place"
}

# power grid
set base [dict get $inputs BASE_DB grid]
set eco [dict get $inputs ECO_DB grid]
set changes {}
dict for {shape count} $base {
  set left [expr {[dict exists $eco $shape] ? [dict get $eco $shape] : 0}]
  if {$left < $count} {
    lappend changes "removed: $shape"
  }
}
dict for {shape count} $eco {
  set was [expr {[dict exists $base $shape] ? [dict get $base $shape] : 0}]
  if {$was < $count} {
    lappend changes "added: $shape"
  }
}
set total [tcl::mathop::+ 0 {*}[dict values $base]]
if {$total == 0} {
  fail "the base has no supply wires to compare"
} elseif {[llength $changes] > 0} {
  foreach change [lrange $changes 0 9] {
    puts "  $change"
  }
  fail "[llength $changes] supply shapes differ"
} else {
  pass "$total supply shapes unchanged"
}

# scan order
set base [dict get $inputs BASE_DB chains]
set eco [dict get $inputs ECO_DB chains]
set changes {}
set elements 0
foreach chain [lsort -dictionary [dict keys [dict merge $base $eco]]] {
  if {![dict exists $eco $chain] || ![dict exists $base $chain]} {
    lappend changes "$chain is only in the [expr {[dict exists $base $chain] ? "base" : "ECO"}]"
    continue
  }
  set before [dict get $base $chain]
  set after [dict get $eco $chain]
  incr elements [llength $before]
  if {![string match scan_in* [lindex $before 0]]} {
    lappend changes "$chain cannot be traced to a scan_in port in the base: [lindex $before 0]"
    continue
  }
  if {$before eq $after} {
    continue
  }
  for {set index 0} {$index < max([llength $before], [llength $after])} {incr index} {
    if {[lindex $before $index] ne [lindex $after $index]} {
      break
    }
  }
  lappend changes "$chain differs at place $index: [lindex $before $index] in the base, [lindex $after $index] in the ECO ([llength $before] and [llength $after] long)"
}
if {[dict size $base] == 0} {
  fail "the base has no scan_out port to trace from"
} elseif {[llength $changes] > 0} {
  foreach change [lrange $changes 0 9] {
    puts "  $change"
  }
  fail "[llength $changes] scan chains differ"
} else {
  pass "[dict size $base] scan chains in the same order, $elements ports, flops, latches and partition pins"
}

if {$failures > 0} {
  puts "FROZEN CHECK FAIL $design: $failures"
  exit 1
}
puts "FROZEN CHECK PASS $design"
