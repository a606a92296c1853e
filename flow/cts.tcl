source flow/common.tcl
source flow/stage_summary.tcl
set_thread_count $threads

set level $::env(LEVEL)
set out_dir build/$level
set report_dir $out_dir/reports
file mkdir $report_dir

# Both corners share the session, so that repair sees setup and hold at
# each. The macro has one view, read into both.
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat $std_libs($corner) $macro_lib] {
    read_liberty -corner $corner $lib
  }
  foreach block $blocks($level) {
    read_liberty -corner $corner $block_lib($block,$corner)
  }
}
read_db $out_dir/3_place.odb
read_sdc flow/constraints/${level}_func.sdc
source $rc_script
set_dont_use $dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macro clock pins
# Left on the net, the SRAMs would get a macro tree of their own, clocked
# well ahead of the registers. Their pins are taken off here and hung on the
# register tree once it stands.
set macro_clocks {}
set partition_clocks {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $macros [[$inst getMaster] getName]] >= 0} {
    set pin [$inst findITerm clk]
    lappend macro_clocks $pin [$pin getNet]
    $pin disconnect
  }
  if {[lsearch -exact $blocks($level) [[$inst getMaster] getName]] >= 0} {
    set pin [$inst findITerm clk]
    lappend partition_clocks $pin [$pin getNet]
    $pin disconnect
  }
}

# clock tree
# The platform estimates clock wire at 51 ohm/um, three times M5, which is
# where the tree is routed.
# Clock buffers and gates are SLVT. With LVT buffers and RVT gates the
# slice's registers were clocked 368 ps after its pin at SS on placement
# estimates, 238 ps in SLVT, against 250 ps inside a partition.
set_wire_rc -clock -layer M5
set clock_suffix $vt_suffix(SLVT)
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regsub {^(ICGx[0-9]+_ASAP7_75t_)R$} $master "\\1$clock_suffix" gate]} {
    $inst swapMaster [$db findMaster $gate]
  }
}
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_$clock_suffix \
  -buf_list [list BUFx12f_ASAP7_75t_$clock_suffix BUFx16f_ASAP7_75t_$clock_suffix] \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 30 \
  -repair_clock_nets

# The tree's upper nets in the slice span up to 100 um and left 173 clock
# pins over 60 ps at SS on placement estimates. Buffering every clock wire
# over 65 um left 53, and spread the slice's register arrivals from 60 to
# 81 ps; at 50 um it left 14 and spread them to 105 ps.
repair_clock_nets -max_wire_length 65

# Wide leaves below the clock gates are split where the level gives a
# diameter (flow/cts_leaves.tcl). The slice's leaves of up to 59 um reached
# 106 ps of clock slew at TT after routing, while placement estimates put
# every clock pin under 60 ps at SS; leaves of at most 20 um on each side
# leave that margin to the routed wires. The frame manager and the top
# passed the clock slew limit without it.
array set cts_leaf_diameter {kfec_slice 20.0}
if {[info exists cts_leaf_diameter($level)]} {
  source flow/cts_leaves.tcl
  lassign [split_clock_leaves $cts_leaf_diameter($level)] split copies moved
  utl::info FLW 98 "clock leaves: $split leaves wider than $cts_leaf_diameter($level) um split, $copies leaf buffers added, $moved leaf buffers moved to their registers"
}
adopt_region_cells
detailed_placement

# macros on the register tree
proc leaf_buffers {net} {
  set leaves {}
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {![$pin isInputSignal] || ![regexp {^BUFx} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set below [leaf_buffers $output]
    if {[llength $below] == 0} {
      lappend leaves $inst
    } else {
      lappend leaves {*}$below
    }
  }
  return $leaves
}

# Each macro gets a leaf buffer of its own, fed from the net that feeds the
# nearest register leaf, so that its pin sits at the depth of the registers.
set count 0
foreach {pin net} $macro_clocks {
  lassign [$pin getAvgXY] found x y
  set nearest ""
  set best inf
  foreach leaf [leaf_buffers $net] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 41 "no leaf buffer on the tree of [$net getName]"
  }
  $pin connect [[$nearest findITerm A] getNet]
  set buffer [sta::sta_to_db_inst [insert_buffer \
    -buffer_cell [[$nearest getMaster] getName] \
    -load_pins [get_pins [[$pin getInst] getName]/clk] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name macro_clock_buffer_$count \
    -net_name macro_clock_$count]]
  [[$buffer findITerm Y] getNet] setSigType CLOCK
  incr count
}
adopt_region_cells
detailed_placement

