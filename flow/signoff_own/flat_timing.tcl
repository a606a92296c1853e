source flow/common.tcl
suppress_msg 1212

set mode $::env(MODE)
set corner $::env(CORNER)
# The ECO revision (flow/own_checks.mk, flat-timing-eco) names its own
# netlists, sign-off runs, constraints and report folder.
set build_dir [expr {[info exists ::env(FLAT_BUILD)] ? $::env(FLAT_BUILD) : "build"}]
set signoff_dir [expr {[info exists ::env(FLAT_SIGNOFF)] ? $::env(FLAT_SIGNOFF) : "build/signoff"}]
set sdc_dir [expr {[info exists ::env(FLAT_SDC_DIR)] ? $::env(FLAT_SDC_DIR) : "flow/constraints"}]
set out_dir [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "build/own_checks/flat"}]
file mkdir $out_dir
set notes {}

# libraries of the corner, with no partition abstract
foreach lib [concat $std_libs($corner) $macro_lib] {
  read_liberty $lib
}

# netlists
# A level without a final netlist is timed from the netlist that
# write_estimate.tcl took from its placed database.
set levels {kfec_slice kfec_fmgr kfec}
set final_levels 0
foreach level $levels {
  if {[file exists $build_dir/$level/6_final.v]} {
    set netlist $build_dir/$level/6_final.v
    set stage($level) 6_final
    incr final_levels
  } else {
    set netlist $out_dir/${level}_3_place.v
    set stage($level) 3_place
    lappend notes "$level: no 6_final.v, timed from the placed netlist of 3_place.odb"
  }
  if {![file exists $netlist]} {
    error "no netlist for $level at $netlist"
  }
  read_verilog $netlist
}
link_design kfec

# parasitics
# Sign-off's extraction of each level's final layout is used where it
# exists, else the flow's own; a placed level is estimated and marked.
# With every level extracted by sign-off, flow/signoff_own/flat_spef.py
# joins the three SPEFs into one, in which each net across a partition pin
# is one network. Read level by level (read_spef -path for each instance),
# OpenSTA keeps only the top's half of such a net: until the seventh pass
# this script read them so, and 617 drivers had no wire at FF, 2,760 part
# of it (a hold miss of -23.6 ps into a slice's ing_data_q read +2.2 ps
# with its 6.8 fF of wire).
set extracted_levels 0
foreach level $levels {
  set spef $signoff_dir/$level/parasitics/[string toupper $corner].spef
  if {$stage($level) eq "6_final" && [file exists $spef]} {
    incr extracted_levels
  } elseif {$stage($level) eq "6_final"} {
    set spef $out_dir/${level}_$stage($level).spef
    lappend notes "$level: no sign-off parasitics, extracted by the flow from 6_final.odb"
  } else {
    set spef $out_dir/${level}_$stage($level).spef
    lappend notes "$level: unextracted, parasitics estimated from the placement"
  }
  if {![file exists $spef]} {
    error "no parasitics for $level at $spef"
  }
  set level_spef($level) $spef
}
if {$extracted_levels == [llength $levels]} {
  set joined $out_dir/flat_${mode}_${corner}.spef
  set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
  puts [exec $python flow/signoff_own/flat_spef.py $joined $level_spef(kfec) \
    kfec_slice=$level_spef(kfec_slice) kfec_fmgr=$level_spef(kfec_fmgr)]
  read_spef $joined
  file delete $joined
} else {
  lappend notes "not every level extracted by sign-off: the levels' parasitics are read one by one, and a net across a partition pin keeps only the top's wires"
  foreach level $levels {
    if {$level eq "kfec"} {
      read_spef $level_spef($level)
      continue
    }
    set instances [get_cells -filter "ref_name == $level" *]
    if {[llength $instances] == 0} {
      error "the top holds no instance of $level"
    }
    foreach instance $instances {
      read_spef -path [get_full_name $instance] $level_spef($level)
    }
  }
}

# constraints of the top
set ::clock_tree_built [expr {$final_levels == [llength $levels]}]
read_sdc $sdc_dir/kfec_$mode.sdc
# In shift mode the SDC holds test_mode at 1, and OpenSTA then passes no
# clock edge through a clock gate whose SE is held at 1: until the eighth
# pass the shift sessions found 15,909 registers without a clock and
# failed. test_mode is left free here, as in the flow's shift-mode hold
# pass (flow/eco.tcl), so that the gates pass the clock; scan_en stays at
# 1. Sign-off times each level in shift mode with test_mode held.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
  lappend notes "shift mode: test_mode left free, so that OpenSTA passes the clock through the clock gates"
}

# parasitic annotation
# Every driver whose net has a load must have its whole wire: a driver
# without one (an open port, a tree's dummy load) has nothing to time.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unwired {}
set partial {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set section unannotated
    continue
  }
  if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set section partial
    continue
  }
  # the pins that a partial driver's network misses, indented twice
  if {[regexp {^  \S} $line] || [string trim $line] eq ""} {
    continue
  }
  set name [string trim $line]
  if {$section eq "partial"} {
    lappend partial $name
    continue
  }
  if {$section ne "unannotated"} {
    error "report_parasitic_annotation: cannot read the line '$line'"
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] > 0} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]] > 0} {
    # a top port's net has the port's name
    set net [get_nets -quiet $name]
  } else {
    error "report_parasitic_annotation names $name, which is neither a pin nor a port"
  }
  if {[llength $net] == 0} {
    continue
  }
  # inputs on the net, a partition pin counted as one
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] > 0} {
    lappend unwired $name
  }
}
if {[llength $unwired] > 0 || [llength $partial] > 0} {
  lappend notes "parasitics missing: [llength $unwired] drivers with loads have no wire ([lrange $unwired 0 4]), [llength $partial] have part of it ([lrange $partial 0 4])"
}

# slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]

# rising clock arrival, empty where no clock reaches the pin
proc clock_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    return {}
  }
  return $arrival
}

# registers without a clock
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {[clock_arrival $pin] eq ""} {
    lappend unclocked [get_full_name $pin]
  }
}

# worst paths across partition boundaries
set paths $out_dir/flat_${mode}_${corner}_paths.txt
set boundary [get_pins -of_objects [get_cells -filter "ref_name == kfec_slice || ref_name == kfec_fmgr" *]]
report_checks -path_delay max -through $boundary -group_path_count 10 -format end > $paths
report_checks -path_delay min -through $boundary -group_path_count 10 -format end >> $paths
report_checks -path_delay max -through $boundary -fields {fanout cap slew} -digits 1 >> $paths
report_checks -path_delay min -through $boundary -fields {fanout cap slew} -digits 1 >> $paths

# worst paths anywhere
report_checks -path_delay max -group_path_count 10 -format end >> $paths
report_checks -path_delay min -group_path_count 10 -format end >> $paths
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $paths
report_checks -path_delay min -fields {fanout cap slew} -digits 1 >> $paths

set channel [open $paths a]
puts $channel "registers without a clock: [llength $unclocked]"
puts $channel [join [lrange $unclocked 0 19] \n]
close $channel

# timing limits
set timing_failures {}
if {$corner eq "ss" && $setup_wns < 0} {
  lappend timing_failures [format "setup %.1f ps" $setup_wns]
}
if {$corner in {ss ff} && $hold_wns < 0} {
  lappend timing_failures [format "hold %.1f ps" $hold_wns]
}
if {[llength $unclocked] > 0} {
  lappend timing_failures "[llength $unclocked] registers without a clock"
}
if {$extracted_levels == [llength $levels] && ([llength $unwired] > 0 || [llength $partial] > 0)} {
  lappend timing_failures "[expr {[llength $unwired] + [llength $partial]}] drivers without their whole wire"
}

set figures {}
lappend figures [format "setup wns %.1f ps, tns %.1f ps" $setup_wns $setup_tns]
lappend figures [format "hold wns %.1f ps, tns %.1f ps" $hold_wns $hold_tns]
if {[llength $timing_failures] > 0} {
  lappend figures "FLAT TIMING FAIL $mode $corner: [join $timing_failures {, }]"
} else {
  lappend figures "FLAT TIMING PASS $mode $corner"
}

# clock insertion and skew
# They are measured in func mode only. The tree is the same in shift mode,
# but there OpenSTA stops the clock at every gate whose SE is held at 1.
# Arrivals are late ones with the SDC's derates, and the skew is the spread
# over all sinks, so both figures are on the safe side.
if {$mode eq "func"} {
  if {!$::clock_tree_built} {
    set_propagated_clock [all_clocks]
    lappend notes "no clock tree yet: clk propagated through the untreed nets for the clock figures"
  }

  set sinks 0
  set missed 0
  set latest {}
  set earliest {}
  foreach pin [all_registers -clock clk -clock_pins] {
    # clock gates are branch points of the tree, not its sinks
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} {
      incr missed
      continue
    }
    incr sinks
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
  }
  if {$sinks == 0} {
    error "clk reaches no register"
  }
  set insertion [lindex $latest 0]
  set skew [expr {$insertion - [lindex $earliest 0]}]

  # clock limits
  set insertion_limit 595.0
  set skew_limit 100.0
  set clock_failures {}
  if {!$::clock_tree_built} {
    lappend clock_failures "no clock tree"
  }
  if {$missed > 0} {
    lappend clock_failures "$missed sinks not reached"
  }
  if {$insertion > $insertion_limit} {
    lappend clock_failures [format "insertion %.1f ps over %.0f" $insertion $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend clock_failures [format "skew %.1f ps over %.0f" $skew $skew_limit]
  }

  lappend figures [format "clk insertion %.1f ps at %s" {*}$latest]
  lappend figures [format "clk earliest %.1f ps at %s" {*}$earliest]
  lappend figures [format "clk skew %.1f ps over %d sinks" $skew $sinks]
  if {[llength $clock_failures] > 0} {
    lappend figures "CLOCK FAIL $corner: [join $clock_failures {, }]"
  } else {
    lappend figures "CLOCK PASS $corner"
  }
}

# summary
set summary [list "flat timing of kfec, mode $mode, corner $corner, netlists of $build_dir, constraints of $sdc_dir, final netlists $final_levels of 3, extracted levels $extracted_levels of 3"]
foreach note $notes {
  lappend summary "note: $note"
}
set summary [join [concat $summary $figures] \n]
puts $summary

set channel [open $out_dir/flat_${mode}_$corner.txt w]
puts $channel $summary
close $channel
