# Top global routing setup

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
