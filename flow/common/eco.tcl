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
read_sdc $::env(RCC_ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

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
  set hold_failing [sta::endpoint_violation_count min]
  puts [format "ECO %-22s setup WNS %8.1f ps, %4d failing, TNS %9.1f ps, hold WNS %6.1f ps, %4d failing" \
    $label $setup $failing [total_negative_slack -max] $hold $hold_failing]
}

# Name each instance's footprint. The kit's threshold flavours share one
# layout but for the implant layers, so a swap between them keeps every wire
# and pin in place.
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} name
  return $name
}

proc masters {} {
  set state [dict create]
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [[$inst getMaster] getName]
  }
  return $state
}

set before [masters]

# Apply the swaps of the clock slew pass (eco_clock.tcl) first, so that the
# passes below time the tree as it will be
if {[info exists ::env(RCC_ECO_PRESWAPS)]} {
  set in [open $::env(RCC_ECO_PRESWAPS)]
  set count 0
  while {[gets $in line] >= 0} {
    lassign $line name master
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
    incr count
  }
  close $in
  puts "ECO applied $count clock slew swaps"
}

extract_routes
report_slack "at start"

# Swap thresholds by hand rather than by the resizer. With the resizer, whose
# swaps need an incremental global route open, every net on a swapped cell
# lost its detailed wires. Registers, latches, clock gates and hold buffers
# keep their cells.
proc faster {master} {
  if {[regexp {^(SDF|DFF|DLL|DHL|ICG|HB|TIE|TAP|FILL|DECAP)} $master]} {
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

proc slower {master} {
  if {[regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} name]} {
    return $name
  }
  if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} name]} {
    return $name
  }
  return ""
}

# Collect the cells that drive the paths that miss a margin, each once
proc failing_cells {min_max margin} {
  set cells [dict create]
  foreach path [find_timing_paths -path_delay $min_max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }

      # Skip the output ports that end a path, the only pins without an instance
      set pin_name [get_full_name $pin]
      if {[string first / $pin_name] >= 0} {
        dict set cells [get_full_name [get_cells -of_objects $pin]] $pin_name
      }
    }
  }
  return $cells
}

# Swap every cell on the failing paths at once, then undo the swaps whose
# output pin breaks the other check's margin. Swapping cell by cell with a
# timing update after each took more than 13 minutes for one pass.
proc swap_pass {cells direction keep_check keep_margin} {
  set swapped {}
  dict for {name pin_name} $cells {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set target [$direction $master]
    if {$target eq ""} {
      continue
    }
    replace_cell $cell [lindex [get_lib_cells */$target] 0]
    lappend swapped [list $name $pin_name $master]
  }
  set kept {}
  foreach item $swapped {
    lassign $item name pin_name master
    if {[get_property [get_pins $pin_name] $keep_check] < $keep_margin} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
    } else {
      lappend kept $item
    }
  }
  puts [format "ECO swapped %d cells, kept %d" [llength $swapped] [llength $kept]]
  return $kept
}

# Undo a whole pass that left the worst slack of a check lower than before.
# On the tree database, returning 101 cells on hold paths to a slower
# threshold took the worst hold from -5 to -19 ps elsewhere. The timer's
# slacks after an undo are not to be trusted (one read -628 ps where a new
# extraction gave -17 ps), so the wires are extracted again after every pass
# and every undo.
proc undo_pass {swapped} {
  foreach item $swapped {
    lassign $item name pin_name master
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
  }
  extract_routes
}

set hold_margin $::env(RCC_ECO_HOLD_MARGIN)
set setup_margin $::env(RCC_ECO_SETUP_MARGIN)

# Move cells on paths that miss setup to a faster threshold. A swap stays
# only where hold at the cell's output keeps its margin.
set setup_swaps 0
for {set pass 1} {$pass <= 6} {incr pass} {
  set cells [failing_cells max $setup_margin]
  if {[dict size $cells] == 0} {
    break
  }
  puts "ECO setup pass $pass: [dict size $cells] cells on failing paths"
  set setup_before [worst_slack -max]
  set hold_before [worst_slack -min]
  set kept [swap_pass $cells faster slack_min $hold_margin]
  extract_routes
  if {[worst_slack -max] < $setup_before - 0.5 || [worst_slack -min] < min($hold_before, $hold_margin) - 0.5} {
    undo_pass $kept
    report_slack "undid setup pass $pass"
    break
  }
  incr setup_swaps [llength $kept]
  report_slack "after setup pass $pass"
  if {[llength $kept] == 0} {
    break
  }
}
puts "ECO moved $setup_swaps cells to a faster threshold for setup"

# Move the drivers of pins over the slew bound one threshold faster. Wires
# on the routed slice slowed some load pins past the 320 ps limit that the
# global route's repair had met at 300 ps.
proc slow_drivers {limit} {
  set drivers [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input" || [get_property $pin slew_max] <= $limit} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"] {
      set driver_name [get_full_name $driver]
      dict set drivers [get_full_name [get_cells -of_objects $driver]] $driver_name
    }
  }
  return $drivers
}

if {[info exists ::env(RCC_ECO_SLEW_PS)]} {
  set slew_limit $::env(RCC_ECO_SLEW_PS)
  for {set pass 1} {$pass <= 3} {incr pass} {
    set cells [slow_drivers $slew_limit]
    if {[dict size $cells] == 0} {
      break
    }
    puts "ECO slew pass $pass: [dict size $cells] drivers of pins over $slew_limit ps"
    set kept [swap_pass $cells faster slack_min $hold_margin]
    extract_routes
    report_slack "after slew pass $pass"
    if {[llength $kept] == 0} {
      break
    }
  }
  puts "ECO pins over $slew_limit ps left: [dict size [slow_drivers $slew_limit]] drivers"
}

# Return cells on paths that miss hold to a slower threshold. A swap stays
# only where setup at the cell's output keeps its margin.
set hold_swaps 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set cells [failing_cells min $hold_margin]
  if {[dict size $cells] == 0} {
    break
  }
  puts "ECO hold pass $pass: [dict size $cells] cells on failing paths"
  set setup_before [worst_slack -max]
  set hold_before [worst_slack -min]
  set kept [swap_pass $cells slower slack_max $setup_margin]
  extract_routes
  if {[worst_slack -min] < $hold_before - 0.5 || [worst_slack -max] < min($setup_before, $setup_margin) - 0.5} {
    undo_pass $kept
    report_slack "undid hold pass $pass"
    break
  }
  incr hold_swaps [llength $kept]
  report_slack "after hold pass $pass"
  if {[llength $kept] == 0} {
    break
  }
}
puts "ECO returned $hold_swaps cells to a slower threshold for hold"

# Check that no footprint changed since the route, and list the swaps
set changed 0
set swaps {}
dict for {name master} [masters] {
  set old [dict get $before $name]
  if {[footprint $master] ne [footprint $old]} {
    incr changed
  }
  if {$master ne $old} {
    lappend swaps [list $name $master]
  }
}
if {$changed > 0} {
  error "ECO changed the footprint of $changed instances"
}

# Write the swaps for a session of their own on the routed database.
# Extraction drops the router's patch wires, so a database written here
# broke the minimum-area and end-of-line rules in thousands of places.
set out [open $::env(RCC_ECO_SWAPS) w]
foreach swap $swaps {
  puts $out $swap
}
close $out
puts "ECO wrote [llength $swaps] swaps to $::env(RCC_ECO_SWAPS)"
