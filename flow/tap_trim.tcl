# top clock taps on extracted wires
# Sourced by flow/eco.tcl in each of the top's repair runs, on the
# extraction of the stage before, with an incremental route open. The tap
# stage (flow/tap_balance.tcl) balanced the partitions against the top's
# registers on global-route estimates, but the routed taps came out far
# apart: in the ninth pass's release build the frame manager's registers
# were clocked 89 ps after the top registers' mean at SS and the slices'
# 30 to 41 ps after it, where the tap stage had left them 3 and 14 to 19 ps
# before it. Flat timing then gave the top's input budgets (taken from the
# mean of all 22,693 registers) about 48 ps more than the top's own
# sign-off (its own registers' mean), and missed setup at m_axis_tready by
# 35.5 ps. Here each tap is measured on the extracted wires and trimmed
# with the stacked stages that the trunk and tap stages built: a
# partition's tap pads and the stages added beside its branch buffer
# (BUFx24 cells on short nets) are taken out, or pads added in front of its
# pin, and the stages that delay the top's own tree at the branch point are
# taken out or added. Each step is kept only if it lowers the largest tap
# cost (flow/tap_balance.tcl's tap_cost: both corners for a partition with
# more outputs than inputs, FF for the others). Nets whose loads moved
# lose their wires and are routed again with the repair's changes.

set trim_tolerance 8.0
set trim_steps_limit 16
# The first repair run trims to within a picosecond; the second takes only
# a step worth half a stage, so that a frame manager whose corners differ
# by more than the tolerance is not searched again. The third run only
# reports, since no later run would repair on the extraction of its change.
set trim_gain [expr {$eco_run == 1 ? 1.0 : 11.0}]
set trim_pad_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_$vt_suffix(SLVT)]

source flow/partition_clock.tcl

proc trim_top_mean {property} {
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
    utl::error FLW 126 "no top register has a clock arrival"
  }
  return [expr {$sum / $count}]
}

# offsets of each partition's registers from the top registers' mean: late
# at SS, early at FF, with the mean arrival after the pin from its views
proc trim_offsets {} {
  set result {}
  foreach {corner property kind} {ss arrival_max_rise late ff arrival_min_rise early} {
    set mean [trim_top_mean $property]
    foreach name $::trim_partitions {
      set master [get_property [get_cells $name] ref_name]
      set arrival [get_property [get_pins $name/clk] $property]
      dict set result $corner $name [expr {$arrival + [partition_clock_mean $master $corner $kind] - $mean}]
    }
  }
  return $result
}

proc trim_cost {offsets name} {
  if {[dict get $::trim_both $name]} {
    return [expr {max(abs([dict get $offsets ss $name]), abs([dict get $offsets ff $name]))}]
  }
  return [expr {abs([dict get $offsets ff $name])}]
}

# the offset that the cost follows, with its sign
proc trim_governing {offsets name} {
  set ff [dict get $offsets ff $name]
  if {![dict get $::trim_both $name]} {
    return $ff
  }
  set ss [dict get $offsets ss $name]
  return [expr {abs($ss) >= abs($ff) ? $ss : $ff}]
}

proc trim_worst {offsets} {
  set worst 0.0
  foreach name $::trim_partitions {
    set worst [expr {max($worst, [trim_cost $offsets $name])}]
  }
  return $worst
}

proc trim_report {title} {
  set offsets [trim_offsets]
  set channel [open $::trim_rpt a]
  puts $channel $title
  foreach name $::trim_partitions {
    puts $channel [format "  %-10s %+6.1f ps at SS, %+6.1f ps at FF from the top's mean" $name \
      [dict get $offsets ss $name] [dict get $offsets ff $name]]
  }
  close $channel
  return $offsets
}

# a buffer's output loads go to its input net; the buffer and its output
# net are removed
proc trim_bypass {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  foreach iterm $loads {
    $iterm connect $in_net
  }
  dict set ::trim_nets [$in_net getName] 1
  return [list $in_net $loads]
}

# a new buffer at (x, y) between a net and the given loads
proc trim_insert {net loads x y} {
  set name $::eco_name_prefix[format "clock_trim_%d" $::trim_count]
  incr ::trim_count
  set inst [odb::dbInst_create $::block $::trim_pad_master $name]
  set out_net [odb::dbNet_create $::block ${name}_net]
  $out_net setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out_net
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set ::trim_nets [$net getName] 1
  return $inst
}

# A net is short when all its pins lie within 6 um of each other, as those
# of stacked stages do. Only a stage whose input and output nets are both
# short is taken out, and new stages go onto a short net, so that the
# extracted wires that stay keep their parasitics: a stage that drives a
# long wire (a branch or landing buffer) stays.
proc trim_short {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set limit [expr {6.0 * [$::block getDbUnitsPerMicron]}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] <= $limit
    && [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= $limit}]
}

# the stages that can be taken out above a net: the trunk's, tap pads and
# trims, walking up a single-load chain, nearest first
proc trim_removable {net} {
  set stages {}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {clock_trunk_|clock_route_pad_|clock_trim_} [$inst getName]]} {
      break
    }
    set in_net [[$inst findITerm A] getNet]
    if {[trim_short $net] && [trim_short $in_net]} {
      lappend stages $inst
    }
    if {[llength [$in_net getITerms]] != 2} {
      break
    }
    set net $in_net
  }
  return $stages
}