# The leaf split and the macros' leaf buffers hang new loads on the nets
# above the leaves after the long clock wires were buffered. In the eighth
# pass the net of the drain's current_clk above its leaves fed 31 leaf
# buffers (25 in the seventh pass): 102.8 fF and 63.4 ps to its far leaf at
# SS on placement estimates, but 266 um of routed wire (60 fF against 34)
# and 168.6 ps, and the registers' arrivals spread over 200.9 ps at SS
# after routing. Where the leaves were split, those nets are buffered
# again to the same wire length.
if {[info exists cts_leaf_diameter($level)]} {
  repair_clock_nets -max_wire_length 65
  adopt_region_cells
  detailed_placement
}

# registers on the tree's upper nets go to its leaves (flow/cts_early.tcl)
source flow/cts_early.tcl
utl::info FLW 125 "[hang_early_registers] registers moved from the tree's upper nets to its leaves"

# The constraints read again with the tree in place propagate the clock and
# move the port budgets to the mean register arrival.
estimate_parasitics -placement
set clock_tree_built 1
read_sdc flow/constraints/${level}_func.sdc

# branch balance
# The tree builder pads the ungated registers with delay buffers to meet
# the gated branches, and misses by up to a buffer either way. Every branch
# (the registers behind one clock gate, or the ungated ones) is brought to
# within 10 ps of the mean register arrival at the slow corner. A branch
# that is late loses a delay buffer that feeds it alone, or else gets a
# stronger gate. One that is early gets a buffer in front of its gate.
proc branch_of {pin} {
  set net [[lindex [sta::sta_to_db_pin $pin] 0] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ungated
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ungated
    }
    set net [$input getNet]
  }
}

