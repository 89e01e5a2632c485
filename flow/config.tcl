# mcs_top block setup, read by the Yosys and the OpenROAD scripts

set design mcs_top
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Build folders come from make, so that the sizing runs can use their own.
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports

# kit views
# LVT is named first, so flops, tie cells and clock buffers come out in LVT.
set vt_tags {L R SL}
set vt_names {LVT RVT SLVT}

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

foreach corner {SS TT FF} {
  set cell_libs($corner) {}
  foreach vt $vt_names {
    lappend cell_libs($corner) \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
}

# The macro has a typical view only, so every corner reads the same file.
set macro_master fakeregfile_128x64
set macro_lef $platform/lef/$macro_master.lef
set macro_lib $lib_dir/$macro_master.lib

# synthesis
set clock_period_ps 1111
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set tie_low {TIELOx1_ASAP7_75t_L L}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898

# The kit's small drive strengths stay out as in its own flow. DFFHQx4 and DFFLQx4 have
# no scan twin, so plain flops must map to DFFHQN. Buffers and inverters stay out of SLVT,
# which keeps SLVT near a quarter of the instances against the limit of 35%.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL}

# Scan flops are only ever placed by the scan replacement.
set synth_dont_use [concat $dont_use SDF*]

# scan replacement
# The reset synchronizers and the TAP keep their own flops.
set scan_skip {u_reset_sync.* u_enqueue.g_lane_reset*.u_reset_sync.* u_tap.*}
