set platform_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $platform_dir/lib/NLDM
set lib_dir build/lib
set threads 4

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
foreach block {kfec_slice kfec_fmgr} {
  set block_lef($block) build/$block/abstract/$block.lef
  foreach corner {ss tt ff} {
    set block_lib($block,$corner) build/$block/abstract/${block}_$corner.lib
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
