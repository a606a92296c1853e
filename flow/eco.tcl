source flow/common.tcl
source flow/stage_summary.tcl
set_thread_count $threads

set level $::env(LEVEL)
set out_dir build/$level
set report_dir $out_dir/reports
file mkdir $report_dir

# The repair stage runs twice (flow/backend.mk): 5_1_eco on the route
# stage's database, then 5_2_eco on its own result. In the seventh pass the
# slice's first repair left one setup endpoint at -2.0 ps and 42 pins of
# one net over the slew limit (0.618 ns): that net, u_drain/net3320, was
# routed again for a changed load and came back with 48.5 fF and 9.1 kohm
# in place of 30.5 fF and 6.6 kohm, which only the stage's last extraction
# shows. The second run reads that extraction and repairs what is left.
set eco_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "5_route"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "5_1_eco"}]
# The top runs it a third time (5_3_eco): its second run left one hold
# endpoint at -9.3 ps at FF and one pin at 321 ps of slew after its route.
if {![regexp {^5_([0-9])_eco$} $eco_out all eco_run]} {
  utl::error FLW 114 "repair stage output $eco_out is not named 5_N_eco"
}
set eco_tag [expr {$eco_run == 1 ? "eco" : "eco$eco_run"}]
# names of the cells and nets that a later run adds
set eco_name_prefix [expr {$eco_run == 1 ? "" : "eco${eco_run}_"}]

define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat $std_libs($corner) $macro_lib] {
    read_liberty -corner $corner $lib
  }
  foreach block $blocks($level) {
    read_liberty -corner $corner $block_lib($block,$corner)
  }
}
read_db $out_dir/$eco_in.odb

# nets that bear an instance's name
# The top's tap pads share one name between the cell and its output net.
# OpenSTA reads such a net's inner nodes in the SPEF (name:8) as pins of
# the instance, drops them (STA-1652, 594 times in each of the top's repair
# runs of the seventh pass), and so timed the clock to the partitions
# behind the pads on a broken network: the second run's own final report
# and sign-off read -9.3 and -10.1 ps of hold at the frame manager's pin,
# where a third run, reading the same SPEF, saw +5.7 ps and left it. Those
# nets are renamed here as the final stage renames them, and the SPEF is
# read through a copy whose name map is renamed alike.
set block [ord::get_db_block]
set renamed_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new_name ${name}_net
    while {[$block findNet $new_name] ne "NULL"} {
      append new_name _
    }
    $net rename $new_name
    dict set renamed_nets $name $new_name
  }
}
set eco_spef $out_dir/$eco_in.spef
if {[dict size $renamed_nets] > 0} {
  set eco_spef $out_dir/${eco_in}_renamed.spef
  # The name map gives the instance and the net one name each; only the
  # net's index (the one that a D_NET names) is renamed.
  set source [open $out_dir/$eco_in.spef]
  set lines [split [read $source] \n]
  close $source
  set net_indices {}
  foreach line $lines {
    if {[regexp {^\*D_NET (\*[0-9]+) } $line all index]} {
      dict set net_indices $index 1
    }
  }
  set copy [open $eco_spef w]
  set in_map 0
  foreach line $lines {
    if {[string match {\*NAME_MAP*} $line]} {
      set in_map 1
    } elseif {$in_map && [regexp {^\*(PORTS|D_NET|POWER_NETS|GROUND_NETS)} $line]} {
      set in_map 0
    }
    if {$in_map && [regexp {^(\*[0-9]+) (\S+)$} $line all index name]
        && [dict exists $renamed_nets $name] && [dict exists $net_indices $index]} {
      set line "$index [dict get $renamed_nets $name]"
    }
    puts $copy $line
  }
  close $copy
  utl::info FLW 115 "[dict size $renamed_nets] nets renamed apart from instances, read from $eco_spef"
}

set clock_tree_built 1
read_sdc flow/constraints/${level}_func.sdc
source $rc_script
set_dont_use $dont_use
foreach corner $corners {
  read_spef -corner $corner $eco_spef
}
# The port budgets count from the registers' mean clock arrival, which the
# constraints take when they are read. Read before the parasitics, they
# put the top's input budgets on unannotated wires: the hold of
# m_axis_tready at the frame manager's pin read +5.1 ps, and -9.5 ps with
# the constraints read again (sign-off: -10.1 ps; seventh pass). They are
# read again on the extracted wires.
read_sdc flow/constraints/${level}_func.sdc
stage_summary ${eco_tag}_before $report_dir/${eco_tag}_summary_before.rpt

