# Routing congestion picture of a placed DEF (openroad -exit)

source flow/settings/platform.tcl
source flow/settings/route.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)
set_thread_count 4

# Route with the flow's layers and adjustment. No library is read, so the
# route is not timing driven.
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set_global_routing_layer_adjustment $route(signal_layers) $route(layer_adjustment)
global_route -allow_congestion -critical_nets_percentage 0

# draw the congestion over the macros and pins, without the supply nets
save_image -resolution $::env(RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Instances/StdCells false} \
  -display_option {Heat\ Maps/Routing\ Congestion true} \
  $::env(PNG)
puts "picture: $::env(PNG) from $::env(DEF)"
