source flow/common.tcl
set_thread_count $threads

set level $::env(LEVEL)
set corner $::env(CORNER)
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/$level"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "flow/constraints/${level}_func.sdc"}]
set view_dir $out_dir/views
file mkdir $view_dir

if {![info exists std_libs($corner)]} {
  utl::error FLW 51 "flow/common.tcl gives no cell libraries for the corner $corner"
}

foreach lib [concat $std_libs($corner) $macro_lib] {
  read_liberty $lib
}
# BLOCK_DIR names another build folder for the partitions' views (build/eco)
foreach block $blocks($level) {
  if {[info exists ::env(BLOCK_DIR)]} {
    set block_lib($block,$corner) $::env(BLOCK_DIR)/$block/views/${block}_$corner.lib
  }
  read_liberty $block_lib($block,$corner)
}
read_db $out_dir/6_final.odb

# constraints without boundary drivers
# write_timing_model would count an input's driving cell into every arc and
# hide about 25 ps of hold at the top, so the model is written from a copy
# of the SDC without set_driving_cell.
set source [open $sdc]
set copy [open $view_dir/${level}_${corner}_model.sdc w]
set skipping 0
while {[gets $source line] >= 0} {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    set skipping 1
  }
  if {!$skipping} {
    puts $copy $line
  }
  if {![string match {*\\} $line]} {
    set skipping 0
  }
}
close $source
close $copy
set clock_tree_built 1
read_sdc $view_dir/${level}_${corner}_model.sdc

# parasitics
# ASAP7 has one set of extraction rules, so the SPEF of every corner holds
# the same figures.
source $rc_script
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/${level}_$corner.spef

# timing model
# The model carries any source latency into its arcs, and the top adds its
# own.
set_clock_latency -source 0 [all_clocks]
# scan_en and test_mode are left free, as in the abstract, so that the view
# has the chain's arcs.
unset_case_analysis [get_ports {scan_en test_mode}]
write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
