# layer capacity for global routing
# The first detailed routes failed mostly on M2 and M3 (end-of-line keep-out, spacing and shorts),
# while global routing left M5 at 9% and M7 at 1% of their tracks. Less capacity on the lower layers
# moves long wires up and leaves the tracks near the pins to the router.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.20
