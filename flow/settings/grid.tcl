# Power grid settings

# straps: layer width spacing pitch offset, for one VDD and VSS pair
set grid(rails) {M1 M2}
set grid(rail_width) 0.018
set grid(straps) {
  M5 0.12 0.072 1.35 0.3
  M6 0.288 0.096 4.32 0.513
  M7 0.544 0.128 4.32 1.2
  M8 2.0 1.0 6.0 0.6
  M9 2.0 1.0 6.0 0.6
}
set grid(macro_straps) {
  M5 0.12 0.072 2.16 0.3
  M6 0.288 0.096 2.7 0.5
}

# via cut pitches that the kit's deck accepts
set grid(cut_pitch) {
  M6 M7 {0.08 0.08}
  M7 M8 {0.114 0.114}
  M8 M9 {0.114 0.114}
}

# resistance of the top layers, which the kit's LEF leaves out
set grid(top_layer_rc) {M8 8.4e-3 M9 8.9e-3}

# bumps and power for the static drop estimate
set grid(bump_pitch) 50.0
set grid(pad_size) 16.0
set grid(supply) 0.70
set grid(meta_power_mw) 3.0
set grid(stage_power_mw) 6.0
set grid(cell_power_mw) 290.0
set grid(input_activity) 0.2
set grid(drop_limit_pct) 2.4
