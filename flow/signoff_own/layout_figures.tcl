source flow/common.tcl

set out_dir build/own_checks/layout
file mkdir $out_dir

# databases, from a copy where LAYOUT_ROOT names one
set root build
if {[info exists ::env(LAYOUT_ROOT)]} {
  set root $::env(LAYOUT_ROOT)
}

set lines {}
set failures {}

proc open_block {path} {
  if {![file exists $path]} {
    error "missing database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc latest_stage {level} {
  foreach stage {6_final 5_route 4_cts 3_place} {
    if {[file exists $::root/$level/$stage.odb]} {
      return $stage
    }
  }
  error "no placed database for $level"
}

# cells over the core less macros and partitions, taps included
proc utilization {block} {
  set cell_area 0.0
  set fixed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set fixed_area [expr {$fixed_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $cell_area / (double([$core dx]) * [$core dy] - $fixed_area)}]
}

# slvt share of every level
set slvt_limit 28.0
foreach level {kfec_slice kfec_fmgr kfec} {
  set stage [latest_stage $level]
  set block [open_block $root/$level/$stage.odb]
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set share [expr {100.0 * $slvt / max($cells, 1)}]
  lappend lines [format "%s %s: SLVT %d of %d cells, %.1f %%" $level $stage $slvt $cells $share]
  if {$share > $slvt_limit} {
    lappend failures [format "%s SLVT %.1f %% over %.0f %%" $level $share $slvt_limit]
  }
  odb::dbDatabase_destroy [$block getDataBase]
}

# utilization of each partition
# The target holds for the start, after scan and ahead of placement. The
# latest stage is given for reference.
set target_utilization(kfec_slice) 52.0
set target_utilization(kfec_fmgr) 54.0
set utilization_tolerance 1.0
foreach level {kfec_slice kfec_fmgr} {
  set block [open_block $root/$level/2_1_scan.odb]
  set start [utilization $block]
  odb::dbDatabase_destroy [$block getDataBase]

  set stage [latest_stage $level]
  set block [open_block $root/$level/$stage.odb]
  set latest [utilization $block]
  odb::dbDatabase_destroy [$block getDataBase]

  lappend lines [format "%s: utilization %.1f %% at the start (target %.0f %%), %.1f %% at %s" \
    $level $start $target_utilization($level) $latest $stage]
  if {abs($start - $target_utilization($level)) > $utilization_tolerance} {
    lappend failures [format "%s starting utilization %.1f %% against %.0f %%" $level $start $target_utilization($level)]
  }
}

# channels between partitions at the top
# A gap that holds a placement region carries the top's logic (the spine)
# and is no plain channel, so it is listed but not held to the limit.
set channel_limit 12.0
set stage [latest_stage kfec]
set block [open_block $root/kfec/$stage.odb]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {kfec_slice kfec_fmgr}} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 5} {
  lappend failures "[llength $partitions] partitions found at the top, 5 expected"
}
set regions {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend regions [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set widest 0.0
foreach partition $partitions {
  set box [$partition getBBox]
  foreach direction {east north} {
    set nearest {}
    foreach neighbour $partitions {
      set neighbour_box [$neighbour getBBox]
      if {$direction eq "east"} {
        set overlap [expr {min([$box yMax], [$neighbour_box yMax]) - max([$box yMin], [$neighbour_box yMin])}]
        set gap [list [$box xMax] [expr {max([$box yMin], [$neighbour_box yMin])}] [$neighbour_box xMin] [expr {min([$box yMax], [$neighbour_box yMax])}]]
      } else {
        set overlap [expr {min([$box xMax], [$neighbour_box xMax]) - max([$box xMin], [$neighbour_box xMin])}]
        set gap [list [expr {max([$box xMin], [$neighbour_box xMin])}] [$box yMax] [expr {min([$box xMax], [$neighbour_box xMax])}] [$neighbour_box yMin]]
      }
      lassign $gap x0 y0 x1 y1
      if {$partition eq $neighbour || $overlap <= 0 || $x1 < $x0 || $y1 < $y0} {
        continue
      }
      set width [expr {($direction eq "east" ? $x1 - $x0 : $y1 - $y0) / $dbu}]
      if {$nearest eq "" || $width < [lindex $nearest 0]} {
        set nearest [list $width $neighbour $gap]
      }
    }
    if {$nearest eq ""} {
      continue
    }
    lassign $nearest width neighbour gap
    lassign $gap x0 y0 x1 y1
    set spine {}
    foreach region $regions {
      lassign $region name rx0 ry0 rx1 ry1
      if {$rx0 < $x1 && $rx1 > $x0 && $ry0 < $y1 && $ry1 > $y0} {
        set spine $name
      }
    }
    set pair "[$partition getName] to [$neighbour getName]"
    if {$spine ne ""} {
      lappend lines [format "kfec %s: %s %.2f um, holds region %s, not a plain channel" $stage $pair $width $spine]
      continue
    }
    lappend lines [format "kfec %s: channel %s %.2f um" $stage $pair $width]
    set widest [expr {max($widest, $width)}]
    if {$width > $channel_limit} {
      lappend failures [format "channel %s %.2f um over %.0f um" $pair $width $channel_limit]
    }
  }
}
lappend lines [format "widest plain channel %.2f um" $widest]

# verdict
if {[llength $failures] > 0} {
  lappend lines "LAYOUT FIGURES FAIL: [join $failures {, }]"
} else {
  lappend lines "LAYOUT FIGURES PASS"
}
set summary [join $lines \n]
puts $summary
set report [open $out_dir/layout_figures.txt w]
puts $report $summary
close $report

if {[llength $failures] > 0} {
  exit 1
}
