# the spine pin block on the east edge fills its gcells on M4, which were one track over
# capacity at the platform's 0.25 derating while the layer as a whole was 31% used
set_global_routing_layer_adjustment M4 0.15
