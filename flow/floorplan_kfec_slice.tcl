source flow/common.tcl
set_thread_count $threads

set level kfec_slice
set out_dir build/$level
set report_dir $out_dir/reports
file mkdir $report_dir

# views and netlist
read_lef $tech_lef
foreach lef $std_lefs {
  read_lef $lef
}
read_lef $macro_lef
foreach lib $std_libs(ss) {
  read_liberty $lib
}
read_liberty $macro_lib
read_verilog $out_dir/1_synth.v
link_design $level

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macros by query
set memory_master [$db findMaster fakeram_256x128]
set memory_width [expr {[$memory_master getWidth] / double($dbu)}]
set memory_height [expr {[$memory_master getHeight] / double($dbu)}]
set memories {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $memory_master} {
    lappend memories $inst
  }
}
if {[llength $memories] != 8} {
  utl::error FLW 1 "expected 8 fakeram_256x128 in $level, found [llength $memories]"
}

# Each macro is known by the generate scopes above it (g_set, g_bank, g_half).
foreach inst $memories {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {set\[(\d)\].*bank\[(\d)\].*half\[(\d)\]} $name -> set bank half]} {
    utl::error FLW 2 "no set, bank and half in the macro name $name"
  }
  if {[info exists memory($set,$bank,$half)]} {
    utl::error FLW 3 "two macros for set $set, bank $bank, half $half"
  }
  set memory($set,$bank,$half) $inst
}

# cell area after scan insertion
# The scan step swaps every DFFHQN flop for its SDFH twin, so the floorplan
# is sized with the twin's area.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regsub {^DFFHQN} [$master getName] SDFH twin]} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# outline
# The macros fill the height except for a strip along the spine-facing
# edge. Channel width gives the rest of the free area at 52%.
# The core stands one row inside the die at the north and south edges,
# because pdngen drops every via of a rail that crosses the die edge.
set utilization 0.52
set strip 4.0
set minimum_channel 15.0
set row_height 0.27
set edge $row_height
set height [expr {ceil(($memory_height + $strip) / $row_height) * $row_height}]
set core_height [expr {$height - 2 * $edge}]

# Each row of a channel ends in a tap cell at both ends, eight to a core
# row, and those count as cells too.
set tap_master [$db findMaster TAPCELL_ASAP7_75t_$primary_suffix]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set planned_area [expr {$cell_area + 8 * round($core_height / $row_height) * $tap_area}]

set free_area [expr {$planned_area / $utilization}]
set channel [expr {($free_area - 8 * $memory_width * ($core_height - $memory_height)) / (4 * $core_height)}]
if {$channel < $minimum_channel} {
  utl::warn FLW 4 "channel of [format %.2f $channel] um raised to $minimum_channel um; utilization falls below $utilization"
  set channel $minimum_channel
}
set site_width 0.054
set channel [expr {ceil($channel / $site_width) * $site_width}]
set width [expr {ceil((8 * $memory_width + 4 * $channel) / $site_width) * $site_width}]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 $edge $width [expr {$height - $edge}]] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# macro row
# Pair p holds the even and odd bank of one set and one half, pins facing
# its channel. The two sets of one half are neighbours.
# R180 and MX both put the address, control and clock pins at the south
# end. The macros stand against the north edge, on a y that puts their M4
# pins on the 48 nm track grid (0.024 um off it once flipped).
set pair_order {{0 0} {1 0} {0 1} {1 1}}
set track_pitch 0.048
set memory_y [expr {floor(($height - $edge - $memory_height - 0.024) / $track_pitch) * $track_pitch + 0.024}]
set pair_width [expr {2 * $memory_width + $channel}]
for {set p 0} {$p < 4} {incr p} {
  lassign [lindex $pair_order $p] set half
  set x [expr {$p * $pair_width}]
  place_macro -macro_name [$memory($set,0,$half) getName] -location [list $x $memory_y] -orientation R180 -exact
  place_macro -macro_name [$memory($set,1,$half) getName] -location [list [expr {$x + $memory_width + $channel}] $memory_y] -orientation MX -exact
  set channel_left($p) [expr {$x + $memory_width}]
}
foreach inst $memories {
  $inst setPlacementStatus FIRM
}

# taps and keep-outs
# Rows stop 1 um short of every macro. The backs of neighbouring pairs abut
# and the outer macros touch the die edge, so no short row is left beside a
# macro.
set halo 1.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_$primary_suffix -endcap_master TAPCELL_ASAP7_75t_$primary_suffix -halo_width_x $halo -halo_width_y $halo
set taps 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    incr taps
  }
}

