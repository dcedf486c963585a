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

# control input buffers, stood at their pins; the wide data inputs are left out
set place(port_buffer_inset) 0.5
set place(control_input_buffer) BUFx12f_ASAP7_75t_SL
set place(wide_inputs) {^(rop_req_data|rop_req_mask|l2_ret_data)\[}
