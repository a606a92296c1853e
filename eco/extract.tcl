# parasitics of an ECO round's input, extracted in a session of its own
# OpenRCX's extraction leaves the routed database in a state that the
# detailed router no longer reads as routed: an incremental route of ten
# nets on the frame manager's final database started at 386,688 markers
# after an extraction in the same session, and at 0 without it (run record
# Sixth pass, ECO route). The round therefore reads this file and never
# extracts before its route.
source flow/common.tcl
set_thread_count $threads
foreach lib [concat $std_libs(ss) $macro_lib] {
  read_liberty $lib
}
read_db $::env(ECO_INPUT)
source $rc_script
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(ECO_SPEF_OUT)
