# Slice global routing layers

# Keep Metal2 and Metal3 light for the detailed router. With 0.25 and 0.15
# there, global routing used M2 at 44% and M5 at 11%, and detailed routing
# stood at 6,363 violations after three passes and three hours, most of them
# end-of-line keep-outs on M2 and spacing on M3. With 0.6 and 0.5, the same
# placement after its tree routes globally without overflow, with 44% less
# demand on M2 and 25% less on M3, for 1.4% more wire, and its setup slack
# on the global routes went from -109 to -52 ps, as more of the long nets
# take the upper layers.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15
