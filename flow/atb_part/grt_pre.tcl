# the spine pin block on the east edge fills its gcells on M4 and M6, with the port registers' hold
# buffers packed around it, while both layers are under 40% used over the partition; the first
# global route with M5 straps every 2.7 um overflowed 87 gcells there, 41 of them on M4
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M6 0.10

# the repairs after the global route legalise with the pin block's padding
source $::env(PIN_BLOCK_TCL)
pad_pin_block
