source flow/common.tcl
source flow/stage_summary.tcl
set_thread_count $threads

set level $::env(LEVEL)
set out_dir build/$level
set report_dir $out_dir/reports
file mkdir $report_dir

# the last run of the repair stage (flow/backend.mk: FINAL_INPUT)
read_db $out_dir/$::env(FINAL_INPUT).odb

# filler
# Decap goes in first, widest first, and plain filler closes the gaps. The
# placer needs the cells of every flavour, since a gap takes the implant of
# its neighbours.
set fillers {}
foreach vt $vt_flavours {
  foreach size {10 6 4 2 1} {
    lappend fillers DECAPx${size}_ASAP7_75t_$vt_suffix($vt)
  }
  lappend fillers FILLER_ASAP7_75t_$vt_suffix($vt) FILLERxp5_ASAP7_75t_$vt_suffix($vt)
}
filler_placement $fillers
check_placement -verbose
# Cells held through timing repair are released first: global_connect
# leaves the supply pins of a held cell alone, and the slice's clock root
# buffers ended without supply.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
global_connect

# A net that bears the name of an instance takes a suffix. The top's tap
# pads (insert_buffer with the same -buffer_name and -net_name, and the tap
# stage's pads made by odb) had one name for the cell and its output net,
# which Verilog readers refuse ("already declared").
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new_name ${name}_net
    while {[$block findNet $new_name] ne "NULL"} {
      append new_name _
    }
    $net rename $new_name
    incr renamed
  }
}
utl::info FLW 97 "$renamed nets renamed apart from instances"

write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def

# netlist without the physical-only cells
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact {CORE_SPACER CORE_WELLTAP} [$master getType]] >= 0} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $out_dir/6_final.v

set report [open $report_dir/final_summary.rpt w]
puts $report [format "utilization %.1f %%" [expr {100 * [utilization [ord::get_db_block]]}]]
puts $report [join [flavour_shares [ord::get_db_block]] \n]
close $report
