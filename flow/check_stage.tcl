source flow/common.tcl
set_thread_count $threads

set level $::env(LEVEL)
set stage $::env(STAGE)
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/$level/$stage.odb"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "flow/constraints/${level}_func.sdc"}]
set check_dir build/$level/checks
file mkdir $check_dir

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
proc pass {message} {
  puts "pass $message"
}

read_db $database
foreach lib $std_libs(ss) {
  read_liberty $lib
}
read_liberty $macro_lib
foreach block $blocks($level) {
  read_liberty $block_lib($block,ss)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints that match nothing
# OpenSTA only warns when a name finds no object, so the warnings are kept
# and counted.
set sdc_log $check_dir/${stage}_read_sdc.log
tee -file $sdc_log -quiet [list read_sdc $sdc]
set unmatched {}
set log [open $sdc_log]
foreach line [split [read $log] \n] {
  if {[regexp -nocase {not found|no (port|pin|cell|net|clock)s? match|matches no} $line]} {
    lappend unmatched [string trim $line]
  }
}
close $log
if {[llength $unmatched] > 0} {
  fail "[llength $unmatched] constraints match nothing: [lrange $unmatched 0 4]"
} else {
  pass "every constraint of $sdc matches"
}

# unconstrained endpoints
set setup_log $check_dir/${stage}_check_setup.log
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $setup_log
set log [open $setup_log]
set findings [string trim [read $log]]
close $log
if {$findings ne ""} {
  fail "check_setup reports: [lrange [split $findings \n] 0 5]"
} else {
  pass "no unconstrained endpoint, unclocked register or loop"
}

# macros
set die [$block getDieArea]
set core [$block getCoreArea]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
    incr illegal
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      fail "macro $name leaves the die"
      incr illegal
    }
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
    incr illegal
  }
  foreach other $macros {
    if {$other ne $inst && [$other getId] > [$inst getId]} {
      set obox [$other getBBox]
      if {[$box xMax] > [$obox xMin] && [$box xMin] < [$obox xMax] && [$box yMax] > [$obox yMin] && [$box yMin] < [$obox yMax]} {
        fail "macros $name and [$other getName] overlap"
        incr illegal
      }
    }
  }
}
if {$illegal == 0} {
  pass "[llength $macros] macros fixed, inside the die, on the grid and apart"
}

# supplies
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected] > 0} {
  fail "[llength $unconnected] supply pins unconnected: [lrange $unconnected 0 4]"
} else {
  pass "every supply pin connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "power grid $net: $message"
  } else {
    pass "power grid $net"
  }
}

if {$failures > 0} {
  puts "STAGE CHECK FAIL $level $stage: $failures"
  exit 1
}
puts "STAGE CHECK PASS $level $stage"