set top_layer $max_routing_layer($level)
set_routing_layers -signal $min_routing_layer-$top_layer -clock M5-$top_layer
set_global_routing_layer_adjustment $min_routing_layer-$top_layer 0.0

# cells before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair on extracted parasitics
# After detailed routing, single-strength inverters that drive long wires
# (slews near 270 ps) cost the frame manager 30 ps at SS. Sizing and
# buffering on the extracted wires takes that back; hold is repaired after
# it with the kit's two shorter delay cells.
source flow/port_buffers.tcl
global_route -start_incremental

# The top's clock taps are measured again on the extracted wires and
# trimmed (flow/tap_trim.tcl); the port budgets then follow the registers'
# new mean.
if {[llength $blocks($level)] > 0} {
  source flow/tap_trim.tcl
  read_sdc flow/constraints/${level}_func.sdc
}

# slew on the extracted wires: stronger drivers, or a buffer half way to
# the far loads (flow/eco_slew.tcl). It runs first, while every net still
# has its own extracted wire, and the hold repair below sees its buffers.
# On the route stage's wires it read 588 nets over the target at the top and
# 95 in the slice (sixth pass), where the buffer then stood beside the
# driver, added delay without shortening the wire and left the slice's
# repair stage 28.1 ps short at SS (run record Sixth pass).
source flow/eco_slew.tcl
lassign [eco_repair_slew $eco_slew_target] slew_nets slew_resized slew_buffered slew_left
utl::info FLW 106 "slew over $eco_slew_target ps at SS on the extracted wires: $slew_nets nets, $slew_resized drivers resized, $slew_buffered buffered, $slew_left left"

repair_timing -setup -setup_margin 5 -repair_tns 100
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_*}]
# The partitions keep 10 ps: the slice's sixth pass ended its repair stage
# at -27.3 ps at FF on a scan link that the repair had met before its
# wires were routed again.
if {[llength $blocks($level)] > 0} {
  source flow/partition_hold.tcl
  partition_hold_raise
  port_hold_raise
}
repair_timing -hold -hold_margin [expr {[llength $blocks($level)] > 0 ? 5 : 10}] -max_buffer_percent 5
if {[llength $blocks($level)] > 0} {
  port_hold_lower
  partition_hold_lower
}
set_dont_use $dont_use
# repair_design cannot build trees from the incremental global routes of a
# database read from file (RSZ-0074), so it works on placement estimates.
# The scan inputs are held at 0 in this mode too, and the top's run from
# its south pins to the first flops had 1 ns of slew, so case analysis is
# lifted for this repair and the constraints read again after it.
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en scan_in*}]
# The top's functional constraints also hold the partitions' scan_out pins
# at 0, and the repair left their wires to the chain-exit gates by the
# south pins alone: 1.5 ns of slew at the gates in the third pass.
if {[llength $blocks($level)] > 0} {
  unset_case_analysis [get_pins {u_slice*/scan_out* u_fmgr/scan_out*}]
}
repair_design -slew_margin 5 -cap_margin 5
read_sdc flow/constraints/${level}_func.sdc

# The extracted wires are read again before the shift-mode pass. Run on the
# placement estimates that repair_design left, that pass found 697 hold
# misses (down to -33.7 ps) that the extracted slice did not have (+8.7 ps
# in both modes at FF), put 656 hold cells into its pin strip, and the
# wires that reached them cost 232 ps of setup at SS.
foreach corner $corners {
  read_spef -corner $corner $eco_spef
}

# functional setup slack of the tight endpoints, read before the shift
# constraints: the shift pass below pads hold in shift mode only, and in
# the ninth pass one of its delay cells (64 ps at SS) in front of the frame
# manager's m_axis_tready pin took that pin from about +25 ps to -39.3 ps
# of functional setup, which the third repair run could only bring to
# -14.9 ps. A load now gets the longest delay cell that leaves it 10 ps of
# functional setup, or none.
set func_setup_slack {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 100] {
  dict set func_setup_slack [get_full_name [get_property $path endpoint]] [get_property $path slack]
}

