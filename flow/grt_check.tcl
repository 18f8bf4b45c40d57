source flow/read_corners.tcl
read_db $::env(IN_ODB)
set_thread_count $::env(THREADS)

# a fresh global route of the final placement, with the route's own layers and reserves
# A routed database's nets keep their wires, which the global router passes over, so they go in this session.
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 $::env(ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ADJUST_UPPER)
global_route -allow_congestion -verbose
