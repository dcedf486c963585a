# Synthesis of taranaki_ztm with gatesyn

set platform_dir $::env(PLATFORM_DIR)
set out_dir $::env(SYNTH_DIR)
set lanes $::env(LANES)
set lib_dir $platform_dir/lib/NLDM
file mkdir $out_dir

set_thread_count 8

# read the slow corner, LVT first, macros last
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {INVBUF_%s_SS_nldm_220122 SIMPLE_%s_SS_nldm_211120 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt].lib.gz
  }
}
foreach macro {fakeram7_256x32 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}

# read the wires and the macro outlines
read_lef -tech $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef -library $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeram7_64x256} {
  read_lef -library $platform_dir/lef/$macro.lef
}

# DFFHQx4 has no scan twin, and scan flops come only from the scan step.
# The weak xp cells crowd the pins.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7_* *xp*_ASAP7_*}

# keep every register as written, storing its own value
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top taranaki_ztm -parameter LANES=$lanes {*}$::env(RTL_FILES)

# keep the clock gates, also those that are always enabled
link_design
set_dont_touch [get_cells -hierarchical *.u_icg]

read_sdc -read_dir /opt/signoff constraints/func.sdc

# keep the stage records that the equivalence check takes as hints
synthesize -effort high -stages $out_dir/stages

# reports
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate -path_count 20 > $out_dir/estimate.txt

write_netlist $out_dir/taranaki_ztm.v
