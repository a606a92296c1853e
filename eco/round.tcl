source flow/common.tcl
source flow/stage_summary.tcl
set_thread_count $threads

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level $::env(LEVEL)
set input_db [setting ECO_INPUT build/$level/6_final.odb]
set out_dir [setting ECO_OUT_DIR build/eco/$level]
set sdc_dir [setting ECO_SDC_DIR eco/constraints]
set report_dir $out_dir/reports
file mkdir $report_dir
set report_file $report_dir/eco_round.rpt
file delete -force $report_file

proc record {line} {
  set channel [open $::report_file a]
  puts $channel $line
  close $channel
  puts $line
}

# libraries
# The top times its partitions by their routed views, or by their ECO'd
# views once these are built.
foreach block $blocks($level) {
  foreach corner $corners {
    set block_lib($block,$corner) build/$block/$block_view_dir(routed)/${block}_$corner.lib
    set eco_view build/eco/$block/views/${block}_$corner.lib
    if {[file exists $eco_view]} {
      set block_lib($block,$corner) $eco_view
    }
  }
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat $std_libs($corner) $macro_lib] {
    read_liberty -corner $corner $lib
  }
  foreach block $blocks($level) {
    read_liberty -corner $corner $block_lib($block,$corner)
  }
}

read_db $input_db
set block [ord::get_db_block]
set clock_tree_built 1
read_sdc $sdc_dir/${level}_func.sdc
source $rc_script
set_dont_use $dont_use

# parasitics
# ECO_SPEF_SS and ECO_SPEF_FF name extracted parasitics of the input, such
# as sign-off's. A corner without one reads the flow's own extraction of
# the input, made in a session of its own (eco/extract.tcl): an extraction
# in this session would leave the routed database unreadable to the
# detailed router (386,688 markers at the start of the route, run record
# Sixth pass).
define_process_corner -ext_model_index 0 X
proc extract_spef {file} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $file
}
foreach corner $corners {
  set spef [setting ECO_SPEF_[string toupper $corner] $out_dir/eco_input.spef]
  if {![file exists $spef]} {
    utl::error FLW 108 "no parasitics for the round's input at $spef (eco/extract.tcl writes them)"
  }
  set input_spef($corner) $spef
  read_spef -corner $corner $spef
}
# The port budgets count from the registers' mean clock arrival, taken
# when the constraints are read: they are read again on the extracted
# wires (flow/eco.tcl, repair stage, says what reading them before cost).
read_sdc $sdc_dir/${level}_func.sdc

# figures
proc flavour_count {vt} {
  set cells 0
  set count 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact {CORE CORE_TIEHIGH CORE_TIELOW} [$master getType]] < 0} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_$::vt_suffix($vt) [$master getName]]} {
      incr count
    }
  }
  return [list $count $cells]
}

proc timing_figures {stage {paths 0}} {
  record [format "%s: setup at ss worst slack %.1f ps, tns %.1f ps, %d failing endpoints; hold worst slack %.1f ps at ss, %.1f ps at ff, %d failing endpoints" \
    $stage [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] [sta::endpoint_violation_count max] \
    [worst_slack -min -corner ss] [worst_slack -min -corner ff] [sta::endpoint_violation_count min]]
  if {$paths > 0} {
    set found [find_timing_paths -path_delay max -corner ss -group_path_count $paths -endpoint_path_count 1 -sort_by_slack]
    foreach path [lrange $found 0 [expr {$paths - 1}]] {
      record [format "  %.1f ps %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}

record [format "level %s at %g ps, database %s" $level [get_property [get_clocks clk] period] $input_db]
foreach corner $corners {
  record "parasitics at $corner: $input_spef($corner)"
}
timing_figures before 5

# starting state
# Fill and decap are taken out first and placed again after routing. Every
# other cell counts towards the limit on touched cells.
remove_fillers
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set instance_count [dict size $start]
set touch_percent [setting ECO_TOUCH_PERCENT 5]
set touch_limit [expr {int(floor($instance_count * $touch_percent / 100.0))}]
set slvt_percent [setting ECO_SLVT_PERCENT 28]
set setup_margin [setting ECO_SETUP_MARGIN 5]
record "$instance_count instances, at most $touch_limit touched ($touch_percent %)"

proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} name
  return $name
}

# Added, swapped (Vt only), resized and moved cells against the start. A
# cell that was swapped and then resized counts once, as resized.
proc touched {} {
  set counts [dict create added 0 swapped 0 resized 0 moved 0 removed 0]
  set present {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $::start $name]} {
      dict incr counts added
      continue
    }
    lassign [dict get $::start $name] master location
    set new_master [[$inst getMaster] getName]
    if {$new_master ne $master} {
      dict incr counts [expr {[footprint $new_master] eq [footprint $master] ? "swapped" : "resized"}]
    } elseif {[$inst getLocation] ne $location} {
      dict incr counts moved
    }
  }
  dict for {name state} $::start {
    if {![dict exists $present $name]} {
      dict incr counts removed
    }
  }
  return $counts
}
proc touched_total {} {
  return [tcl::mathop::+ {*}[dict values [touched]]]
}

