# detailed route of the repair stage, with pins that lose their access
# Sourced by flow/eco.tcl. The router can stop with DRT-1231 (a pin without
# an access point) on a net that the repair did not touch: in the top's
# sixth pass it stopped in its second pass on the SE pin of
# u_counters/each_counter[2].high[7]_reg, after the first had brought
# 9,819 markers down to 234, and the stage then took up every signal wire
# and routed the whole top again, which stalled at 184 markers. Here the
# wires of every net on the instance named in the error are taken up and
# the route is run again, up to eco_access_retries times; only then is
# every signal wire taken up. The error's pin is read from the session's
# log, since the Tcl error carries only the message's number.

set eco_access_retries 4

# the pin named in the last DRT-1231 line of the log
proc eco_access_pin {log} {
  if {$log eq "" || ![file exists $log]} {
    return ""
  }
  set channel [open $log]
  set pin ""
  while {[gets $channel line] >= 0} {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line all name]} {
      set pin $name
    }
  }
  close $channel
  return $pin
}

# the instance of a pin named as in the router's message (brackets escaped)
proc eco_access_instance {pin} {
  set block [ord::get_db_block]
  set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  foreach name [list $inst_name [string map {\\ {}} $inst_name]] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return "NULL"
}

proc eco_detailed_route {route_arguments log} {
  set block [ord::get_db_block]
  set seen {}
  for {set attempt 0} {$attempt <= $::eco_access_retries} {incr attempt} {
    if {![catch {detailed_route {*}$route_arguments} message]} {
      return
    }
    set pin [eco_access_pin $log]
    utl::warn FLW 111 "detailed_route stopped ($message) at pin '$pin'"
    if {$attempt == $::eco_access_retries || $pin eq "" || [dict exists $seen $pin]} {
      break
    }
    dict set seen $pin 1
    set inst [eco_access_instance $pin]
    if {$inst eq "NULL"} {
      utl::warn FLW 112 "no instance for the pin $pin"
      break
    }
    set taken 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
    utl::info FLW 113 "wires of $taken nets on [$inst getName] taken up, routing again"
  }
  utl::warn FLW 81 "detailed_route stopped; routing every signal net again"
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$route_arguments
}
