yosys -import
source flow/common.tcl

set level $::env(LEVEL)
set out_dir build/$level
set report_dir $out_dir/reports
file mkdir $report_dir

# cells and macros as black boxes
foreach lib [concat $std_libs(ss) $macro_lib] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# rtl
set rtl_files [lsort [glob rtl/*.sv]]
set rtl_files [concat rtl/kfec_pkg.sv [lsearch -all -inline -not -exact $rtl_files rtl/kfec_pkg.sv]]
set slang_args [list --threads $threads --ignore-assertions --keep-hierarchy --top $level]
foreach block $blocks($level) {
  lappend slang_args --blackboxed-module $block
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $level

# read_slang hands a black box the genvars of its module as parameters. The
# hardened partitions take none, so they are removed from the instances.
foreach block $blocks($level) {
  set instances [tee -q -s result.string dump t:$block]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $instances] {
    setparam -unset $name t:$block
  }
}

# Mark register outputs, so that a merge of equal nets keeps the register's
# name rather than that of an assign.
setattr -set register_output 1 {t:$*dff*} {%co:+[Q]} w:* %i

# Keep the level's own units as modules and flatten below them. Flattened,
# the merge of equal registers would fold the units' local reset registers
# and reset synchronizers into single flops that serve the whole spine.
keep_hierarchy $level/c:* %M
synth -top $level -flatten -noabc
opt_clean -purge

# Name each flop after its register now, before the flop mapping puts an
# inverter on QN between them.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt -purge

# flops
set flop_dont_use {}
foreach pattern $dont_use {
  if {$pattern ne $async_flop} {
    lappend flop_dont_use -dont_use $pattern
  }
}
dfflibmap -liberty $flop_lib(ss) {*}$flop_dont_use
opt
setundef -zero

# gates
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_$primary_suffix"
puts $constraints "set_load 3.898"
close $constraints

# ABC sees no wires, clock or derates, so it gets half the 980 ps period as
# its target. Its sizing then trades a few points of SLVT for the margin that
# placement needs.
set abc_args [list -D 500 -constr $out_dir/abc.constr]
foreach lib $std_libs(ss) {
  lappend abc_args -liberty $lib
}
foreach pattern $dont_use {
  lappend abc_args -dont_use $pattern
}
abc {*}$abc_args

# netlist cleanup
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$port_buffer

# read_slang names every unit after its instance path. A unit placed once
# gets its RTL module name back, and the others a name from the path.
set units [split [string trim [tee -q -s result.string select -list-mod A:keep_hierarchy A:liberty_cell %d]] \n]
foreach unit $units {
  incr placements([lindex [split $unit {$}] 0])
}
foreach unit $units {
  set module [lindex [split $unit {$}] 0]
  if {$placements($module) > 1} {
    set path [string range $unit [string first . $unit]+1 end]
    append module _[string trim [regsub -all {[^A-Za-z0-9]+} $path _] _]
  }
  yosys rename $unit $module
  chtype -map $unit $module
}

# reports
set stat_args {}
foreach lib [concat $std_libs(ss) $macro_lib] {
  lappend stat_args -liberty $lib
}
tee -o $report_dir/synth_check.txt check
tee -o $out_dir/synth_stat.txt stat -top $level {*}$stat_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v

# standard cells of the whole level
setattr -mod -unset keep_hierarchy
flatten
tee -q -o $report_dir/synth_stat.json stat -json {*}$stat_args t:*_ASAP7_75t_*
