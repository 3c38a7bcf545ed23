# The congestion map of the first global route, drawn from the router's
# own usage: green is free, red is full.
source flow/common.tcl
read_db $build/4_cts.odb
set_routing_layers -signal [join $route(layers) -] -clock [join $route(clock_layers) -]
foreach {layer adjustment} $route(adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route(congestion_iterations)
save_image -width $::env(WIDTH) \
  -display_option {{Heat Maps/Routing Congestion} true} \
  -display_option {{Nets/*} false} \
  -display_option {{Instances/StdCells/*} false} \
  -display_option {{Shape Types/Routing/*} false} \
  $::env(PICTURE)
