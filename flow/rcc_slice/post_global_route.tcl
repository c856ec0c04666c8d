# Slice repair after global routing

# Repair slew, capacitance, setup and hold on the global routes. The delay
# cells are freed again, since the stage reads the dont-use list anew.
estimate_parasitics -global_routing
# Repair slew to 250 ps rather than the tree stage's 300 ps. Run
# rcc_slice-flow-7 repaired to 300 ps here, and sign-off's extraction of the
# routed slice read 56 pins over the 320 ps limit at SS (worst 341 ps, on the
# A2 inputs of one select net in u_update and on the scan enables of
# u_mshr's entries), beyond what threshold swaps of their drivers could take.
set_max_transition 250 [current_design]
repair_design_helper

# Size and swap thresholds on paths that miss setup on the global routes,
# with no new buffers, outside an incremental route so that a move reroutes
# nothing until the legalization below. The flow's stock repair here buffers
# and reroutes each move, and made four moves a minute.
repair_timing -setup -setup_margin $::env(RCC_GRT_SETUP_MARGIN) -sequence sizeup,swap,vt_swap -skip_last_gasp -repair_tns 100 -verbose

unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
repair_timing_helper -hold

# Legalize the new cells and route the nets that changed
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
