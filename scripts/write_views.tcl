# Slice timing views

foreach settings $::env(RCC_SETTINGS) {
  source $settings
}
set corner $::env(RCC_CORNER)
set views $::env(RCC_VIEWS)
set stage [file rootname [file tail $::env(RCC_ODB)]]
puts "Writing the $corner view of $::env(DESIGN_NAME) from $stage"

# Read one corner only
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(RCC_ODB)

# Read the constraints without driving cells. The timing model counts a
# port's driving cell into every arc from that port, so the top would time
# its own driver twice, and the clock port's into every clock tree path.
rename ::set_driving_cell ::rcc_sdc_set_driving_cell
proc ::set_driving_cell {args} {}
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
read_sdc $::env(RCC_FLOW_SDC)
rename ::set_driving_cell {}
rename ::rcc_sdc_set_driving_cell ::set_driving_cell

# Annotate the extracted wires of the final database, else estimate them
source $::env(PLATFORM_DIR)/setRC.tcl
set spef [file join [file dirname $::env(RCC_ODB)] 6_final.spef]
if {[string index $stage 0] >= 6 && [file exists $spef]} {
  puts "Reading [file tail $spef]"
  read_spef $spef
} else {
  if {$::clock_tree_built} {
    set_wire_rc -clock -layer M5
  }
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# Write the timing model and the outline
file mkdir $views
set view $views/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner $view
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef

# Read back the clock insertion that the top will see
set channel [open $view]
set model [read $channel]
close $channel
set tree_paths [regexp -all -inline {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("[-0-9.]+"\)} $model]
foreach tree_path $tree_paths {
  regexp {(\w+_clock_tree_path).*values\("([-0-9.]+)"\)} $tree_path -> kind value
  puts [format "  %s %.1f ps" $kind $value]
}

# Zero the insertion of a view written before the tree is built. Its arcs
# assume an ideal clock, but the tree paths are traced through clock gates
# that still drive hundreds of flops, and the top would take them off every
# output arc.
if {!$::clock_tree_built} {
  regsub -all {(_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[-0-9.]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[-0-9.]+} \
    $model {\10.0\20.0} model
  set channel [open $view w]
  puts -nonewline $channel $model
  close $channel
  puts "  clock tree paths set to 0, since the clock is ideal at $stage"
}
