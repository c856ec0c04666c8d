# Top after global routing

# Pad hold on the global routes. Run J read hold at -0.148 ns on 5,309
# endpoints at global route against -0.005 ns after the tree, because the
# routes of the tree's delay buffer nets load them two to three times as much
# as the placement estimate. Drivers of slow nets on failing paths are sized
# up first (flow/rcc/grt_resize.tcl). The stock repair does not run here: on run K
# the design repair on the global routes took a minute for every 1,000 of
# 170,000 instances. The M8 blockage still stands, so the changed nets keep
# their guides on M7 and below.
# The router must watch the database before the padding creates its nets:
# a net it does not hold crashed the legalizer's update on run K.
estimate_parasitics -global_routing
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
source $::env(RCC_ROOT)/flow/rcc/hold_pad.tcl
global_route -start_incremental
source $::env(RCC_ROOT)/flow/rcc/grt_resize.tcl
estimate_parasitics -global_routing
rcc_hold_pad grt_hold_pad

# Legalize the new cells and route the nets that changed
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
if {$::env(RCC_GRT_HOLD_ITERATIONS) > 0} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations $::env(RCC_GRT_HOLD_ITERATIONS) -verbose
}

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
