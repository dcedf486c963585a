# Kit and libraries

set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L R SL} { string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_masters {fakeram7_256x32 fakeram7_64x256}
set macro_lefs [lmap macro $macro_masters { string cat $platform_dir/lef/$macro.lef }]
set tracks_tcl $platform_dir/openRoad/make_tracks.tcl
set rc_tcl $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
set site asap7sc7p5t
set thread_count 8

# Liberty by corner; the macros have one typical view for every corner
foreach {corner tag} {ss SS tt TT ff FF} {
  set corner_libs($corner) {}
  foreach vt {LVT RVT SLVT} {
    lappend corner_libs($corner) $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    foreach group {INVBUF_%s_%s_nldm_220122 SIMPLE_%s_%s_nldm_211120 AO_%s_%s_nldm_211120 OA_%s_%s_nldm_211120} {
      lappend corner_libs($corner) $lib_dir/asap7sc7p5t_[format $group $vt $tag].lib.gz
    }
  }
  foreach macro $macro_masters {
    lappend corner_libs($corner) $lib_dir/$macro.lib
  }
}

# Cells kept out of every step. The ICGx*DC gates take 68 to 88 ps of enable
# setup at SS against 33 ps for ICGx5, and sizing chose them for the L2 write
# slices, whose enables come from l2_wr_ready late in the cycle (runs 16 to 21).
set dont_use_cells {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7_* *xp*_ASAP7_* ICGx*DC_ASAP7_*}
