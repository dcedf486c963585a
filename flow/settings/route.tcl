# Routing settings

set route(signal_layers) M2-M7
set route(clock_layers) M4-M7
set route(layer_adjustment) 0.25
set route(max_iterations) 64

# repair on the routed wires
set route(eco_setup_margin) 0
set route(eco_hold_margin) 1
