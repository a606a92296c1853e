source flow/common.tcl
set_thread_count $threads

set level $::env(LEVEL)
set corner $::env(CORNER)
set out_dir build/$level
set abstract_dir $out_dir/abstract
file mkdir $abstract_dir

if {![info exists std_libs($corner)]} {
  utl::error FLW 31 "flow/common.tcl gives no cell libraries for the corner $corner"
}

# The routed partition replaces the placed one once it exists. Its views
# then carry the built tree and extracted wires.
set routed [file exists $out_dir/6_final.odb]
if {$routed} {
  read_db $out_dir/6_final.odb
} else {
  read_db $out_dir/3_place.odb
}
foreach lib $std_libs($corner) {
  read_liberty $lib
}
read_liberty $macro_lib

# constraints without boundary drivers
# write_timing_model counts an input's driving cell into every arc, which
# would hide about 25 ps of hold at the top. The views are therefore
# written from a copy of the SDC that leaves set_driving_cell out.
set source [open flow/constraints/${level}_func.sdc]
set copy [open $abstract_dir/${level}_$corner.sdc w]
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
set clock_tree_built $routed
read_sdc $abstract_dir/${level}_$corner.sdc

source $rc_script
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# The model carries any source latency into its arcs, and the top adds its
# own.
set_clock_latency -source 0 [all_clocks]

# With test_mode held at 0 the AND at each chain exit is constant, and with
# scan_en at 0 no scan flop takes scan_in: the view would have no arc to
# scan_out or from scan_in, and the top could not time the chain from one
# partition to the next. Both are left free in the view.
unset_case_analysis [get_ports {scan_en test_mode}]
write_timing_model -library_name ${level}_$corner -cell_name $level $abstract_dir/${level}_$corner.lib

# Every layer up to M6 carries rails, straps or via stacks, so the abstract
# blocks M1 to M6 over the whole partition.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$level.lef
}
