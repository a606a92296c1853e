# top clock taps on global-route parasitics (stage 4_1_taps, top only)
# The clock tree stage balances the trunk's taps on placement estimates.
# This stage routes the top globally, measures the taps again on those
# routes (flow/tap_balance.tcl), pads them, and writes the database that
# the route stage starts from. It is a stage of its own because
# repair_timing, in the same session after the pads' incremental route,
# stopped on the estimated parasitics (EST-0104), even after a second full
# global route.
source flow/common.tcl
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
  foreach block_name $blocks($level) {
    read_liberty -corner $corner $block_lib($block_name,$corner)
  }
}
read_db $out_dir/4_cts.odb
set clock_tree_built 1
read_sdc flow/constraints/${level}_func.sdc
source $rc_script
set_wire_rc -clock -layer M5
set_dont_use $dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the route stage's layers and adjustment (flow/route.tcl)
set top_layer $max_routing_layer($level)
set_routing_layers -signal $min_routing_layer-$top_layer -clock M5-$top_layer
set_global_routing_layer_adjustment $min_routing_layer-$top_layer 0.0

pin_access
tee -file $report_dir/taps_global.rpt [list global_route -allow_congestion -verbose]
estimate_parasitics -global_routing
global_route -start_incremental
source flow/tap_balance.tcl
global_route -end_incremental -allow_congestion

write_db $out_dir/4_1_taps.odb
