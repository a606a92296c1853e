source flow/common.tcl
set_thread_count $threads

set level $::env(LEVEL)
set corner $::env(CORNER)
set out_dir build/$level
# The placed database gives the views for the top's floorplan and placement,
# the one with the clock tree those for the top's own tree and routing.
set source_stage 3_place
if {[info exists ::env(ABSTRACT_SOURCE)]} {
  set source_stage $::env(ABSTRACT_SOURCE)
}
set clocked [expr {$source_stage eq "4_cts"}]
set abstract_dir $out_dir/[expr {$clocked ? "timing" : "abstract"}]
file mkdir $abstract_dir

if {![info exists std_libs($corner)]} {
  utl::error FLW 31 "flow/common.tcl gives no cell libraries for the corner $corner"
}

read_db $out_dir/$source_stage.odb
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
set clock_tree_built $clocked
read_sdc $abstract_dir/${level}_$corner.sdc

source $rc_script
estimate_parasitics -placement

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
if {$corner eq "ss" && !$clocked} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$level.lef
}
