set platform_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $platform_dir/lib/NLDM
set lib_dir build/lib
# Thread count, fixed so that runs repeat exactly: 4 through placement,
# the backend's own count (Makefile) from the clock tree on.
set threads [expr {[info exists ::env(KFEC_THREADS)] ? $::env(KFEC_THREADS) : 4}]

# cell flavours
# The first flavour gives the flops, tie cells and clock buffers.
set vt_flavours {RVT LVT SLVT}
set vt_suffix(RVT) R
set vt_suffix(LVT) L
set vt_suffix(SLVT) SL
set primary_suffix $vt_suffix([lindex $vt_flavours 0])

# corners
# ss times setup and hold, ff times hold only. tt is built only for the
# partitions' typical views, which sign-off reads at the top.
set corners {ss ff}
set corner_kit_name(ss) SS
set corner_kit_name(tt) TT
set corner_kit_name(ff) FF
set ocv_early 0.95
set ocv_late 1.05

# The SRAM has only a typical view, so it takes 10% on top of the cell derate.
set macro_early 0.90
set macro_late 1.10

# The kit ships most libraries gzipped. OpenSTA and Yosys both read the plain
# files, so each is unpacked once into build/lib. The rename keeps parallel
# runs from reading a half-written file.
proc unpacked_lib {path} {
  if {[file extension $path] ne ".gz"} {
    return $path
  }
  set target $::lib_dir/[file rootname [file tail $path]]
  if {![file exists $target]} {
    file mkdir $::lib_dir
    set partial $target.[pid]
    exec gunzip -c $path > $partial
    file rename -force $partial $target
  }
  return $target
}

# standard cell libraries per corner
foreach corner {ss tt ff} {
  set kit_corner $corner_kit_name($corner)
  set std_libs($corner) {}
  foreach vt $vt_flavours {
    foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      lappend std_libs($corner) [unpacked_lib $kit_lib_dir/asap7sc7p5t_[format $family $vt $kit_corner]]
    }
  }
  set flop_lib($corner) $kit_lib_dir/asap7sc7p5t_SEQ_[lindex $vt_flavours 0]_${kit_corner}_nldm_220123.lib
}

# macros
set macros {fakeram_256x128}
set macro_lib $kit_lib_dir/fakeram_256x128.lib
set macro_lef $platform_dir/lef/fakeram_256x128.lef

# physical views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set std_lefs {}
foreach vt $vt_flavours {
  lappend std_lefs $platform_dir/lef/asap7sc7p5t_28_$vt_suffix($vt)_1x_220121a.lef
}
set site asap7sc7p5t

# hardened partitions and their abstracts
set blocks(kfec_slice) {}
set blocks(kfec_fmgr) {}
set blocks(kfec) {kfec_slice kfec_fmgr}
# The top reads the partitions' placed views for its floorplan and
# placement, and the routed views (BLOCK_VIEWS=routed) for its own tree,
# routing, repair and hand-off views. The views of the partitions' clock
# tree stage (BLOCK_VIEWS=clocked) are kept for comparison: their insertion
# was 75 to 96 ps over the routed ones' at SS.
set block_views placed
if {[info exists ::env(BLOCK_VIEWS)]} {
  set block_views $::env(BLOCK_VIEWS)
}
array set block_view_dir {placed abstract clocked timing routed views}
foreach block {kfec_slice kfec_fmgr} {
  set block_lef($block) build/$block/abstract/$block.lef
  foreach corner {ss tt ff} {
    set block_lib($block,$corner) build/$block/$block_view_dir($block_views)/${block}_$corner.lib
  }
}

# barred cells
# Flops without a scan twin are barred, so that every register except the
# reset synchronizers can become an SDFH flop. DFFASRHQNx1 stays barred for
# the resizer and is freed for flop mapping only.
set dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  ICG*
  DFFHQx4*
  DFFHQNx3*
  DFFLQ*
  DFFASRHQN*
}
set async_flop DFFASRHQN*

# tie cells and port buffers
set tie_high [list TIEHIx1_ASAP7_75t_$primary_suffix H]
set tie_low [list TIELOx1_ASAP7_75t_$primary_suffix L]
set port_buffer [list BUFx2_ASAP7_75t_$primary_suffix A Y]

# parasitics
set rc_script $platform_dir/setRC.tcl

# signal routing layers
set min_routing_layer M2
set max_routing_layer(kfec_slice) M6
set max_routing_layer(kfec_fmgr) M6
set max_routing_layer(kfec) M7

# pin keep-outs at the straps
# The pin placer keeps pins off the straps' own tracks but not clear of the
# wide-metal spacing beside them: frame manager pins on M6 next to its
# 0.288 um straps left 26 spacing markers after detailed routing. Every
# strap of the given layers that reaches an edge is kept clear by the
# margin, as -exclude arguments for place_pins.
proc strap_exclusions {layers margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set reach [expr {round(1.0 * $dbu)}]
  array set spans {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [lsearch -exact $layers [[$box getTechLayer] getName]] < 0} {
          continue
        }
        # a strap runs along its length to an edge across it
        if {[$box getDX] > [$box getDY]} {
          if {[$box xMin] - [$die xMin] < $reach} {
            lappend spans(left) [list [$box yMin] [$box yMax]]
          }
          if {[$die xMax] - [$box xMax] < $reach} {
            lappend spans(right) [list [$box yMin] [$box yMax]]
          }
        } else {
          if {[$box yMin] - [$die yMin] < $reach} {
            lappend spans(bottom) [list [$box xMin] [$box xMax]]
          }
          if {[$die yMax] - [$box yMax] < $reach} {
            lappend spans(top) [list [$box xMin] [$box xMax]]
          }
        }
      }
    }
  }
  set arguments {}
  foreach edge [array names spans] {
    set merged {}
    foreach span [lsort -integer -index 0 $spans($edge)] {
      lassign $span low high
      set low [expr {double($low) / $dbu - $margin}]
      set high [expr {double($high) / $dbu + $margin}]
      if {[llength $merged] > 0 && $low <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
      } else {
        lappend merged [list $low $high]
      }
    }
    foreach span $merged {
      lappend arguments -exclude [format "%s:%.3f-%.3f" $edge {*}$span]
    }
  }
  return $arguments
}

# region members for new cells
# Clock, hold and repair buffers join no group, and the legalizer keeps
# cells without a group out of the top's spine regions: a leaf buffer of a
# spine stage's gated clock found no site within reach. Each new cell whose
# centre lies in a region joins that region's group ahead of legalization.
proc adopt_region_cells {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      lappend boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $boxes] == 0} {
    return 0
  }
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    foreach box $boxes {
      lassign $box group x_low y_low x_high y_high
      if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} {
        $group addInst $inst
        incr adopted
        break
      }
    }
  }
  return $adopted
}
