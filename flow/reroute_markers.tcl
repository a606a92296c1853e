# nets under the router's last markers, routed again
# Sourced by flow/eco.tcl after its detailed route, with the route's
# marker report named in drc_report. In the sixth pass the slice's route
# and repair stages both ended with 15 or 16 markers in one spot of 6 by
# 2.5 um where its first channel meets the pin strip (shorts and spacing
# on M2 to M4 between signal nets and the rails), which the router's later
# passes no longer moved. Each net named in a marker (supplies aside) has
# its wires taken up, and the design is routed again from the global
# routes, once or twice, while the markers fall.

proc marker_nets {report} {
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line all sources]} {
      continue
    }
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.+)$} $source all name] && $name ni {VDD VSS}} {
        dict set nets $name 1
      }
    }
  }
  close $channel
  return [dict keys $nets]
}

proc marker_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set count 0
  while {[gets $channel line] >= 0} {
    if {[string match {violation type:*} [string trim $line]]} {
      incr count
    }
  }
  close $channel
  return $count
}

proc reroute_marker_nets {report route_arguments} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= 2} {incr round} {
    set before [marker_count $report]
    if {$before == 0} {
      return
    }
    set names [marker_nets $report]
    set taken 0
    global_route -start_incremental
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::warn FLW 109 "marker net $name is not in the design"
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr taken
      }
    }
    global_route -end_incremental -allow_congestion
    detailed_route {*}$route_arguments
    set after [marker_count $report]
    utl::info FLW 110 "markers, round $round: $before before, $taken nets routed again, $after after"
    if {$after >= $before} {
      return
    }
  }
}
