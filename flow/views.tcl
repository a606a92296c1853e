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
# Extraction does not annotate the timer: until the sixth pass the models
# were written without any wire (the slice's registers clocked 202.9 ps
# after its pin at SS in place of 265.9 ps), and the top was repaired
# against them.
read_spef $view_dir/${level}_$corner.spef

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

# mean clock arrival of the registers
# The top's trunk (flow/cts_trunk.tcl) and tap stage (flow/tap_balance.tcl)
# balance each partition by where its registers are clocked. The model's
# min and max clock_tree_path give only the span: in the fifth pass the
# slice's view gave 133.1 and 220.2 ps at SS (written without wires, see
# above), whose midpoint the trunk took, while its registers were clocked
# 252.6 ps after the pin on average, and the slices landed about 75 ps after
# the top's registers. The mean is
# measured here with the top's landing buffer (a BUFx24 of the trunk)
# driving the clock pin, over the registers' clock pins (the clock gates
# and the SRAMs left out), late and early.
if {[llength $blocks($level)] == 0} {
  set_driving_cell -lib_cell BUFx24_ASAP7_75t_$vt_suffix(SLVT) -pin Y [get_ports clk]
  set sums {0.0 0.0}
  set count 0
  foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || [lsearch -exact $macros $master] >= 0} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e9} {
      utl::error FLW 99 "register clock pin [get_full_name $pin] has no clock arrival"
    }
    set sums [list [expr {[lindex $sums 0] + $late}] [expr {[lindex $sums 1] + $early}]]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 100 "no register clock pin in $level"
  }
  set channel [open $view_dir/${level}_${corner}_clock.txt w]
  puts $channel "# $level, corner $corner: mean clock arrival of $count registers after the clock pin, ps, driven by BUFx24_ASAP7_75t_$vt_suffix(SLVT) (flow/views.tcl)"
  puts $channel [format "late %.2f" [expr {[lindex $sums 0] / $count}]]
  puts $channel [format "early %.2f" [expr {[lindex $sums 1] / $count}]]
  close $channel
}
