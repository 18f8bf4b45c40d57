source flow/read_corners.tcl
read_db $::env(IN_DIR)/grt.odb
set_thread_count $::env(THREADS)

# a fresh global route of the final placement, with the route's own layers and reserves
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 $::env(ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ADJUST_UPPER)
global_route -allow_congestion -verbose
