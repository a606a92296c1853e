source flow/common.tcl

set level $::env(LEVEL)
set stage $::env(STAGE)
set mode $::env(MODE)
set corner $::env(CORNER)
set out_dir build/$level
set report build/$level/reports/timing_${stage}_${mode}_$corner.txt

# libraries of the corner
suppress_message STA 1212
foreach lib [concat $std_libs($corner) $macro_lib] {
  read_liberty $lib
}
foreach block $blocks($level) {
  if {![file exists $block_lib($block,$corner)]} {
    error "$block has no $corner abstract at $block_lib($block,$corner)"
  }
  read_liberty $block_lib($block,$corner)
}

read_db $out_dir/$stage.odb

# The constraints read clock_tree_built to switch to propagated clocks.
set clock_tree_built [expr {[scan $stage %d] >= 4}]
set sdc $::env(SDC_DIR)/${level}_$mode.sdc
if {![file exists $sdc]} {
  error "no constraints for $level in $mode mode at $sdc"
}
read_sdc $sdc

# derates
set_timing_derate -early $ocv_early
set_timing_derate -late $ocv_late
foreach macro $macros {
  set_timing_derate -cell_delay -early $macro_early [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late $macro_late [get_lib_cells */$macro]
}

# parasitics and clocks
source $rc_script
estimate_parasitics -placement
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# cell flavours
set cells 0
array set flavour_cells {RVT 0 LVT 0 SLVT 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact {CORE CORE_TIEHIGH CORE_TIELOW} [$master getType]] < 0} {
    continue
  }
  incr cells
  foreach vt $vt_flavours {
    if {[string match *_ASAP7_75t_$vt_suffix($vt) [$master getName]]} {
      incr flavour_cells($vt)
    }
  }
}

# summary
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
set summary {}
lappend summary "level $level, stage $stage, mode $mode, corner $corner, constraints $sdc"
lappend summary [format "setup wns %.1f ps, tns %.1f ps" [expr {min($setup_wns, 0)}] $setup_tns]
lappend summary [format "hold wns %.1f ps, tns %.1f ps" [expr {min($hold_wns, 0)}] $hold_tns]
lappend summary [format "setup worst slack %.1f ps, hold worst slack %.1f ps" $setup_wns $hold_wns]
foreach vt $vt_flavours {
  lappend summary [format "%s %d of %d cells (%.1f%%)" $vt $flavour_cells($vt) $cells [expr {100.0 * $flavour_cells($vt) / max($cells, 1)}]]
}
set summary [join $summary \n]
puts $summary

set channel [open $report w]
puts $channel $summary\n
close $channel

# paths
check_setup -verbose >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay min -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew input_pins} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew input_pins} -digits 1 >> $report
