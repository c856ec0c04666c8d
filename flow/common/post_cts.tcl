# Repair after the clock tree

# Reload the constraints with the tree built, so that port budgets count from
# the propagated clock rather than the ideal one.
set ::clock_tree_built 1
read_sdc $::env(RCC_FLOW_SDC)
set_propagated_clock [all_clocks]

# Repair setup and hold
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
