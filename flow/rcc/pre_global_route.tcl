# Top global routing setup

# Derate M2 for pin access and the layers above it less than the platform's
# 0.25 on every layer. With 0.25 everywhere, a global route of the placement
# overflowed by 5,439 on M2, M4 and M6 beside the refill engine after two
# rounds, and by 411 with these.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10

# Let global routing use M7 over the slices. With M7 as its top layer and M6
# blocked below by a slice, the router takes M7 over the slice as blocked
# too, and put the crossings to the north and south pins on the slice's M3
# and M5. Routing to M8 under a blockage of the whole die keeps every guide
# on M7 or below while M7 over the slices stays free. The blockage is
# removed again before the database is written.
set block [ord::get_db_block]
set die [$block getDieArea]
set ::rcc_m8_blockage [odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer M8] \
  [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8 -clock $::env(MIN_CLK_ROUTING_LAYER)-M8
