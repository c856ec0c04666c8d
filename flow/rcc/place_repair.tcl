# Top setup repair after placement

foreach settings $::env(RCC_SETTINGS) {
  source $settings
}
source $::env(FLOW_HOME)/scripts/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(FLOW_HOME)/scripts/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_5_place_dp.odb
read_sdc $::env(RCC_FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Repair setup by sizing and threshold swaps only. With buffering and cloning
# in the sequence, the stock step made no move in 25 minutes on this netlist,
# each trial waiting on a full timing update. Stop after a bounded number of
# moves, since past about one move an endpoint the slack gained was small.
estimate_parasitics -placement
repair_timing -setup -sequence $::env(SETUP_MOVE_SEQUENCE) -repair_tns $::env(TNS_END_PERCENT) \
  -max_iterations $::env(RCC_PLACE_REPAIR_ITERATIONS) -verbose

# Legalize the resized cells
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement
write_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
