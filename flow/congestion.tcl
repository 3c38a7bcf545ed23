# The congestion map of the first global route, drawn from the router's
# own usage: green is free, red is full. The route stops after the given
# number of rip-up rounds and keeps its overflow, so that the map shows
# where it stood.
source flow/common.tcl
read_db $build/4_cts.odb
set_routing_layers -signal [join $route(layers) -] -clock [join $route(clock_layers) -]
foreach {layer adjustment} $route(adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $::env(ITERATIONS) -allow_congestion -verbose
save_image -width $::env(WIDTH) \
  -display_option {{Heat Maps/Routing Congestion} true} \
  -display_option {{Nets/*} false} \
  -display_option {{Instances/StdCells/*} false} \
  -display_option {{Shape Types/Routing/*} false} \
  $::env(PICTURE)