# power grid
source flow/pdn_$level.tcl

# pins
# Every port sits on the south edge, on M5. Each lane pair owns two
# channels: lanes 0 and 1 the western two, lanes 2 and 3 the eastern two.
# Shared buses are split between the halves. Within each half the pins go
# in interface order, filling its first channel and then its second.
proc bits {port low high} {
  set names {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend names "$port\[$i\]"
  }
  return $names
}

set west_pins [concat \
  ing_valid ing_first ing_erased [bits ing_word 0 5] [bits ing_data 0 15] \
  coef_valid coef_set coef_first [bits coef_codeword 0 2] [bits coef_value 0 31] \
  mtx_valid [bits mtx_value 0 255] \
  drn_valid drn_set [bits drn_codeword 0 2] [bits drn_word 0 5] [bits drn_row 0 2] drn_first drn_term drn_last \
  rec_valid [bits rec_data 0 15]]
set east_pins [concat \
  [bits ing_data 16 31] \
  [bits coef_value 32 63] \
  [bits mtx_value 256 511] \
  [bits rec_data 16 31] \
  test_mode scan_en [bits scan_in 0 7] [bits scan_out 0 7]]

# strap keep-outs
# The pin placer takes no notice of the straps. A pin on or beside an M5
# strap pair has no legal way north on M5, and the router left shorts and
# bent M5 there, so every pair is kept clear by one track.
set keepouts [strap_exclusions M5 $track_pitch]
set blocked {}
foreach {option region} $keepouts {
  if {[regexp {^bottom:([0-9.]+)-([0-9.]+)$} $region -> start end]} {
    lappend blocked [list $start $end]
  }
}

# A window holds its pins on alternate tracks with 5% to spare. It grows by
# every keep-out it crosses and by one pin pitch more for the slot lost at
# the cut.
proc window_end {low count} {
  set high [expr {$low + $count * $::pin_pitch * 1.05}]
  foreach span $::blocked {
    lassign $span start end
    if {$end <= $low} {
      continue
    }
    if {$start >= $high} {
      break
    }
    set high [expr {$high + $end - max($start, $low) + $::pin_pitch}]
  }
  return $high
}

set pin_pitch [expr {2 * $track_pitch}]
set windows {}
foreach {pins first_channel} [list $west_pins 0 $east_pins 2] {
  set split [expr {([llength $pins] + 1) / 2}]
  foreach p [list $first_channel [expr {$first_channel + 1}]] group [list [lrange $pins 0 [expr {$split - 1}]] [lrange $pins $split end]] {
    set low [expr {$channel_left($p) + $channel / 2}]
    set span [expr {[window_end $low [llength $group]] - $low}]
    set low [expr {$channel_left($p) + ($channel - $span) / 2}]
    set window [list $p [llength $group] $low]

    # one window for each interface, in list order
    while {[llength $group] > 0} {
      regexp {^[a-z]+_} [lindex $group 0] prefix
      set count 0
      foreach pin $group {
        if {![string match $prefix* $pin]} {
          break
        }
        incr count
      }
      set high [window_end $low $count]
      set_io_pin_constraint -region bottom:$low-$high -pin_names [lrange $group 0 [expr {$count - 1}]]
      set group [lrange $group $count end]
      set low $high
    }
    lappend windows [concat $window $low]
  }
}
set middle [expr {$width / 2}]
set_io_pin_constraint -region bottom:[expr {$middle - 0.5}]-[expr {$middle + 0.5}] -pin_names {clk rst_n} -group -order

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks {*}$keepouts

# report
set core_area [expr {$width * $core_height}]
set memory_area [expr {8 * $memory_width * $memory_height}]
set report [open $report_dir/floorplan.rpt w]
puts $report "outline [format %.3f $width] x [format %.3f $height] um"
puts $report "channel [format %.3f $channel] um"
puts $report "cell area after scan [format %.1f $cell_area] um2, taps $taps"
puts $report "utilization after scan [format %.1f [expr {100 * ($cell_area + $taps * $tap_area) / ($core_area - $memory_area)}]] %"
for {set p 0} {$p < 4} {incr p} {
  lassign [lindex $pair_order $p] set half
  foreach bank {0 1} {
    set inst $memory($set,$bank,$half)
    lassign [$inst getLocation] x y
    puts $report "pair $p bank $bank [$inst getName] [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]] [$inst getOrient]"
  }
}
foreach window $windows {
  lassign $window p count low high
  puts $report "channel $p pins $count x [format %.2f $low] to [format %.2f $high]"
}
close $report

write_db $out_dir/2_floorplan.odb
