# Top after global routing

# Remove the M8 blockage and restore the routing layers
odb::dbObstruction_destroy $::rcc_m8_blockage
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Check that no guide lies above the top routing layer
set block [ord::get_db_block]
set top_level [[[[ord::get_db] getTech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set high 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > $top_level} {
      incr high
    }
  }
}
if {$high > 0} {
  utl::error FLW 941 "$high route guides lie above $::env(MAX_ROUTING_LAYER)."
}
puts "Route guides above $::env(MAX_ROUTING_LAYER): none"
