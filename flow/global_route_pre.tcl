# clock nets on the low-resistance layers
set_routing_layers -signal M2-M7 -clock M5-M7

# Fewer tracks on M2 and M3 for the global router, which then moves wire up
# to M4 and M5, left almost empty at the platform's even 25%. Detailed
# routing found nearly all of its violations on M2 (runs/07). Set here and not
# in the floorplan, so that the placer's routability estimate is unchanged.
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4-M7 0.15
