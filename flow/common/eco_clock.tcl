# Clock slew pass of the routed ECO, at one corner
#
# The specification bounds the slew at every register clock pin by 60 ps at
# TT, where sign-off judges it. The tree is built on estimates at the slow
# and fast corners, and the extracted leaf wires can slow the pins at the
# ends of a leaf net past the bound. This pass reads the routed database at
# the corner named by RCC_CORNER alone, with the extracted wires, and moves
# the driver of each clock net that has a register or macro clock pin over
# RCC_ECO_CLOCK_SLEW_PS one threshold faster: a tree buffer or a clock gate,
# whose flavours share one layout but for the implant layers, so every wire
# and pin stays in place. It writes the swaps to RCC_ECO_CLOCK_SWAPS, which
# the ECO's main pass applies before its own.

foreach settings $::env(RCC_SETTINGS) {
  source $settings
}
set corner $::env(RCC_CORNER)
set bound $::env(RCC_ECO_CLOCK_SLEW_PS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(RCC_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(RCC_ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/eco_clock.spef
write_spef $spef
read_spef $spef
file delete $spef

proc faster {master} {
  if {![regexp {^(BUF|ICG)} $master]} {
    return ""
  }
  if {[regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} name]} {
    return $name
  }
  if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} name]} {
    return $name
  }
  return ""
}

# Register and macro clock pins, and their worst slew
proc clock_pins {} {
  set pins {}
  foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -clock_pins] {
      dict set pins [get_full_name $pin] 1
    }
  }
  return [dict keys $pins]
}

proc slow_pins {pins bound} {
  set slow {}
  foreach name $pins {
    set slew [get_property [get_pins $name] slew_max]
    if {$slew > $bound} {
      lappend slow [list $name $slew]
    }
  }
  return $slow
}

set pins [clock_pins]
puts [format "ECO clock: %d register and macro clock pins at %s" [llength $pins] $corner]
set swaps {}
for {set pass 1} {$pass <= 2} {incr pass} {
  set slow [slow_pins $pins $bound]
  puts [format "ECO clock pass %d: %d pins over %.1f ps" $pass [llength $slow] $bound]
  if {[llength $slow] == 0} {
    break
  }
  set drivers [dict create]
  foreach item $slow {
    lassign $item name slew
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] $slew
    }
  }
  set moved 0
  dict for {cell slew} $drivers {
    set master [get_property [get_cells $cell] ref_name]
    set target [faster $master]
    if {$target eq ""} {
      puts [format "ECO clock: %s (%s) drives a pin at %.1f ps and has no faster flavour" $cell $master $slew]
      continue
    }
    replace_cell [get_cells $cell] [lindex [get_lib_cells */$target] 0]
    dict set swaps $cell $target
    incr moved
    puts [format "ECO clock: %s from %s to %s, worst pin %.1f ps" $cell $master $target $slew]
  }
  if {$moved == 0} {
    break
  }
}
set left [slow_pins $pins $bound]
puts [format "ECO clock: %d swaps, %d pins over %.1f ps left" [dict size $swaps] [llength $left] $bound]
foreach item $left {
  puts [format "ECO clock: left %s at %.1f ps" {*}$item]
}

set out [open $::env(RCC_ECO_CLOCK_SWAPS) w]
dict for {cell master} $swaps {
  puts $out [list $cell $master]
}
close $out
