# ASAP7 VIEWS
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

# LVT comes first, so flops, clock buffers, ties and fill are LVT
set vt_tags {L R SL}
set vt_names {LVT RVT SLVT}
set primary_vt L

proc kit_liberty {corner vts} {
  global lib_dir
  set files {}
  foreach vt $vts {
    foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# SRAM MACROS
# The fakeram views are typical only, so every corner reads the same file.
set sram_masters {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64}
set sram_lefs {}
set sram_libs {}
foreach master $sram_masters {
  lappend sram_lefs $lef_dir/$master.lef
  lappend sram_libs $lib_dir/$master.lib
}

# CELLS
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set clock_gate_cell ICGx1_ASAP7_75t_R
set driver_cell BUFx4_ASAP7_75t_R
set tie_high_cell TIEHIx1_ASAP7_75t_$primary_vt
set tie_low_cell TIELOx1_ASAP7_75t_$primary_vt
set tap_cell TAPCELL_ASAP7_75t_$primary_vt
set site asap7sc7p5t