# shift-mode hold
# The flow times the functional mode, where scan_en is held at 0, so its
# paths to the SE pins got no hold repair: sign-off found the frame
# manager's short by 29 ps at SS in shift mode. The shift constraints are
# read over the functional ones for one hold pass, then the functional ones
# again. test_mode is left free in that pass, because OpenSTA passes no
# clock edge through a clock gate whose SE is held at 1.
unset_case_analysis [get_ports scan_en]
read_sdc flow/constraints/${level}_shift.sdc
unset_case_analysis [get_ports test_mode]
# The top's functional constraints also hold scan_in and the partitions'
# scan_out pins at 0, and the shift constraints read over them did not
# free them: the top's second repair stage found no shift path from a
# scan_in port or a partition's scan exit, and sign-off then found a scan_in
# hold miss of -23.1 ps at SS and scan_out setup misses down to -506.9 ps.
if {[llength $blocks($level)] > 0} {
  unset_case_analysis [get_ports scan_in*]
  unset_case_analysis [get_pins {u_slice*/scan_out* u_fmgr/scan_out*}]
}
# shift-mode setup: the scan exits, which leave the partitions from a
# lockup latch on the falling edge and cross the top to its south pins.
# Without -skip_gate_cloning the repair cloned a chain-exit gate and
# stopped on connecting the clone to the held test_mode net (ODB-0373).
repair_timing -setup -setup_margin 5 -skip_gate_cloning -skip_pin_swap
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_*}]
# Each round puts one delay cell in front of the short loads of each net.
# repair_timing is not used here: on the extracted frame manager it wanted
# a buffer at the scan_en port itself, whose wire buffer is held, failed
# there (RSZ-3009) and left a net that crashed the session later. The cells
# are made by odb, since insert_buffer can crash in a session whose
# legalizer has not run (pointOffMacro). A cell and its output net take
# different names: with one name for both, Yosys could not read the final
# netlist.
# The shift pass meets the partitions' scan_in hold arcs with the same
# share of their clock derate (flow/partition_hold.tcl).
if {[llength $blocks($level)] > 0} {
  partition_hold_raise
}
# delay cells from the longest, each with its delay at SS on a short wire
# (about 64, 45 and 25 ps) plus 10 ps
set shift_hold_masters [list \
  [[ord::get_db] findMaster HB2xp67_ASAP7_75t_$primary_suffix] 75.0 \
  [[ord::get_db] findMaster HB1xp67_ASAP7_75t_$primary_suffix] 55.0 \
  [[ord::get_db] findMaster BUFx2_ASAP7_75t_$primary_suffix] 35.0]
set shift_holds 0
set shift_holds_left {}
set shift_hold_slack {}
for {set round 0} {$round < 5} {incr round} {
  set short_loads {}
  foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max [expr {[llength $blocks($level)] > 0 ? 5 : 10}]] {
    set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict lappend short_loads [[$iterm getNet] getName] $iterm
    dict set shift_hold_slack [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [get_property $path slack]
  }
  if {[dict size $short_loads] == 0} {
    break
  }
  # A delay cell takes at most four loads: one in front of 13 SE pins of
  # the frame manager's scan_en tree gave them 0.38 ns of slew.
  set groups {}
  dict for {net_name iterms} $short_loads {
    for {set first 0} {$first < [llength $iterms]} {incr first 4} {
      lappend groups $net_name [lrange $iterms $first [expr {$first + 3}]]
    }
  }
  set placed 0
  foreach {net_name iterms} $groups {
    set net [$block findNet $net_name]
    set setup_slack inf
    foreach iterm $iterms {
      set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {[dict exists $func_setup_slack $pin_name]} {
        set setup_slack [expr {min($setup_slack, [dict get $func_setup_slack $pin_name])}]
      }
    }
    set hold_master NULL
    foreach {master cost} $shift_hold_masters {
      if {$setup_slack > $cost} {
        set hold_master $master
        break
      }
    }
    if {$hold_master eq "NULL"} {
      foreach iterm $iterms {
        dict set shift_holds_left [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $setup_slack
      }
      continue
    }
    if {$setup_slack < 100} {
      # the cell's delay is taken from the slack read above
      foreach iterm $iterms {
        set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {[dict exists $func_setup_slack $pin_name]} {
          dict set func_setup_slack $pin_name [expr {[dict get $func_setup_slack $pin_name] - $cost + 10.0}]
        }
      }
      utl::info FLW 121 [format "shift-mode hold on %s: %s, functional setup slack %.1f ps" $net_name [$hold_master getName] $setup_slack]
    }
    incr placed
    set cell [odb::dbInst_create $block $hold_master ${eco_name_prefix}shift_hold_$shift_holds]
    set load_net [odb::dbNet_create $block ${eco_name_prefix}shift_hold_net_$shift_holds]
    incr shift_holds
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
      $iterm disconnect
      $iterm connect $load_net
    }
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $load_net
    $cell setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
    $cell setPlacementStatus PLACED
  }
  utl::info FLW 96 "shift-mode hold, round $round: $placed delay cells on [dict size $short_loads] nets"
  if {$placed == 0} {
    break
  }
}
dict for {pin_name setup_slack} $shift_holds_left {
  utl::warn FLW 122 [format "shift-mode hold at %s left at %.1f ps: functional setup slack %.1f ps leaves no room for a delay cell" $pin_name [dict get $shift_hold_slack $pin_name] $setup_slack]
}
if {[llength $blocks($level)] > 0} {
  partition_hold_lower
}
set_dont_use $dont_use
read_sdc flow/constraints/${level}_func.sdc

