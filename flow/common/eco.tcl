# Timing ECO on the routed database

foreach settings $::env(RCC_SETTINGS) {
  source $settings
}
source $::env(FLOW_HOME)/scripts/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(FLOW_HOME)/scripts/read_liberty.tcl
read_db $::env(RCC_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(RCC_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]

# Extract the routed wires, and read them for each corner
proc extract_routes {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/eco.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  file delete $spef
}

# Print the worst slacks as the ECO goes
proc report_slack {label} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set failing [sta::endpoint_violation_count max]
  puts [format "ECO %-22s setup WNS %8.1f ps, %4d failing, TNS %9.1f ps, hold WNS %6.1f ps" \
    $label $setup $failing [total_negative_slack -max] $hold]
}

# Record each instance's footprint and place, to find what a repair touched.
# The kit's threshold flavours share one layout but for the implant layers,
# so a swap between them keeps every wire in place and is not counted.
proc snapshot {} {
  set state [dict create]
  foreach inst [$::block getInsts] {
    regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} footprint
    dict set state [$inst getName] [list $footprint {*}[$inst getLocation]]
  }
  return $state
}

extract_routes
report_slack "as routed"

# Open an incremental global route before any repair. The resizer marks the
# nets that it changes in the global router, and without one open the first
# threshold swap stopped with a segmentation fault in addDirtyNet.
remove_fillers
global_route -start_incremental

# Swap thresholds first, which keeps every wire in place
set before [snapshot]
repair_timing -setup -sequence vt_swap -repair_tns 100 -setup_margin $::env(RCC_ECO_SETUP_MARGIN) -verbose
report_slack "after threshold swaps"

# Size up and repair hold where swaps were not enough. These cells change
# footprint or are new, so they are legalized and their nets routed again.
repair_timing -setup -sequence sizeup,swap,vt_swap -repair_tns 100 \
  -setup_margin $::env(RCC_ECO_SETUP_MARGIN) -max_iterations $::env(RCC_ECO_ITERATIONS) -verbose
repair_timing -hold -hold_margin $::env(RCC_ECO_HOLD_MARGIN) -verbose
detailed_placement
check_placement

# Route again every net on an instance whose master or place changed
set touched {}
dict for {name was} [snapshot] {
  if {![dict exists $before $name] || [dict get $before $name] ne $was} {
    lappend touched $name
  }
}
set nets {}
foreach name $touched {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}
set rerouted 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO touched [llength $touched] instances, rerouting $rerouted nets"
global_route -end_incremental

# Bound the router's passes as the route stage was bounded, since it also
# works on the violations that the route stage left
set route_args {}
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1 {*}$route_args

# Fill and connect supplies again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_routes
report_slack "after the ECO"
write_db $::env(RCC_ECO_ODB)
