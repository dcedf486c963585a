# Clock tree settings

set cts(root_buffer) BUFx12_ASAP7_75t_L
set cts(buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts(wire_layer) M5
set cts(setup_margin) 5
set cts(hold_margin) 5
set cts(modes) {func mbist shift}

# delay cells for hold repair, which the kit-wide bar on xp cells leaves out
set cts(hold_cells) {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
