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
# The top starts from its taps stage (flow/taps.tcl), the partitions from
# their clock tree.
read_db $out_dir/[expr {[llength $blocks($level)] > 0 ? "4_1_taps" : "4_cts"}].odb
set clock_tree_built 1
read_sdc flow/constraints/${level}_func.sdc
source $rc_script
set_wire_rc -clock -layer M5
set_dont_use $dont_use

# routing layers
# Clock nets stay on M5 and above, where the tree was estimated.
set top_layer $max_routing_layer($level)
set_routing_layers -signal $min_routing_layer-$top_layer -clock M5-$top_layer

# The platform's 25% reduction of every layer is left out. The slice's
# 3.5 um strip along its spine-facing edge holds every port register, the
# hold cells of the inputs and the pins, and with the reduction the global
# router overflowed there by about 900. The detailed router then works to
# the real track count.
set_global_routing_layer_adjustment $min_routing_layer-$top_layer 0.0

# The slice's pin strip under its macros keeps 70% of M2 to M4 for the
# global router. At the full track count the detailed router stalled there
# at 1,300 to 4,600 markers (fourth pass, three placements). Note that the
# router then reports about 15 million M3 and M4 resources, since the
# reduction wraps in gcells that the macros already block.
if {$level eq "kfec_slice"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set macro_bottom [[$block getDieArea] yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin])}]
    }
  }
  set strip [list 0 0 [expr {[[$block getDieArea] xMax] / double($dbu)}] [expr {$macro_bottom / double($dbu)}]]
  foreach layer {M2 M3 M4} {
    set_global_routing_region_adjustment $strip -layer $layer -adjustment 0.3
  }
}

# global route
# The slice's first route overflowed by 65 in a few gcells where its first
# channel meets the pin strip (x 15 to 17 um, y 1 to 6 um). The detailed
# router clears overflow of that size, so the route may end congested.
pin_access
tee -file $report_dir/route_global.rpt [list global_route -congestion_report_file $report_dir/route_congestion.rpt -allow_congestion -verbose]

# repair on global-route parasitics
estimate_parasitics -global_routing
stage_timing $report_dir/route_global_timing.rpt

source flow/port_buffers.tcl
global_route -start_incremental

# slew and capacitance on the global routes
# Repaired on placement estimates only, long nets reached 0.6 ns of slew at
# sign-off. Case analysis is lifted as in the repair stage (flow/eco.tcl),
# so that the scan nets are repaired too.
unset_case_analysis [get_ports {test_mode scan_en scan_in*}]
if {[llength $blocks($level)] > 0} {
  unset_case_analysis [get_pins {u_slice*/scan_out* u_fmgr/scan_out*}]
}
repair_design -slew_margin 10 -cap_margin 10
read_sdc flow/constraints/${level}_func.sdc

repair_timing -setup -setup_margin 10 -repair_tns 100
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_*}]
# At the top the margin is 5 ps: with 15, 672 endpoints, most within a few
# picoseconds of 0, took 791 hold cells. The repair stage repairs hold
# again on the extracted wires.
if {[llength $blocks($level)] > 0} {
  source flow/partition_hold.tcl
  partition_hold_raise
  port_hold_raise
}
repair_timing -hold -hold_margin [expr {[llength $blocks($level)] > 0 ? 5 : 15}] -max_buffer_percent 30
if {[llength $blocks($level)] > 0} {
  port_hold_lower
  partition_hold_lower
}
set_dont_use $dont_use
source flow/region_holds.tcl

# The hold cells of the repair crowd the slice's strip again, and the
# incremental router gave up there (GRT-0232) or, in the sixth pass, maze
# routed single-threaded for 55 minutes without an end. A full global route
# is run in its place and may leave some overflow, which the detailed router
# clears. At the top the incremental router ran single-threaded for 40
# minutes on the 1,341 hold cells, so the top is routed again in full,
# which took 2. The frame manager keeps the incremental route.
# In the eighth pass the slice's full route ran 23 of its 50 extra
# iterations against overflow in an hour (the first route of the stage had
# taken 1.5 minutes, with 0 overflow), on the horizontal edges along the
# macros' south ends (y 3.4 to 4.0 um); it stops after 10 now and leaves
# the rest to the detailed router.
array set full_reroute {kfec 1 kfec_slice 1}
if {[info exists full_reroute($level)] || [catch {global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt}]} {
  tee -file $report_dir/route_global_repair.rpt \
    [list global_route -congestion_report_file $report_dir/route_congestion_repair.rpt -allow_congestion -congestion_iterations 10 -verbose]
}
check_placement -verbose

# detailed route
# Markers left after 20 passes have not cleared in later ones, so the router
# stops there and the report shows them. KFEC_DROUTE_ITERS sets fewer: the
# top's route took 12 minutes a pass and still had 5,763 markers after five
# (run record "Top route and the partitions' second repair stage"); its
# second pass stopped after three, the third after five.
set droute_iters 20
if {[info exists ::env(KFEC_DROUTE_ITERS)]} {
  set droute_iters $::env(KFEC_DROUTE_ITERS)
}
detailed_route \
  -output_drc $report_dir/route_drc.rpt \
  -drc_report_iter_step 1 \
  -droute_end_iter $droute_iters \
  -verbose 1

# ASAP7 carries no antenna rules, so this finds nothing unless the
# technology LEF gains them.
check_antennas -report_file $report_dir/route_antenna.rpt

# The router's patches are lost on extraction, so the database and DEF are
# written first.
write_db $out_dir/5_route.odb
write_def $out_dir/5_route.def

# reports on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_route.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/5_route.spef
}
stage_summary route $report_dir/route_summary.rpt
stage_timing $report_dir/route_timing.rpt
