# Clock tree figures

foreach settings $::env(RCC_SETTINGS) {
  source $settings
}
set corner $::env(RCC_CORNER)
set stage [file rootname [file tail $::env(RCC_ODB)]]
puts "Measuring the clock tree of $::env(DESIGN_NAME) at $stage, $corner corner"

# Read one corner only
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(RCC_ODB)
set ::clock_tree_built 1
read_sdc [file join [file dirname $::env(RCC_FLOW_SDC)] $::env(DESIGN_NAME)_func.sdc]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Annotate the extracted wires once routed, else estimate from the placement
set spef [file join [file dirname $::env(RCC_ODB)] 6_final.spef]
if {[string index $stage 0] >= 6 && [file exists $spef]} {
  read_spef $spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Collect the rising clock arrival at each register and macro clock pin
proc arrival {pin min_max} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

set block [ord::get_db_block]
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set master_name [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    set lib_pins [get_lib_pins -quiet */$master_name/$pin_name]
    if {[llength $lib_pins] > 0 && [get_property [lindex $lib_pins 0] is_clock]} {
      lappend macro_pins [sta::find_pin "[$inst getName]/$pin_name"]
    }
  }
}
# Take the rising-edge flops of each clock apart, since the TAP's falling-edge
# flops and the slower clocks would otherwise set the spread
sta::worst_slack_cmd max
set kinds {}
set kind_pins {}
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]
  if {[llength $pins] == 0} {
    continue
  }
  lappend kinds [expr {$name eq "clk" ? "registers" : "registers_$name"}]
  lappend kind_pins $pins
}
lappend kinds macros
lappend kind_pins $macro_pins
foreach kind $kinds pins $kind_pins {
  set late {}
  set early {}
  foreach pin $pins {
    set max [arrival $pin max]
    set min [arrival $pin min]
    if {$max ne ""} {
      lappend late $max
      lappend early $min
    }
  }
  if {[llength $late] == 0} {
    utl::error FLW 950 "No clock arrival at the $kind's clock pins."
  }
  set figures($kind) [list [llength $late] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
    [expr {([tcl::mathop::+ {*}$late] + [tcl::mathop::+ {*}$early]) / (2.0 * [llength $late])}]]
}

# Count the tree's buffers
set buffers 0
set buffer_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clkbuf* $name] || [string match clkload* $name] || [string match delaybuf* $name]
      || [string match clkbal_* $name] || [string match clkskew_* $name]} {
    set master [$inst getMaster]
    incr buffers
    set buffer_area [expr {$buffer_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}

# Report insertion delay and spread
set lines {}
lappend lines [format "stage                 %s, %s corner, wires %s" $stage $corner $parasitics]
lappend lines [format "tree_buffers          %d, %.1f um2" $buffers $buffer_area]
foreach kind $kinds {
  lassign $figures($kind) count first last mean
  lappend lines [format "%-21s %d pins, late insertion %.1f to %.1f ps (spread %.1f), mean of early and late %.1f ps" \
    $kind $count $first $last [expr {$last - $first}] $mean]
}
lappend lines [format "macros_vs_registers   %.1f ps (mean macro arrival minus mean register arrival)" \
  [expr {[lindex $figures(macros) 3] - [lindex $figures(registers) 3]}]]
set report [join $lines "\n"]
puts $report
set channel [open $::env(RCC_REPORT) w]
puts $channel $report
close $channel

# Show the timer's own skew figures
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1
