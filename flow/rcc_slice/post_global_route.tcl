# Slice repair after global routing

# Repair slew, capacitance and hold on the global routes. Setup is left to
# the routed slice, because each setup move here reroutes nets and the step
# made four moves a minute. The delay cells are freed again, since the stage
# reads the dont-use list anew.
estimate_parasitics -global_routing
repair_design_helper
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
repair_timing_helper -hold

# Legalize the new cells and route the nets that changed
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
