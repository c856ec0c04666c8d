# Slice global routing layers

# Derate M2 for pin access and the layers above it less than the platform's
# 0.25 on every layer, which the floorplan stage stores in the database. With
# that, about 600 gcells of the logic between the banks, mostly on the
# vertical layers, stayed over capacity after 20 rounds.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.10