proc branch_offsets {branch_pins} {
  set total 0.0
  set count 0
  foreach branch [dict keys $branch_pins] {
    set sum 0.0
    foreach pin [dict get $branch_pins $branch] {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    set size [llength [dict get $branch_pins $branch]]
    dict set means $branch [expr {$sum / $size}]
    set total [expr {$total + $sum}]
    incr count $size
  }
  set mean [expr {$total / $count}]
  return [dict map {branch value} $means {expr {$value - $mean}}]
}

proc reaches_gate {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {![$pin isInputSignal]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {[regexp {^BUFx} $master] && [reaches_gate [[$inst findITerm Y] getNet]]} {
      return 1
    }
  }
  return 0
}

# the delay buffer above a branch that feeds this branch alone
proc exclusive_delay_buffer {branch_pins branch} {
  if {$branch ne "ungated"} {
    set driver [[[$branch findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set output [[$inst findITerm Y] getNet]
    if {[string match delaybuf* [$inst getName]] && [llength [$output getITerms]] == 2} {
      return $inst
    }
    return ""
  }
  set pin [lindex [dict get $branch_pins $branch] 0]
  set net [[lindex [sta::sta_to_db_pin $pin] 0] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[reaches_gate [[$inst findITerm Y] getNet]]} {
      return ""
    }
    if {[string match delaybuf* [$inst getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc remove_clock_buffer {inst} {
  set name [$inst getName]
  remove_buffers $name
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    utl::error FLW 42 "clock buffer $name was not removed"
  }
}

# Each candidate is tried in place and timed again. Parasitics are estimated
# after every change, since timing on stale ones stops with EST-0104.
proc best_master {inst masters branch_pins branch} {
  set best ""
  set best_offset inf
  foreach master $masters {
    replace_cell [$inst getName] [$master getName]
    estimate_parasitics -placement
    set offset [dict get [branch_offsets $branch_pins] $branch]
    if {abs($offset) < abs($best_offset)} {
      set best $master
      set best_offset $offset
    }
  }
  replace_cell [$inst getName] [$best getName]
  estimate_parasitics -placement
  return $best_offset
}

set branch_pins {}
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[lsearch -exact [concat $macros $blocks($level)] $master] < 0} {
    dict lappend branch_pins [branch_of $pin] $pin
  }
}

set tolerance 10.0
set delay_cells {}
foreach size {2 4 6f 12f 24} {
  lappend delay_cells [$db findMaster BUFx${size}_ASAP7_75t_$clock_suffix]
}
set gate_cells {}
foreach size {1 2 3 4} {
  lappend gate_cells [$db findMaster ICGx${size}_ASAP7_75t_$clock_suffix]
}
set added 0
foreach pass {1 2} {
  foreach branch [dict keys $branch_pins] {
    set offset [dict get [branch_offsets $branch_pins] $branch]
    if {$offset > $tolerance} {
      set buffer [exclusive_delay_buffer $branch_pins $branch]
      if {$buffer ne ""} {
        remove_clock_buffer $buffer
        estimate_parasitics -placement
        set offset [dict get [branch_offsets $branch_pins] $branch]
      }
    }
    if {$offset > $tolerance && $branch ne "ungated"} {
      set offset [best_master $branch $gate_cells $branch_pins $branch]
    }
    if {$offset < -$tolerance && $branch ne "ungated"} {
      lassign [[$branch findITerm CLK] getAvgXY] found x y
      set buffer [sta::sta_to_db_inst [insert_buffer \
        -buffer_cell [[lindex $delay_cells 0] getName] \
        -load_pins [get_pins [$branch getName]/CLK] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_balance_buffer_$added \
        -net_name clock_balance_$added]]
      [[$buffer findITerm Y] getNet] setSigType CLOCK
      incr added
      best_master $buffer $delay_cells $branch_pins $branch
    }
  }
}
adopt_region_cells
detailed_placement
estimate_parasitics -placement

set report [open $report_dir/cts_branches.rpt w]
dict for {branch offset} [branch_offsets $branch_pins] {
  set name [expr {$branch eq "ungated" ? $branch : [$branch getName]}]
  puts $report [format "%-50s %5d registers, %+6.1f ps from the mean" $name [llength [dict get $branch_pins $branch]] $offset]
}
close $report

# leaf balance
# At the top, the tree builder left a leaf of seven ingress port registers
# by the west pins 63 ps before the registers' mean at SS on placement
# estimates (45 ps on the routed fifth pass), and sign-off found port skew
# of 55.7 ps against 49 there. At the levels that give a tolerance, every
# leaf (a buffer that drives registers and no clock buffer or gate) whose
# registers are clocked earlier than the mean of all registers by more than it gets a
# delay buffer in front of its leaf buffer, of the size that brings it
# nearest the mean.
# In the slice's sixth pass the port registers' leaves stood from -43.0 to
# +29.5 ps of the mean at SS on placement estimates, and sign-off found
# mtx_value_q[237]_reg (leaf 20 of the ungated tree) 56.2 ps before the
# mean against 49. Its leaves are balanced to 15 ps; on the routed wires
# (sign-off's parasitics) the port registers' leaves came out 11 to 31 ps
# later against the mean than on the estimates.
array set cts_leaf_balance {kfec 20.0 kfec_slice 15.0}
proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || [lsearch -exact [concat $::macros $::blocks($::level)] $master] >= 0} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
if {[info exists cts_leaf_balance($level)]} {
  estimate_parasitics -placement
  set all_pins [register_clock_pins]
  # A buffer that also drives clock buffers or gates is no leaf: in the
  # slice's first trial of this balance, the registers hung directly on an
  # inner buffer of g_set[1]'s r2_clk tree were early, and three delay
  # stages in front of that buffer made its whole subtree 100 ps late.
  set leaf_pins {}
  set inner {}
  foreach pin $all_pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUFx} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set name [[$driver getInst] getName]
    if {![dict exists $inner $name]} {
      dict set inner $name 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUFx|ICG)} [[[$iterm getInst] getMaster] getName]]} {
          dict set inner $name 1
        }
      }
    }
    if {![dict get $inner $name]} {
      dict lappend leaf_pins $name $pin
    }
  }
  # The early leaves are delayed together, a stage at a time (at most
  # three): each gets a delay buffer in front of its leaf buffer, every
  # size is timed on all of them at once, and each keeps the size that
  # brings it nearest the mean. Timed one leaf at a time, five timings a
  # stage, the slice's first trial took 40 minutes for 79 leaves.
  set tolerance $cts_leaf_balance($level)
  set leaf_delays 0
  set offsets {}
  set stages {}
  set mean [mean_arrival $all_pins]
  dict for {leaf pins} $leaf_pins {
    dict set offsets $leaf [expr {[mean_arrival $pins] - $mean}]
    dict set stages $leaf {}
  }
  set first $offsets
  for {set stage 0} {$stage < 3} {incr stage} {
    set buffers {}
    dict for {leaf offset} $offsets {
      if {$offset >= -$tolerance} {
        continue
      }
      lassign [[$block findInst $leaf] getLocation] x y
      set buffer [sta::sta_to_db_inst [insert_buffer \
        -buffer_cell [[lindex $delay_cells 0] getName] \
        -load_pins [get_pins $leaf/A] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_leaf_delay_$leaf_delays \
        -net_name clock_leaf_delay_net_$leaf_delays]]
      [[$buffer findITerm Y] getNet] setSigType CLOCK
      incr leaf_delays
      dict set buffers $leaf $buffer
    }
    if {[dict size $buffers] == 0} {
      break
    }
    set trials {}
    foreach master $delay_cells {
      dict for {leaf buffer} $buffers {
        replace_cell [$buffer getName] [$master getName]
      }
      estimate_parasitics -placement
      set mean [mean_arrival $all_pins]
      dict for {leaf buffer} $buffers {
        dict set trials $leaf [$master getName] [expr {[mean_arrival [dict get $leaf_pins $leaf]] - $mean}]
      }
    }
    dict for {leaf buffer} $buffers {
      set best ""
      set best_offset inf
      dict for {master trial} [dict get $trials $leaf] {
        if {abs($trial) < abs($best_offset)} {
          set best $master
          set best_offset $trial
        }
      }
      replace_cell [$buffer getName] $best
      dict lappend stages $leaf $best
    }
    estimate_parasitics -placement
    set mean [mean_arrival $all_pins]
    dict for {leaf pins} $leaf_pins {
      dict set offsets $leaf [expr {[mean_arrival $pins] - $mean}]
    }
  }
  dict for {leaf masters} $stages {
    if {[llength $masters] > 0} {
      utl::info FLW 107 [format "leaf %s: %d registers %+.1f ps from the mean at SS, delayed by %s to %+.1f ps" \
        $leaf [llength [dict get $leaf_pins $leaf]] [dict get $first $leaf] [join $masters " and "] [dict get $offsets $leaf]]
    }
  }
  adopt_region_cells
  detailed_placement
  estimate_parasitics -placement
}

