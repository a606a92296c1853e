source flow/common.tcl

set level $::env(LEVEL)
set out_dir build/$level
read_db $out_dir/2_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

# scan enable
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  error "$level has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]

# Every scan input shares one tie-low until the chains are stitched after
# global placement, which replaces each connection to it. Tie repair before
# that would give every flop a tie cell of its own.
set tie_master [$db findMaster [lindex $tie_low 0]]
set tie_cell [odb::dbInst_create $block $tie_master scan_tie_low_cell]
set scan_input [odb::dbNet_create $block scan_tie_low]
[$tie_cell findITerm [lindex $tie_low 1]] connect $scan_input

# swap each flop for its scan twin
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[123]_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

array set swapped {}
foreach flop $flops {
  set name [$flop getName]
  set master_name [[$flop getMaster] getName]
  regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt
  set scan_master_name SDFHx${drive}_ASAP7_75t_$vt
  set scan_master [$db findMaster $scan_master_name]
  if {$scan_master eq "NULL"} {
    error "$scan_master_name is not in the database"
  }

  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$flop findITerm $pin] getNet]
  }
  set module [$flop getModule]
  set group [$flop getGroup]
  set location [$flop getLocation]
  set orientation [$flop getOrient]
  set status [$flop getPlacementStatus]
  odb::dbInst_destroy $flop

  set scan_flop [odb::dbInst_create $block $scan_master $name 0 $module]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  # the twin keeps the flop's placement region
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $scan_input
  if {$status ne "NONE"} {
    $scan_flop setOrient $orientation
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }
  incr swapped($master_name->$scan_master_name)
}

# flops left as they are
array set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF} $master_name]} {
    incr kept($master_name)
  }
}

set lines {}
foreach swap [lsort [array names swapped]] {
  lappend lines [format "%-48s %6d" $swap $swapped($swap)]
}
lappend lines [format "%-48s %6d" "scan flops" [llength $flops]]
foreach master_name [lsort [array names kept]] {
  lappend lines [format "%-48s %6d" "kept $master_name" $kept($master_name)]
}
set report [open $out_dir/reports/scan_replace.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

if {[lsearch -not -glob [array names kept] $async_flop] >= 0} {
  error "flops without a scan twin other than the reset synchronizers: [array names kept]"
}

write_db $out_dir/2_1_scan.odb
