# The RAM columns block M1 to M4, so signal and clock layers are M2 to M6 and
# the lower layers keep some room for pin access.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M6 0.20
set_routing_layers -signal M2-M6 -clock M4-M6
