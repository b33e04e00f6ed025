# PLATFORM VIEWS
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

set macro_names {fakeram_256x64 fakeram7_256x34 fakeram7_64x28}
set macro_lefs {}
set macro_libs {}
foreach macro $macro_names {
  lappend macro_lefs $platform/lef/$macro.lef
  lappend macro_libs $platform/lib/NLDM/$macro.lib
}

# LIBERTY BY CORNER
# The gzipped views are unpacked into build/pd/lib by make, because abc reads no gzip.
# Synthesis maps to RVT and LVT. Repair may also swap cells on critical paths to SLVT,
# which the specification allows on up to 25% of the cells.
set lib_dir build/pd/lib
foreach corner {SS FF} {
  foreach vt {R L SL} {
    set libs($corner,$vt) [list \
      $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib \
      $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib \
      $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib]
  }
  set libs($corner) [concat $libs($corner,R) $libs($corner,L) $libs($corner,SL)]
}
set synth_libs [concat $libs(SS,R) $libs(SS,L)]

# CELL CHOICE
# DFFHQx4 has no scan twin and the scan flops have no asynchronous reset, so
# synthesis maps every register to DFFHQN, which is swapped for SDFH later.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL*}
set flop_dont_use_cells {DFFHQN*_ASAP7_75t_L SDFH*_ASAP7_75t_L DFFHQN*_ASAP7_75t_SL SDFH*_ASAP7_75t_SL SDFL*}
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Liberty for the named corners (SS, FF), cell views first so that the session keeps ps and fF.
proc read_libraries {corners} {
  global libs macro_libs
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat $libs($corner) $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# ROUTING
# Signals stay on M1 to M7. M1 carries only cell pins, so routing starts on M2.
set signal_layers {M2 M7}

# SCAN
# Chains 0 to 6 on the clk_core family, chain 7 on hclk.
set core_chains 7
