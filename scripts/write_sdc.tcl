# Flat constraints for hand-off

foreach settings $::env(RCC_SETTINGS) {
  source $settings
}
set views $::env(RCC_VIEWS)

# Read the slow corner and the routed database
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RCC_ODB)
set ::clock_tree_built 1

# Write one mode's constraints as plain SDC, without the helper procedures
set mode $::env(RCC_MODE)
set source_sdc $::env(RCC_ROOT)/flow/sdc/$::env(DESIGN_NAME)_$mode.sdc
puts "Writing the $mode constraints from [file tail $source_sdc]"
read_sdc $source_sdc
write_sdc -no_timestamp $views/$::env(DESIGN_NAME)_$mode.sdc
