# Global placement gate

foreach settings $::env(RCC_SETTINGS) {
  source $settings
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RCC_ODB)
set block [ord::get_db_block]
set failures 0

proc verdict {ok name detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-24s %s" $name $detail]
  } else {
    puts [format "FAIL  %-24s %s" $name $detail]
    incr failures
  }
}

# Wrap the object queries to catch a constraint that matches nothing
set ::empty_queries {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query ::rcc_plain_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set objects [uplevel 1 [list ::rcc_plain_QUERY {*}$args]]
    if {[llength $objects] == 0} {
      lappend ::empty_queries "QUERY $args"
    }
    return $objects
  }]
}

# Read the constraints as the flow gives them, with ideal clocks
set ::clock_tree_built 0
puts "Reading $::env(RCC_FLOW_SDC)"
read_sdc $::env(RCC_FLOW_SDC)
foreach query $queries {
  rename ::$query {}
  rename ::rcc_plain_$query ::$query
}
verdict [expr {[llength $::empty_queries] == 0}] sdc_matches \
  "queries that match nothing: [llength $::empty_queries] [join $::empty_queries {; }]"

# Check every endpoint and register is clocked and constrained
set errors [sta::check_timing_cmd 0 0 0 1 1 1 0]
set detail {}
foreach error $errors {
  lappend detail "[lindex $error 0] [lrange $error 1 3]"
}
verdict [expr {[llength $errors] == 0}] constrained "[join $detail {; }]"

# Check macros are fixed, inside the die, on the grid and apart
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {![$inst isFixed]} { lappend illegal "[$inst getName] not fixed" }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend illegal "[$inst getName] outside the die"
  }
  if {$x % $grid || $y % $grid} { lappend illegal "[$inst getName] off grid" }
  foreach other $macros {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
verdict [expr {[llength $macros] > 0 && [llength $illegal] == 0}] macros "[llength $macros] macros [join $illegal {, }]"

# Check every supply pin is on its net
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {[llength $open] == 0}] supply_pins "unconnected supply pins: [llength $open] [lrange $open 0 4]"

# Legalize a copy in memory so that the rails reach every cell, then trace the grid
detailed_placement
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net} message]}]
  verdict $ok "grid_$net" [expr {$ok ? "every shape and instance connected" : $message}]
}

if {$failures} {
  puts "Global placement gate: $failures check(s) failed"
  exit 1
}
puts "Global placement gate: passed"
