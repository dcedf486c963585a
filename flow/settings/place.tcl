# Placement settings

set place(density) 0.70
set place(seed) 1
set place(setup_margin) 10
set place(max_displacement) 40
set place(max_utilization) 0.80

# thin rows beside the staging macros' pin edges while the cells are spread
set place(pin_channel_masters) {fakeram7_64x256}
set place(pin_channel_width) 8.0
set place(pin_channel_density) 40
