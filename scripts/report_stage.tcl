# Stage figures

foreach settings $::env(RCC_SETTINGS) {
  source $settings
}
source $::env(FLOW_HOME)/scripts/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(FLOW_HOME)/scripts/read_liberty.tcl
read_db $::env(RCC_ODB)
set ::clock_tree_built [expr {[info exists ::env(RCC_CLOCK_TREE_BUILT)] ? $::env(RCC_CLOCK_TREE_BUILT) : 0}]
read_sdc $::env(RCC_FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lines {}

# Count cells by kind
set cells 0
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set flops 0
set scan_flops 0
set slvt 0
set hold_like 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $name]} { incr slvt }
  if {[regexp {^(DFF|SDF)} $name]} { incr flops }
  if {[string match SDF* $name]} { incr scan_flops }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
lappend lines [format "stage            %s" [file rootname [file tail $::env(RCC_ODB)]]]
lappend lines [format "cells            %d (taps and macros not counted)" $cells]
lappend lines [format "flops            %d, of which scan %d" $flops $scan_flops]
lappend lines [format "cell_area_um2    %.1f" $cell_area]
lappend lines [format "macro_area_um2   %.1f" $macro_area]
lappend lines [format "core_um          %.3f x %.3f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
lappend lines [format "utilization_pct  %.1f (cells, taps and macros over the core)" \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
lappend lines [format "slvt_pct         %.1f of cells" [expr {100.0 * $slvt / $cells}]]

# Report slack at the slow corner
lappend lines [format "setup_wns_ns     %.3f (slow)" [expr {[worst_slack -max -corner slow] / 1000.0}]]
lappend lines [format "setup_tns_ns     %.3f (slow)" [expr {[total_negative_slack -max -corner slow] / 1000.0}]]
lappend lines [format "hold_wns_ns      %.3f (fast, clocks as built)" [expr {[worst_slack -min -corner fast] / 1000.0}]]

set report [join $lines "\n"]
puts $report
set channel [open $::env(RCC_REPORT) w]
puts $channel $report
close $channel

# Show the worst path
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {fanout cap slew} -digits 1
