# Clock buffers spread over the supply rails
#
# The slice's static IR drop peaks where several strong clock buffers share
# one stretch of the 18 nm M1/M2 rails between two M5 strap pairs: in the
# ninth pass (clean build of f787c06) the root buffer clkbuf_0_clk_regs and
# six more BUFx24 (the tree builder's delay chain delaybuf_7 to 11 and
# clkbuf_regs_0_clk) stood within 3 um of each other in the bottom rows by
# the clock pin, drew 137 uW together, and the drop there was 0.484% of VDD
# at 980 ps and 0.502% at 943 ps against 0.5%. The free-running clock
# buffers carry most of a rail's current, and the rails' resistance (about
# 28 ohm/um for M1 and M2 together) makes the drop grow with the current
# on one stretch and its distance to the straps.
#
# spread_clock_buffers moves every clock buffer of the given masters that
# shares a rail stretch (a VDD or a VSS rail between two neighbouring M5
# straps of its net) with another such buffer to the nearest row in the same
# column whose VDD and VSS stretches hold none, two rows at a time so that
# the orientation stays, at most max_rows rows away, and never onto a macro
# or off the rows. The caller legalises afterwards. It returns the number of
# buffers moved, the number it could not place, and the largest move in um.

proc rail_straps {net_name layer_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set xs {}
  if {$net eq "NULL"} {
    utl::error FLW 130 "no supply net $net_name for the clock buffer spread"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ne $layer_name} {
        continue
      }
      if {[$box getDY] > [$box getDX]} {
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  set xs [lsort -integer -unique $xs]
  if {[llength $xs] < 2} {
    utl::error FLW 131 "net $net_name has [llength $xs] upright $layer_name straps; the clock buffer spread needs the grid"
  }
  return $xs
}

# index of the strap interval that holds x
proc strap_interval {xs x} {
  set index 0
  foreach strap $xs {
    if {$x < $strap} {
      return $index
    }
    incr index
  }
  return $index
}

# the rail stretches a cell at (x, y) in orientation orient touches
proc rail_keys {vdd_xs vss_xs x width y height orient} {
  set centre [expr {$x + $width / 2}]
  if {$orient eq "R0" || $orient eq "MY"} {
    set vdd_y [expr {$y + $height}]
    set vss_y $y
  } else {
    set vdd_y $y
    set vss_y [expr {$y + $height}]
  }
  return [list "VDD,$vdd_y,[strap_interval $vdd_xs $centre]" "VSS,$vss_y,[strap_interval $vss_xs $centre]"]
}

proc spread_clock_buffers {master_pattern max_rows} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set vdd_xs [rail_straps VDD M5]
  set vss_xs [rail_straps VSS M5]

  # rows by their lower edge, and the macros' boxes with a row of margin
  set rows {}
  set height 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set height [expr {[$box yMax] - [$box yMin]}]
  }
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [expr {[$box xMin] - $height}] [expr {[$box yMin] - $height}] \
        [expr {[$box xMax] + $height}] [expr {[$box yMax] + $height}]]
    }
  }

  # the clock buffers in question, strongest first
  set buffers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp $master_pattern [$master getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    lappend buffers [list [$master getWidth] [$inst getName]]
  }
  set buffers [lsort -integer -decreasing -index 0 $buffers]

  # first come keep their stretch; the others move
  set taken {}
  set crowded {}
  foreach entry $buffers {
    set inst [$block findInst [lindex $entry 1]]
    lassign [$inst getLocation] x y
    set keys [rail_keys $vdd_xs $vss_xs $x [[$inst getMaster] getWidth] $y $height [$inst getOrient]]
    if {[dict exists $taken [lindex $keys 0]] || [dict exists $taken [lindex $keys 1]]} {
      lappend crowded $inst
    } else {
      foreach key $keys {
        dict set taken $key [$inst getName]
      }
    }
  }

  # fixed cells (taps) by row, and the buffers' own boxes, which a moved
  # buffer may not overlap
  set occupied {}
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    set strong [regexp $master_pattern [[$inst getMaster] getName]]
    if {[$inst isFixed] || $status eq "FIRM" || ($strong && [lsearch -exact $crowded $inst] < 0)} {
      set box [$inst getBBox]
      dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }

  # candidate moves, nearest first: two rows at a time in the same column,
  # and one or two strap pitches sideways
  # the grid's strap pitch: the commonest distance between neighbours
  set gaps {}
  foreach a [lrange $vdd_xs 0 end-1] b [lrange $vdd_xs 1 end] {
    dict incr gaps [expr {$b - $a}]
  }
  set pitch 0
  set most 0
  dict for {gap number} $gaps {
    if {$number > $most} {
      set pitch $gap
      set most $number
    }
  }
  set candidates {}
  foreach columns {0 -1 1 -2 2} {
    for {set step 0} {$step <= $max_rows} {incr step 2} {
      foreach sign {1 -1} {
        if {$columns == 0 && $step == 0} {
          continue
        }
        set dx [expr {$columns * $pitch}]
        set dy [expr {$sign * $step * $height}]
        lappend candidates [list [expr {abs($dx) + abs($dy)}] $dx $dy]
        if {$step == 0} {
          break
        }
      }
    }
  }
  set candidates [lsort -integer -index 0 $candidates]

  set moved 0
  set stuck 0
  set furthest 0.0
  foreach inst $crowded {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set found 0
    foreach candidate $candidates {
      lassign $candidate distance dx dy
      set new_x [expr {$x + $dx}]
      set new_y [expr {$y + $dy}]
      if {![dict exists $rows $new_y]} {
        continue
      }
      set orient ""
      foreach segment [dict get $rows $new_y] {
        lassign $segment row_left row_right row_orient
        if {$new_x >= $row_left && $new_x + $width <= $row_right} {
          set orient $row_orient
        }
      }
      if {$orient eq ""} {
        continue
      }
      set blocked 0
      foreach box $macro_boxes {
        lassign $box left bottom right top
        if {$new_x + $width > $left && $new_x < $right && $new_y + $height > $bottom && $new_y < $top} {
          set blocked 1
          break
        }
      }
      if {!$blocked && [dict exists $occupied $new_y]} {
        foreach span [dict get $occupied $new_y] {
          lassign $span left right
          if {$new_x + $width > $left && $new_x < $right} {
            set blocked 1
            break
          }
        }
      }
      if {$blocked} {
        continue
      }
      set keys [rail_keys $vdd_xs $vss_xs $new_x $width $new_y $height $orient]
      if {[dict exists $taken [lindex $keys 0]] || [dict exists $taken [lindex $keys 1]]} {
        continue
      }
      $inst setLocation $new_x $new_y
      $inst setOrient $orient
      foreach key $keys {
        dict set taken $key [$inst getName]
      }
      dict lappend occupied $new_y [list $new_x [expr {$new_x + $width}]]
      set distance [expr {double($distance) / $dbu}]
      if {$distance > $furthest} {
        set furthest $distance
      }
      incr moved
      set found 1
      break
    }
    if {!$found} {
      incr stuck
    }
  }

  # The buffers stay where they are now: the later legalisations place the
  # other cells around them.
  foreach entry $buffers {
    [$block findInst [lindex $entry 1]] setPlacementStatus FIRM
  }
  return [list $moved $stuck $furthest]
}

# rail stretches that hold more than one of the buffers, after legalising
proc crowded_rail_stretches {master_pattern} {
  set block [ord::get_db_block]
  set vdd_xs [rail_straps VDD M5]
  set vss_xs [rail_straps VSS M5]
  set row [lindex [$block getRows] 0]
  set height [[$row getBBox] dy]
  set count {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp $master_pattern [$master getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach key [rail_keys $vdd_xs $vss_xs $x [$master getWidth] $y $height [$inst getOrient]] {
      dict incr count $key
    }
  }
  set crowded 0
  dict for {key number} $count {
    if {$number > 1} {
      incr crowded
    }
  }
  return $crowded
}
