# the spine carries every long vertical wire of the cluster on M3, M5 and M7 within 40 um, and detailed
# routing failed in the thousands on M2 and M3 with the platform's flat adjustment while M7 stayed almost
# empty, so the lower layers are derated more and M7 less
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.35
set_global_routing_layer_adjustment M6 0.25
set_global_routing_layer_adjustment M7 0.10
