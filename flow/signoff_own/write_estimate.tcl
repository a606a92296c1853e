source flow/common.tcl
suppress_message STA 1212

set level $::env(LEVEL)
set stage $::env(STAGE)
set out_dir build/own_checks/flat
file mkdir $out_dir

foreach lib [concat $std_libs(ss) $macro_lib] {
  read_liberty $lib
}
foreach block $blocks($level) {
  read_liberty $block_lib($block,ss)
}
read_db build/$level/$stage.odb

# parasitics
# The final database is extracted, a placed one estimated from placement.
source $rc_script
if {$stage eq "6_final"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/${level}_$stage.spef
} else {
  estimate_parasitics -placement -spef_file $out_dir/${level}_$stage.spef
}

# netlist without taps and fill
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    dict set physical [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical] $out_dir/${level}_$stage.v
