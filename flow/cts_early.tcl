# registers above the leaves
# Sourced by flow/cts.tcl once the tree, its leaf split and the macros'
# leaf buffers stand. The tree builder can leave a register on a net of its
# upper levels, beside the buffers that feed the leaves. Such a register is
# clocked a stage or more before the rest: in the ninth pass three slice
# registers (g_set[0].u_set/r1_data[190] and [255], u_drain/s2_matrix[55])
# on the first level below their clock gates were clocked at 208 to 216 ps
# after the slice's pin at SS against 255 to 322 ps for the others, and at
# the top u_ingress/event_status[1], on the second level of the register
# tree, was the earliest of all 22,693 registers in flat timing, 516.2 ps
# against 568 ps for the next. Every such register is moved to the nearest
# leaf below its net (a net that drives registers and no clock buffer), so
# that it sits at the depth of the registers around it. A gate's branch is
# not entered: its registers take another enable.

# clock buffers among a net's loads that drive a net of their own
proc early_buffer_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^BUFx} [[$inst getMaster] getName]]} {
      continue
    }
    set out [$inst findITerm Y]
    if {$out eq "NULL" || [$out getNet] eq "NULL" || [llength [[$out getNet] getITerms]] < 2} {
      continue
    }
    lappend loads $inst
  }
  return $loads
}

# A level of the tree is one of its own buffers: the tree builder's clkbuf_
# cells and the leaf split's clock_leaf_ copies. The buffers that
# repair_clock_nets puts part way along a long wire are none. A net is
# above the leaves while a level buffer follows somewhere below it.
proc early_level {inst} {
  return [regexp {^(clkbuf_|clock_leaf_)} [$inst getName]]
}
proc early_above_leaves {net} {
  set name [$net getName]
  if {[info exists ::early_above($name)]} {
    return $::early_above($name)
  }
  set above 0
  foreach buffer [early_buffer_loads $net] {
    if {[early_level $buffer] || [early_above_leaves [[$buffer findITerm Y] getNet]]} {
      set above 1
      break
    }
  }
  set ::early_above($name) $above
  return $above
}

# register clock pins on a net: sequential cells that are neither clock
# gates, macros nor partitions
proc early_register_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]] || ![$master isSequential]} {
      continue
    }
    lappend pins $iterm
  }
  return $pins
}

# leaf nets below a net: nets driven by a level buffer with no level below
# them that drive registers
proc early_leaves {net} {
  set leaves {}
  foreach buffer [early_buffer_loads $net] {
    set out [[$buffer findITerm Y] getNet]
    if {[early_above_leaves $out]} {
      lappend leaves {*}[early_leaves $out]
    } elseif {[early_level $buffer] && [llength [early_register_pins $out]] > 0} {
      lappend leaves $out
    }
  }
  return $leaves
}

set early_reach 25.0

proc hang_early_registers {} {
  array unset ::early_above
  set block [ord::get_db_block]
  set moved 0
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [llength [early_register_pins $net]] > 0 && [early_above_leaves $net]} {
      lappend nets $net
    }
  }
  foreach net $nets {
    set leaves [early_leaves $net]
    if {[llength $leaves] == 0} {
      continue
    }
    foreach iterm [early_register_pins $net] {
      lassign [$iterm getAvgXY] found x y
      set best inf
      foreach leaf $leaves {
        lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best} {
          set best $distance
          set nearest $leaf
        }
      }
      # A leaf further than a leaf's own span would bring a long wire of
      # its own: in the tenth pass's slice trial r1_data[190] went to a
      # leaf 65 um away, behind two wire buffers, and came 110 ps late.
      set distance [expr {double($best) / [$block getDbUnitsPerMicron]}]
      if {$distance > $::early_reach} {
        utl::info FLW 129 [format "register %s left on %s: its nearest leaf %s stands %.1f um away" [[$iterm getInst] getName] [$net getName] [$nearest getName] $distance]
        continue
      }
      utl::info FLW 124 [format "register %s moved from %s to the leaf %s, %.1f um away" [[$iterm getInst] getName] [$net getName] [$nearest getName] $distance]
      $iterm disconnect
      $iterm connect $nearest
      incr moved
    }
  }
  return $moved
}
