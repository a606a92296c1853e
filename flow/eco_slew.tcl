# slew on the extracted wires
# Sourced by flow/eco.tcl with the route stage's extracted parasitics read.
# repair_design works on placement or global-route estimates, which
# undercount the routed wires: in the fifth pass the slice left 35 pins
# over the 320 ps limit at SS at sign-off (worst 375 ps, on the drain's
# select nets and on scan links from an SDFHx1's QN), and the top 4. A
# repair on the extracted wires with repair_design estimated its new nets
# by wire load and made both worse. Here every net whose load pins exceed
# eco_slew_target at SS on the extracted wires gets a stronger driver of
# the same function, Vt and kind, timed on those wires; where there is
# none (the scan flops are kept out of sizing, the largest size reached),
# a buffer half way to the far loads takes them. The target leaves margin for
# the wires that the repair stage routes again.

set eco_slew_target 290.0

# drive strength in the cell name (xp33 0.33, x1p5 1.5, x4f 4.1)
proc eco_drive {master_name} {
  if {![regexp {x(p?)([0-9]+)(p([0-9]+))?(f?)_ASAP7} $master_name all point whole frac_all frac fast]} {
    return ""
  }
  set value [expr {$point eq "p" ? double("0.$whole") : double($whole)}]
  if {$frac ne ""} {
    set value [expr {$value + double("0.$frac")}]
  }
  if {$fast ne ""} {
    set value [expr {$value + 0.1}]
  }
  return $value
}

proc eco_family {master_name} {
  regsub {x(p?)([0-9]+)(p([0-9]+))?(f?)_ASAP7} $master_name {x*_ASAP7} family
  return $family
}

# stronger masters of the same family and Vt, weakest first
proc eco_stronger {master} {
  set name [$master getName]
  set drive [eco_drive $name]
  if {$drive eq ""} {
    return {}
  }
  set family [eco_family $name]
  set candidates {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set other_name [$other getName]
      if {![string match $family $other_name] || [eco_family $other_name] ne $family} {
        continue
      }
      set other_drive [eco_drive $other_name]
      if {$other_drive eq "" || $other_drive <= $drive} {
        continue
      }
      set barred 0
      foreach pattern $::dont_use {
        if {[string match $pattern $other_name]} {
          set barred 1
          break
        }
      }
      if {!$barred} {
        lappend candidates [list $other_drive $other]
      }
    }
  }
  set result {}
  foreach candidate [lsort -real -index 0 $candidates] {
    lappend result [lindex $candidate 1]
  }
  return $result
}

# worst slew over load pins (OpenSTA pins), ps
proc eco_pins_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {[string is double -strict $slew] && $slew > $worst && $slew < 1e9} {
        set worst $slew
      }
    }
  }
  return $worst
}

# signal nets over the target: net, worst slew and load pins
proc eco_slew_nets {target} {
  set loads {}
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    dict lappend loads [$net getName] $pin
  }
  set nets {}
  set block [ord::get_db_block]
  dict for {name pins} $loads {
    set slew [eco_pins_slew $pins]
    if {$slew <= $target} {
      continue
    }
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lappend nets [list $net $slew $pins]
  }
  return $nets
}

proc eco_repair_slew {target} {
  set block [ord::get_db_block]
  set resized 0
  set buffered 0
  set left 0
  set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_$::primary_suffix]
  set found [eco_slew_nets $target]
  foreach entry $found {
    lassign $entry net slew pins
    set inst [[$net getFirstOutput] getInst]
    set original [$inst getMaster]
    if {[$net isDoNotTouch]} {
      incr left
      utl::warn FLW 105 [format "slew %.1f ps on %s: the net is held (dont_touch), left as it is" $slew [$net getName]]
      continue
    }
    # A net driven by an SRAM or a partition has no driver to size: its far
    # loads go behind a buffer. Until the seventh pass such nets were left
    # to repair_design, which works on estimates, and the top kept one pin
    # at 0.3211 ns on a partition output's net.
    set met 0
    if {![$inst isDoNotTouch] && ![$original isBlock]} {
      foreach master [eco_stronger $original] {
        replace_cell [$inst getName] [$master getName]
        if {[eco_pins_slew $pins] <= $target} {
          set met 1
          break
        }
      }
    }
    if {$met} {
      incr resized
      utl::info FLW 103 [format "slew %.1f ps on %s: %s -> %s" $slew [$net getName] [$original getName] [[$inst getMaster] getName]]
      continue
    }
    if {[$inst getMaster] ne $original} {
      replace_cell [$inst getName] [$original getName]
    }
    # A buffer half way along the wire from the driver to the far loads
    # (those within 40 ps of the target) takes those loads; the near ones
    # stay on the driver. In the sixth pass the buffer stood beside the
    # driver and drove the same long wire: it added 64.5 ps on the slice's
    # worst setup path (-28.1 ps at SS) and did not meet the limit on wires
    # of 40 to 110 um. Half way, each of the two wires carries about a
    # quarter of the wire's own delay.
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] ok driver_x driver_y
    set loads {}
    set load_x 0
    set load_y 0
    foreach pin $pins {
      if {[eco_pins_slew [list $pin]] > $target - 40.0} {
        set iterm [sta::sta_to_db_pin $pin]
        lappend loads $iterm
        lassign [$iterm getAvgXY] ok px py
        set load_x [expr {$load_x + $px}]
        set load_y [expr {$load_y + $py}]
      }
    }
    set x [expr {($driver_x + $load_x / [llength $loads]) / 2}]
    set y [expr {($driver_y + $load_y / [llength $loads]) / 2}]
    # The second repair stage names its cells apart (eco_name_prefix in
    # flow/eco.tcl): odb gives no cell a name that another has.
    set name ${::eco_name_prefix}eco_slew_buffer_$buffered
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set out [odb::dbNet_create $block ${name}_net]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $out
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr buffered
    utl::info FLW 104 [format "slew %.1f ps on %s (%s): %d of %d loads behind %s" $slew [$net getName] [$original getName] [llength $loads] [llength $pins] $name]
  }
  return [list [llength $found] $resized $buffered $left]
}