proc slvt_headroom {} {
  lassign [flavour_count SLVT] count cells
  return [expr {int(floor($cells * $::slvt_percent / 100.0)) - $count}]
}

proc stage_figures {stage} {
  lassign [flavour_count SLVT] count cells
  timing_figures $stage
  record [format "  touched %d (%s), SLVT %d of %d cells (%.1f %%)" [touched_total] [touched] $count $cells [expr {100.0 * $count / $cells}]]
}

# frozen cells
# Macros, port buffers and port nets, clock tree cells and clock nets, and
# every cell already fixed in place are held. They are held in the
# database, since get_cells does not find the clock tree's names with
# escaped brackets and slashes. Registers and latches keep their cells
# through a barred list instead, so that scan flops, lockup latches and the
# chain order stay as they are: the pins of a held cell cannot be connected
# again, and hold repair puts its delay cells at register inputs.
source flow/port_buffers.tcl
set held {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    lappend held $inst
  }
}
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  $net setDoNotTouch 1
  incr clock_nets
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend held [$iterm getInst]
    }
  }
}
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [sta::sta_to_db_inst $cell] 1
}
set sequential_cells {*/DFF* */DHL* */DLL* */SDF* */ICG*}
set_dont_use [get_lib_cells $sequential_cells]
set held [lsort -unique $held]
foreach inst $held {
  $inst setDoNotTouch 1
}
record "[llength $held] cells and $clock_nets clock nets held, [dict size $registers] registers kept"

# routing state
set top_layer $max_routing_layer($level)
set_routing_layers -signal $min_routing_layer-$top_layer -clock M5-$top_layer
set_global_routing_layer_adjustment $min_routing_layer-$top_layer 0.0
global_route -start_incremental

# Vt swap
# Cells on the failing paths step one flavour faster, those with the most
# delay on the most paths first, in batches of a quarter of the candidates
# so that the paths are timed again between batches. Delay cells stay as
# they are, since they carry hold margin.
proc swap_flavour {from to} {
  set swapped 0
  set refused {}
  while {1} {
    set left [expr {min($::touch_limit - [touched_total], $to eq "SLVT" ? [slvt_headroom] : $::touch_limit)}]
    if {$left <= 0} {
      break
    }
    set weights [dict create]
    foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 5000 -endpoint_path_count 1 -slack_max $::setup_margin -sort_by_slack] {
      set previous ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
          set cell [$pin instance]
          dict set weights $cell [expr {[dict exists $weights $cell] ? [dict get $weights $cell] : 0} + $arrival - $previous]
        }
        set previous $arrival
      }
    }
    set candidates {}
    dict for {cell weight} $weights {
      set inst [sta::sta_to_db_inst $cell]
      set master [[$inst getMaster] getName]
      if {[$inst isDoNotTouch] || [dict exists $::registers $inst] || [dict exists $refused $cell] || [string match HB* $master] || ![string match *_ASAP7_75t_$::vt_suffix($from) $master]} {
        continue
      }
      set target [footprint $master]_ASAP7_75t_$::vt_suffix($to)
      if {[[ord::get_db] findMaster $target] eq "NULL"} {
        continue
      }
      lappend candidates [list $cell $target $weight]
    }
    if {[llength $candidates] == 0} {
      break
    }
    set batch [expr {min($left, max(5, ([llength $candidates] + 3) / 4))}]
    foreach candidate [lrange [lsort -real -decreasing -index 2 $candidates] 0 [expr {$batch - 1}]] {
      lassign $candidate cell target
      if {[replace_cell $cell $target]} {
        incr swapped
      } else {
        dict set refused $cell 1
      }
    }
  }
  return $swapped
}

# ECO_MOVES names the moves that a round may use.
set moves [setting ECO_MOVES {vt sizeup buffer hold}]
set stage_number 0
foreach {from to} {RVT LVT LVT SLVT} {
  if {"vt" ni $moves || [worst_slack -max -corner ss] >= $setup_margin} {
    break
  }
  set swapped [swap_flavour $from $to]
  stage_figures "[incr stage_number]. $from to $to, $swapped cells"
}

# sizing, then buffering
# repair_timing has no limit on the cells it changes, so it runs in steps
# of a quarter of what is left, and stops when a step gains nothing. Its own
# Vt swaps, pin swaps, cloning and buffer removal are left out. Buffering
# can stop on a net whose global route the resizer cannot follow (RSZ-0074
# on the frame manager, also after a full global route): the step is then
# recorded and the round goes on.
set repair_flags {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp -skip_vt_swap -skip_crit_vt_swap}
foreach move {sizeup buffer} {
  if {$move ni $moves} {
    continue
  }
  if {[worst_slack -max -corner ss] >= $setup_margin} {
    break
  }
  set start_count [touched_total]
  while {[worst_slack -max -corner ss] < $setup_margin} {
    set left [expr {$touch_limit - [touched_total]}]
    # no cell may step to SLVT beyond the share
    if {[slvt_headroom] < $left} {
      set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
    }
    set step [expr {$left / 4}]
    if {$step < 1} {
      break
    }
    set before [touched_total]
    set slack [worst_slack -max -corner ss]
    if {[catch {repair_timing -setup -setup_margin $setup_margin -sequence $move {*}$repair_flags -max_iterations $step} message]} {
      record "  $move stopped: $message"
      break
    }
    if {[touched_total] == $before || [worst_slack -max -corner ss] <= $slack} {
      break
    }
  }
  unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
  set_dont_use $dont_use
  set_dont_use [get_lib_cells $sequential_cells]
  stage_figures "[incr stage_number]. $move, [expr {[touched_total] - $start_count}] cells"
}

