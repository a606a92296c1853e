source flow/common.tcl
source flow/stage_summary.tcl
set_thread_count $threads

set level $::env(LEVEL)
set out_dir build/$level
set report_dir $out_dir/reports
file mkdir $report_dir

define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat $std_libs($corner) $macro_lib] {
    read_liberty -corner $corner $lib
  }
  foreach block $blocks($level) {
    read_liberty -corner $corner $block_lib($block,$corner)
  }
}
read_db $out_dir/5_route.odb
set clock_tree_built 1
read_sdc flow/constraints/${level}_func.sdc
source $rc_script
set_dont_use $dont_use
foreach corner $corners {
  read_spef -corner $corner $out_dir/5_route.spef
}
stage_summary eco_before $report_dir/eco_summary_before.rpt

set block [ord::get_db_block]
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
global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
set_dont_use $dont_use

# changed cells
# Only new and resized cells may move: every other cell is locked while the
# legalizer runs.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
adopt_region_cells
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# The wires of every net on a changed cell are taken up and routed again.
set rerouted {}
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
detailed_route \
  -output_drc $report_dir/eco_drc.rpt \
  -droute_end_iter 20 \
  -verbose 1
global_connect

write_db $out_dir/5_1_eco.odb

set report [open $report_dir/eco_changes.rpt w]
puts $report "[llength $changed] cells new or resized of [llength [$block getInsts]], [dict size $rerouted] nets routed again"
foreach inst $changed {
  set name [$inst getName]
  set old [expr {[dict exists $before $name] ? [lindex [dict get $before $name] 0] : "new"}]
  puts $report "$name $old -> [[$inst getMaster] getName]"
}
close $report

# reports on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_1_eco.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/5_1_eco.spef
}
stage_summary eco $report_dir/eco_summary.rpt
stage_timing $report_dir/eco_timing.rpt
