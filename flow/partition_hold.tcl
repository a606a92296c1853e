# hold at the partitions' pins, as flat timing reads it
# A partition's timing view folds its own clock path into the hold arc of
# each input, without the SDC's late derate of 1.05 that flat timing puts on
# that path. In the seventh pass flat timing (with every net's whole wire)
# read -3.6 ps at FF into a slice's ing_data_q and -0.4 ps into the frame
# manager's gather_data_in, where the top's repair on the views had met
# its 5 ps: about 5% of the 198 ps at which the slice clocks its registers
# after its pin at FF. Around its hold repairs the top raises the hold
# uncertainty at each partition's clock pin by that share of the late mean
# arrival that the partition's views give at FF (flow/partition_clock.tcl).
# The SDC's hold uncertainty at the top is 10 ps.
source flow/partition_clock.tcl

set partition_hold_base 10.0

proc partition_hold_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $::blocks($::level) $master] >= 0} {
      lappend pins [$inst getName]/clk $master
    }
  }
  return $pins
}

proc partition_hold_raise {} {
  foreach {pin master} [partition_hold_pins] {
    set late [partition_clock_mean $master ff late]
    set extra [expr {$late * (1.0 - 1.0 / 1.05)}]
    set_clock_uncertainty -hold [expr {$::partition_hold_base + $extra}] [get_pins $pin]
    utl::info FLW 120 [format "hold uncertainty at %s: %.1f ps (%.1f ps of its %.1f ps late clock mean at FF)" $pin [expr {$::partition_hold_base + $extra}] $extra $late]
  }
}

proc partition_hold_lower {} {
  foreach {pin master} [partition_hold_pins] {
    unset_clock_uncertainty -hold [get_pins $pin]
  }
}

# hold at the top's inputs, as flat timing reads it
# The SDC counts each input's budget from the mean clock arrival of the
# registers that the session sees (sign-off's sdc.tcl). At the top these
# are the top's own registers, the partitions being views; flat timing
# sees every register of the block. In the twelfth pass (the closing run)
# the flat mean was 394.1 ps at FF against the top's 403.0 ps, and the
# input s_axis_tuser[1], which the top's sign-off read at +6.7 ps of hold,
# missed by 2.2 ps in flat timing. Around its functional hold repairs the
# top moves the -min budget of the clk inputs earlier by the difference,
# estimated from the top's registers and, for each partition instance,
# the arrival at its clock pin plus its views' mean (early and late
# averaged, as sdc.tcl averages them), weighted by the views' register
# count; none if the flat mean is the later one. The clk inputs are those
# of the SDC's ingress and egress sections; pclk reaches only the top's
# registers.
# One input delay serves every corner, so the difference is taken at the
# fast corner alone, where hold binds: the flat check read +27.5 ps of
# hold at SS in the closing run. Taking the largest difference over the
# corners (26.5 ps, set by SS) put up to four HB2xp67 in series ahead of
# ingress port registers and cost -86.0 ps of setup at SS (run record:
# Thirteenth pass).
set port_hold_inputs {s_axis_tdata* s_axis_tuser* s_axis_tvalid s_axis_tlast m_axis_tready}

# number of registers over which a partition's views took their mean
# (flow/views.tcl writes it in the clock file's first line)
proc partition_register_count {master corner} {
  set file [file rootname $::block_lib($master,$corner)]_clock.txt
  if {![file exists $file]} {
    utl::error FLW 101 "$master has no clock arrival file at $file (flow/views.tcl writes it)"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {mean clock arrival of ([0-9]+) registers} $text all count] || $count == 0} {
    utl::error FLW 134 "$file gives no register count"
  }
  return $count
}

# top's register mean minus the estimated flat mean, ps, for each corner
proc flat_mean_offsets {} {
  lassign [::clock_arrival::measure clk] name pins means
  set top_count [dict size $pins]
  if {$top_count == 0 || [dict size $means] == 0} {
    utl::error FLW 135 "no register of the top is clocked by clk on a built tree"
  }
  set partition_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $::blocks($::level) $master] >= 0} {
      lappend partition_pins [$inst getName]/clk $master
    }
  }
  set offsets {}
  dict for {corner seconds} $means {
    set top_mean [sta::time_sta_ui $seconds]
    set sum [expr {$top_count * $top_mean}]
    set count $top_count
    foreach {pin_name master} $partition_pins {
      set pin [get_pins $pin_name]
      set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {![dict exists $arrivals clk $corner]} {
        utl::error FLW 136 "no clk arrival at $pin_name at corner $corner"
      }
      set arrival [sta::time_sta_ui [dict get $arrivals clk $corner]]
      set inside [expr {([partition_clock_mean $master $corner late] + [partition_clock_mean $master $corner early]) / 2.0}]
      set registers [partition_register_count $master $corner]
      set sum [expr {$sum + $registers * ($arrival + $inside)}]
      incr count $registers
    }
    set flat_mean [expr {$sum / $count}]
    dict set offsets $corner [expr {$top_mean - $flat_mean}]
    utl::info FLW 137 [format "corner %s: mean clk arrival %.1f ps over the top's %d registers, %.1f ps estimated over all %d" $corner $top_mean $top_count $flat_mean $count]
  }
  return $offsets
}

set port_hold_corner ff

proc port_hold_raise {} {
  set offsets [flat_mean_offsets]
  if {![dict exists $offsets $::port_hold_corner]} {
    utl::error FLW 139 "no clk arrival at corner $::port_hold_corner for the inputs' hold budget"
  }
  set offset [expr {max(0.0, [dict get $offsets $::port_hold_corner])}]
  set ::port_hold_offset $offset
  if {$offset > 0} {
    set_input_delay {*}[at_mean_arrival clk] -min [expr {-$offset}] [get_ports $::port_hold_inputs]
  }
  utl::info FLW 138 [format "clk inputs' hold budget moved %.1f ps earlier for the repair (difference at %s)" $offset $::port_hold_corner]
}

proc port_hold_lower {} {
  if {$::port_hold_offset > 0} {
    set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports $::port_hold_inputs]
  }
}
