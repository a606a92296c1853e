# standard-cell area over the core less macros, fill left out
proc utilization {block} {
  set cell_area 0
  set fixed_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set fixed_area [expr {$fixed_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  return [expr {$cell_area / (double([$core dx]) * [$core dy] - $fixed_area)}]
}

# share of each cell flavour among the logic cells
proc flavour_shares {block} {
  set cells 0
  foreach vt $::vt_flavours {
    set count($vt) 0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact {CORE CORE_TIEHIGH CORE_TIELOW} [$master getType]] < 0} {
      continue
    }
    incr cells
    foreach vt $::vt_flavours {
      if {[string match *_ASAP7_75t_$::vt_suffix($vt) [$master getName]]} {
        incr count($vt)
      }
    }
  }
  set lines {}
  foreach vt $::vt_flavours {
    lappend lines [format "%s %d of %d cells (%.1f %%)" $vt $count($vt) $cells [expr {100.0 * $count($vt) / max($cells, 1)}]]
  }
  return $lines
}

# Late arrivals at the slow corner, registers and macros apart. The worst
# arrival over the corners is the slow one.
proc clock_arrivals {} {
  set lines {}
  foreach kind {registers macros partitions} {
    set values {}
    foreach pin [all_registers -clock_pins] {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {[lsearch -exact $::macros $master] >= 0} {
        set pin_kind macros
      } elseif {[lsearch -exact $::blocks($::level) $master] >= 0} {
        set pin_kind partitions
      } else {
        set pin_kind registers
      }
      if {$pin_kind eq $kind} {
        lappend values [get_property $pin arrival_max_rise]
      }
    }
    if {[llength $values] == 0} {
      continue
    }
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend lines [format "clock arrival at %s (%d): min %.1f ps, mean %.1f ps, max %.1f ps, spread %.1f ps" \
      $kind [llength $values] [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
  }
  return $lines
}

proc stage_summary {stage file} {
  set block [ord::get_db_block]
  set lines [list "level $::level, stage $stage"]
  foreach corner $::corners {
    foreach {check side} {setup -max hold -min} {
      set slack [worst_slack $side -corner $corner]
      lappend lines [format "%s %s worst slack %.1f ps, wns %.1f ps, tns %.1f ps" $corner $check \
        $slack [expr {min($slack, 0)}] [total_negative_slack $side -corner $corner]]
    }
  }
  lappend lines {*}[clock_arrivals]
  lappend lines {*}[flavour_shares $block]
  lappend lines [format "utilization %.1f %%" [expr {100 * [utilization $block]}]]
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}

proc stage_timing {file} {
  file delete -force $file
  foreach corner $::corners {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded -digits 1 >> $file
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded -digits 1 >> $file
  }
  report_clock_latency -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
