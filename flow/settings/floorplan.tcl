# Floorplan settings

# outline
set floorplan(utilization) 0.63
set floorplan(aspect) 1.4
set floorplan(core_margin) 1.08

# bands west to east, in um of the planned 181 um core, rescaled
set floorplan(band_names) {rop control decoder staging l2}
set floorplan(band_widths) {15 46 30 75 15}

# macros
set floorplan(halo) 2.0
# rows taken out beyond the halo at the staging macros' pin edges
set floorplan(pin_keepout) 4.0
set floorplan(meta_master) fakeram7_256x32
set floorplan(stage_master) fakeram7_64x256
set floorplan(stage_corridor) 15.0
set floorplan(meta_orients) {MY R0 MY R0}
set floorplan(stage_orients) {R0 MY}

# taps
set floorplan(tap_cell) TAPCELL_ASAP7_75t_L
set floorplan(tap_distance) 25
set floorplan(row_min_width) 2.0

# pins
set floorplan(side_layers) {M4 M6}
set floorplan(north_layers) {M5 M7}
set floorplan(bytes) 64
