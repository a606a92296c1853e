# clock leaf split
# Sourced by flow/cts.tcl right after the tree is built, at the levels that
# give a leaf diameter (cts_leaf_diameter in flow/cts.tcl). The tree
# builder's sink clustering does not bound the leaves below a clock gate:
# in the slice's fifth pass a BUFx24 leaf of iss_clk drove 11 registers
# over 37 um and two BUFx16f leaves of the drain's next_clk and
# current_clk drove 31 registers over 59 um, 100 to 106 ps of clock slew
# at TT against 60 after routing, and the same wide leaves came out 20 to
# 50 ps late against the rest of the tree.
# Each leaf net (a buffer that drives register clock pins and no clock
# buffer or gate) whose registers spread over more than the diameter in x
# or y is cut by bisection along its longer side until every part fits. The first part
# keeps the leaf buffer, moved to the part's centre; every other part gets
# a copy of that buffer at its centre, driven from the same net, so the
# registers stay at the same depth of the tree.

# A net that drives a clock buffer or gate is no leaf. Other loads that are
# not registers (the drain's next_clk and current_clk leaves also drive an
# inverter) stay on the leaf buffer and are not counted in its spread: in
# the sixth pass those two leaves, 31 registers over 56 to 57 um, were
# skipped and reached 118.0 and 102.8 ps of clock slew at TT.
proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    if {[string match ICG* $name] || [regexp {^BUFx} $name] || [$master isBlock]} {
      return {}
    }
    if {![$master isSequential]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
  return $sinks
}

proc sinks_span {sinks} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# parts of at most the diameter (in database units) on each side
proc split_sinks {sinks diameter} {
  lassign [sinks_span $sinks] span_x span_y
  if {($span_x <= $diameter && $span_y <= $diameter) || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set index [expr {$span_x >= $span_y ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $diameter] \
    [split_sinks [lrange $sorted $half end] $diameter]]
}

proc sinks_centre {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

proc split_clock_leaves {diameter_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set diameter [expr {round($diameter_um * $dbu)}]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUFx} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set sinks [leaf_sinks $net]
    if {[llength $sinks] > 1} {
      lappend leaves $net $sinks
    }
  }
  set split 0
  set copies 0
  set moved 0
  foreach {net sinks} $leaves {
    set parts [split_sinks $sinks $diameter]
    if {[llength $parts] < 2} {
      # A leaf that needs no split can still stand away from its
      # registers: in the eighth pass clkbuf_3_4__f_u_drain/s3_clk stood in
      # the channel west of g_set[0]'s second bank with its eight registers
      # 40 um east, beyond the SRAMs, and their clock pins reached 69.5 ps
      # at TT against 60. Such a buffer moves to its registers' centre,
      # with the tree builder's dummy loads (clkload) on its net.
      set leaf [[$net getFirstOutput] getInst]
      lassign [sinks_centre $sinks] x y
      lassign [$leaf getLocation] leaf_x leaf_y
      if {abs($leaf_x - $x) + abs($leaf_y - $y) > $diameter} {
        foreach inst [concat [list $leaf] [leaf_dummies $net]] {
          if {[$inst getGroup] ne "NULL"} {
            [$inst getGroup] removeInst $inst
          }
          $inst setLocation $x $y
        }
        incr moved
      }
      continue
    }
    incr split
    set leaf [[$net getFirstOutput] getInst]
    set input [[$leaf findITerm A] getNet]
    lassign [sinks_centre [lindex $parts 0]] x y
    if {[$leaf getGroup] ne "NULL"} {
      [$leaf getGroup] removeInst $leaf
    }
    $leaf setLocation $x $y
    foreach part [lrange $parts 1 end] {
      set name clock_leaf_$::clock_leaf_count
      incr ::clock_leaf_count
      set copy [odb::dbInst_create $block [$leaf getMaster] $name]
      [$copy findITerm A] connect $input
      set out [odb::dbNet_create $block ${name}_y]
      $out setSigType CLOCK
      [$copy findITerm Y] connect $out
      foreach sink $part {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $out
      }
      lassign [sinks_centre $part] x y
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr copies
    }
  }
  return [list $split $copies $moved]
}

# the tree builder's dummy loads on a net
proc leaf_dummies {net} {
  set dummies {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clkload* [[$iterm getInst] getName]]} {
      lappend dummies [$iterm getInst]
    }
  }
  return $dummies
}

set clock_leaf_count 0