# strong clock buffers spread over the supply rails (flow/cts_spread.tcl)
# In the slice the root buffer and six more BUFx24 shared one stretch of
# rail by the clock pin, and the static IR drop there was 0.502% of VDD at
# 943 ps against the partition's 0.5% (ninth pass). Every BUFx16f or BUFx24
# of the tree gets a stretch of rail of its own, moved at most twelve rows
# or two strap pitches; the frame manager (0.35%) and the top (1.83% against
# 2.5%) have the margin and keep their trees as built.
array set cts_spread_rows {kfec_slice 12}
if {[info exists cts_spread_rows($level)]} {
  source flow/cts_spread.tcl
  set spread_pattern "^BUFx(16f|24)_ASAP7_75t_$clock_suffix\$"
  set crowded [crowded_rail_stretches $spread_pattern]
  lassign [spread_clock_buffers $spread_pattern $cts_spread_rows($level)] spread_moved spread_stuck spread_furthest
  adopt_region_cells
  detailed_placement
  utl::info FLW 132 [format "clock buffers on the rails: %d stretches shared by strong clock buffers, %d buffers moved (furthest %.2f um), %d without a free stretch nearby, %d stretches shared after legalising" \
    $crowded $spread_moved $spread_furthest $spread_stuck [crowded_rail_stretches $spread_pattern]]
  estimate_parasitics -placement
}

# the top's trunk to the partitions' clock pins
if {[llength $partition_clocks] > 0} {
  source flow/cts_trunk.tcl
}
estimate_parasitics -placement
stage_summary cts_before_repair $report_dir/cts_summary_before_repair.rpt

# timing repair at both corners
# Every input port needs close to 100 ps of hold at the slow corner, since
# its delay counts from the early arrival at the mean register while the port
# register takes the late one. The two shorter delay cells of the kit,
# barred for synthesis, are freed for hold repair alone. The longer ones
# overshoot and break setup on the same ports.
repair_timing -setup -setup_margin 10 -repair_tns 100
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 15 -max_buffer_percent 30
set_dont_use $dont_use
if {[llength [$block getRegions]] > 0} {
  source flow/region_holds.tcl
} else {
  detailed_placement
}

# Hold cells on long scan links left slews up to 1 ns at SI pins of the
# top, so slew and capacitance are repaired again before the last setup pass.
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {test_mode scan_en}]
adopt_region_cells
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100
adopt_region_cells
detailed_placement
check_placement -verbose

write_db $out_dir/4_cts.odb

# reports
estimate_parasitics -placement
stage_summary cts $report_dir/cts_summary.rpt
stage_timing $report_dir/cts_timing.rpt
