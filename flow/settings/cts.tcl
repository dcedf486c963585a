# Clock tree settings

set cts(clock_port) clk
set cts(root_buffer) BUFx16f_ASAP7_75t_SL
set cts(buffers) {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts(wire_layer) M5
set cts(setup_margin) 5
set cts(hold_margin) 5
set cts(modes) {func mbist shift}

# macro clock pins, hung on the flops' tree after it is built
set cts(macro_clock_pin) clk
set cts(macro_buffer) BUFx8_ASAP7_75t_SL
set cts(macro_buffer_offset) 3.0

# delay cells for hold repair, which the kit-wide bar on xp cells leaves out
set cts(hold_cells) {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