# hold
# Faster cells can shorten hold paths. Delay cells repair them within what
# is left of the limit.
if {"hold" in $moves && [worst_slack -min] < 0} {
  set left [expr {$touch_limit - [touched_total]}]
  if {$left > 0} {
    unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_*}]
    if {[catch {repair_timing -hold -hold_margin 0 -max_buffer_percent [expr {100.0 * $left / $instance_count}]} message]} {
      record "  hold repair stopped: $message"
    }
    set_dont_use $dont_use
    set_dont_use [get_lib_cells $sequential_cells]
  }
  stage_figures "[incr stage_number]. hold"
}

# legalization
# Only new and resized cells may move: every other cell is locked while the
# legalizer runs. A cell swapped to another Vt keeps its footprint and its
# place. New cells join the region they were put in.
set changed {}
set moving 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $start $name]} {
    lappend changed $inst
    incr moving
    continue
  }
  set old_master [lindex [dict get $start $name] 0]
  if {$old_master ne $master} {
    lappend changed $inst
  }
  if {[footprint $old_master] ne [footprint $master]} {
    incr moving
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {$moving > 0} {
  adopt_region_cells
  detailed_placement -max_displacement {1000 100}
  check_placement -verbose
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
stage_figures "legalized"

# routing
# The wires of every net on a changed cell are taken up and routed again.
# As in the flow's repair stage, the clock tree's spacing rule is taken off
# first, since with it the router left spacing markers at clock pins near
# the changes.
set route_mode [setting ECO_ROUTE detailed]
set rerouted {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $rerouted [$net getName]]} {
      continue
    }
    dict set rerouted [$net getName] 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
record "[llength $changed] cells changed, $moving new or resized, [dict size $rerouted] nets routed again"
if {[dict size $rerouted] > 0} {
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
}
global_route -end_incremental -allow_congestion
if {$route_mode eq "detailed" && [dict size $rerouted] > 0} {
  detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter [setting ECO_DROUTE_ITERS 20] -verbose 1
}

# fill, as in the final stage
set fillers {}
foreach vt $vt_flavours {
  foreach size {10 6 4 2 1} {
    lappend fillers DECAPx${size}_ASAP7_75t_$vt_suffix($vt)
  }
  lappend fillers FILLER_ASAP7_75t_$vt_suffix($vt) FILLERxp5_ASAP7_75t_$vt_suffix($vt)
}
filler_placement $fillers
check_placement -verbose
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
global_connect

write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact {CORE_SPACER CORE_WELLTAP} [$master getType]] >= 0} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $out_dir/6_final.v

set channel [open $report_dir/eco_changes.rpt w]
foreach inst $changed {
  set name [$inst getName]
  set old [expr {[dict exists $start $name] ? [lindex [dict get $start $name] 0] : "new"}]
  puts $channel "$name $old -> [[$inst getMaster] getName]"
}
close $channel

# timing after the round
# After detailed routing the whole layout is extracted again. On a global
# route only, the other nets keep their extracted parasitics, since
# estimate_parasitics -global_routing would replace them all (the frame
# manager then read 34 ps of hold misses that its extraction does not have).
if {$route_mode eq "detailed"} {
  extract_spef $out_dir/6_final.spef
  foreach corner $corners {
    read_spef -corner $corner $out_dir/6_final.spef
  }
  read_sdc $sdc_dir/${level}_func.sdc
  set after_stage "after, extracted"
} else {
  set after_stage "after, global route"
}
lassign [flavour_count SLVT] count cells
set total [touched_total]
timing_figures $after_stage
record [format "touched %d of %d instances (%.2f %%, limit %d): %s" $total $instance_count [expr {100.0 * $total / $instance_count}] $touch_limit [touched]]
record [format "SLVT %d of %d cells (%.1f %%, limit %s %%)" $count $cells [expr {100.0 * $count / $cells}] $slvt_percent]
set failures {}
if {[worst_slack -max -corner ss] < 0} {
  lappend failures "setup at ss"
}
if {[worst_slack -min] < 0} {
  lappend failures hold
}
if {$total > $touch_limit} {
  lappend failures "touched cells"
}
if {[slvt_headroom] < 0} {
  lappend failures "SLVT share"
}
record [expr {[llength $failures] > 0 ? "FAIL: [join $failures {, }]" : "PASS"}]
stage_timing $report_dir/eco_timing.rpt