# the last trunk buffer in front of the top's own tree: one that drives no
# trunk buffer, tap pad or partition
proc trim_top_last {} {
  foreach inst [$::block getInsts] {
    if {![regexp {clock_trunk_|clock_trim_} [$inst getName]]} {
      continue
    }
    set trunk_loads 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {clock_trunk_|clock_route_pad_|clock_trim_} [$load getName]] || [[$load getMaster] isBlock]} {
        incr trunk_loads
      }
    }
    if {$trunk_loads == 0} {
      return $inst
    }
  }
  utl::error FLW 127 "no trunk buffer drives the top's own tree"
}

proc trim_pin_net {name} {
  return [[[$::block findInst $name] findITerm clk] getNet]
}

proc trim_remove_pad {name} {
  set stages [trim_removable [trim_pin_net $name]]
  if {[llength $stages] == 0} {
    return 0
  }
  trim_bypass [lindex $stages 0]
  return 1
}

proc trim_add_pad {name} {
  set pin [[$::block findInst $name] findITerm clk]
  set net [$pin getNet]
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  return [trim_insert $net [list $pin] $x $y]
}

proc trim_remove_top_stage {} {
  set stages [trim_removable [[[trim_top_last] findITerm Y] getNet]]
  if {[llength $stages] == 0} {
    return 0
  }
  trim_bypass [lindex $stages 0]
  return 1
}

# A new stage of the top's tree goes in front of its nearest removable
# stage, on a short net; with none, behind the last trunk buffer.
proc trim_add_top_stage {} {
  set last [trim_top_last]
  set stages [trim_removable [[$last findITerm Y] getNet]]
  if {[llength $stages] > 0} {
    set stage [lindex $stages 0]
    set pin [$stage findITerm A]
    lassign [$stage getLocation] x y
    return [trim_insert [$pin getNet] [list $pin] $x $y]
  }
  set net [[$last findITerm Y] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  lassign [$last getLocation] x y
  return [trim_insert $net $loads $x $y]
}

set trim_partitions {}
set trim_both {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $blocks($level) [$master getName]] < 0} {
    continue
  }
  lappend trim_partitions [$inst getName]
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
    }
  }
  dict set trim_both [$inst getName] [expr {$outputs > $inputs}]
}
set trim_nets {}
set trim_count 0
set trim_rpt $report_dir/${eco_tag}_taps.rpt
file delete $trim_rpt
set offsets [trim_report "on the extracted wires of $eco_in"]
if {$eco_run > 2} {
  set trim_steps_limit 0
}

proc trim_sum {offsets} {
  set sum 0.0
  foreach name $::trim_partitions {
    set sum [expr {$sum + [trim_cost $offsets $name]}]
  }
  return $sum
}

# Greedy steps. The partitions are taken in falling order of cost, and each
# offers its own step (a stage out if it is late, a pad in if it is early)
# and a stage of the top's tree in or out. A step is kept if it lowers the
# largest cost by more than a picosecond, or the sum of the costs by more
# than two without raising the largest; else it is undone by its opposite,
# and the first step kept starts the next round.
set trim_steps {}
for {set step 0} {$step < $trim_steps_limit} {incr step} {
  set worst [trim_worst $offsets]
  set sum [trim_sum $offsets]
  if {$worst <= $trim_tolerance} {
    break
  }
  set order {}
  foreach name $trim_partitions {
    lappend order [list $name [trim_cost $offsets $name]]
  }
  set kept 0
  foreach entry [lsort -real -decreasing -index 1 $order] {
    lassign $entry name cost
    if {$cost <= $trim_tolerance} {
      break
    }
    if {[trim_governing $offsets $name] > 0} {
      set candidates [list [list trim_remove_pad $name] [list trim_add_top_stage]]
    } else {
      set candidates [list [list trim_add_pad $name] [list trim_remove_top_stage]]
    }
    foreach candidate $candidates {
      set made [{*}$candidate]
      if {$made eq "0"} {
        continue
      }
      set trial [trim_offsets]
      set trial_worst [trim_worst $trial]
      if {$trial_worst < $worst - $trim_gain || ($trial_worst <= $worst + 0.5 && [trim_sum $trial] < $sum - 2.0 * $trim_gain)} {
        set offsets $trial
        lappend trim_steps $candidate
        set kept 1
        break
      }
      # A new cell is taken out again; a stage taken out is put back as a
      # pad of the same kind beside it.
      switch [lindex $candidate 0] {
        trim_remove_pad {trim_add_pad [lindex $candidate 1]}
        trim_remove_top_stage {trim_add_top_stage}
        default {trim_bypass $made}
      }
      set offsets [trim_offsets]
    }
    if {$kept} {
      break
    }
  }
  if {!$kept} {
    break
  }
}
set offsets [trim_report [format "after %d steps: %s" [llength $trim_steps] [join $trim_steps {, }]]]
utl::info FLW 128 [format "clock taps on the extracted wires: %d steps, largest cost %.1f ps" [llength $trim_steps] [trim_worst $offsets]]
