# Routing settings

set route(signal_layers) M2-M7
set route(clock_layers) M4-M7
set route(layer_adjustment) 0.25
set route(max_iterations) 64
