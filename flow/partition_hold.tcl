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