# Clock pin slew is not repaired here. Buffering every clock pin over
# 60 ps at SS put 108 buffers into the slice's tree, spread its register
# arrivals from 58 to 175 ps and cost 285 ps of setup.

# changed cells
# A cell swapped to another Vt keeps its footprint, so it stays in place,
# but its pin shapes can differ (an INVx1 swapped to SLVT left two nets open
# at the frame manager), so its nets are routed again. Only new and resized
# cells may move: every other cell is locked while the legalizer runs.
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} name
  return $name
}
set changed {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq $master} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
    continue
  }
  lappend changed $inst
  if {![dict exists $before $name] || [footprint [lindex [dict get $before $name] 0]] ne [footprint $master]} {
    lappend moved $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

set rerouted {}
if {[llength $moved] > 0} {
  # As after routing's repair, new cells join no region.
  detailed_placement -max_displacement {1000 100}
  check_placement -verbose
}

# The wires of every net on a changed cell are taken up and routed again.
# The clock tree's double-spacing rule is taken off every net first: with
# it, the router left 70 spacing markers at M1 and M2 pins of clock nets
# near the changes and did not clear them in 20 passes. The wires as routed
# keep at least the default spacing.
# The top's trunk nets, routed at double width, left 105 'rect only'
# markers on M5 and M6 after the route stage (fifth pass), so every net that
# carried a rule is routed again too.
set rule_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    lappend rule_nets $net
  }
}
# The tap trim's nets whose loads moved are routed again too.
set trim_routed {}
if {[info exists trim_nets]} {
  dict for {name unused} $trim_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend trim_routed $net
    }
  }
}
if {[llength $changed] > 0 || [llength $rule_nets] > 0 || [llength $trim_routed] > 0} {
  foreach net [concat $rule_nets $trim_routed] {
    if {[dict exists $rerouted [$net getName]]} {
      continue
    }
    dict set rerouted [$net getName] 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [dict exists $rerouted [$net getName]]} {
        continue
      }
      dict set rerouted [$net getName] 1
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  global_route -end_incremental -allow_congestion

  # The router can stop on a pin without an access point (DRT-1231) on a
  # net that was not touched (flow/eco_route.tcl).
  source flow/eco_route.tcl
  set route_arguments [list -output_drc $report_dir/${eco_tag}_drc.rpt -droute_end_iter 20 -verbose 1]
  eco_detailed_route $route_arguments $out_dir/logs/$eco_out.log
  # nets under markers that the router's last passes left (the slice's
  # pin strip, sixth pass) are routed again (flow/reroute_markers.tcl)
  source flow/reroute_markers.tcl
  reroute_marker_nets $report_dir/${eco_tag}_drc.rpt $route_arguments
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
global_connect

write_db $out_dir/$eco_out.odb

set report [open $report_dir/${eco_tag}_changes.rpt w]
puts $report "[llength $changed] cells changed of [llength [$block getInsts]], [llength $moved] new or resized, [dict size $rerouted] nets routed again"
foreach inst $changed {
  set name [$inst getName]
  set old [expr {[dict exists $before $name] ? [lindex [dict get $before $name] 0] : "new"}]
  puts $report "$name $old -> [[$inst getMaster] getName]"
}
close $report

# reports on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$eco_out.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/$eco_out.spef
}
read_sdc flow/constraints/${level}_func.sdc
stage_summary $eco_tag $report_dir/${eco_tag}_summary.rpt
stage_timing $report_dir/${eco_tag}_timing.rpt
