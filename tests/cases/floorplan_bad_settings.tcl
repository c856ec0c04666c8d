# Wrong slice settings

# Route the slice one layer too high and shrink the core, so that the layer
# and starting utilization targets must both fail.
set env(MAX_ROUTING_LAYER) M7
set env(CORE_AREA) "1.08 1.08 160.92 91.26"
