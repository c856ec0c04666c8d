# Cell mix and placed cell count

set rules $::env(RCC_RULES)
set slvt_limit_pct 32.0
set hold_limit_pct 10.0
set count_tolerance_pct $::env(RCC_COUNT_TOLERANCE_PCT)
set failures 0

proc verdict {ok name detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-26s %s" $name $detail]
  } else {
    puts [format "FAIL  %-26s %s" $name $detail]
    incr failures
  }
}

# Read the planned count of a level from its locked limits
proc planned_cells {level} {
  set limits [file join $::env(RCC_ROOT) signoff $level.limits.toml]
  set handle [open $limits]
  set text [read $handle]
  close $handle
  if {![regexp -line {^cells\s*=\s*(\d+)} $text -> cells]} {
    error "no planned cell count in $limits"
  }
  return $cells
}

# Repair names its hold buffers hold1, hold2 and so on. Delay cells (HB*) are
# counted as hold cells wherever they sit, because only hold repair uses them.
proc hold_cell {inst master_name} {
  return [expr {[regexp {^hold[0-9]+$} [$inst getName]] || [regexp {^HB[0-9]} $master_name]}]
}

# Count the cells of one database
proc census {level odb_file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $odb_file
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  puts "Counting $level in $odb_file"

  # Apply a bad-case edit in memory
  if {[info exists ::env(RCC_EDIT)] && $::env(RCC_EDIT) ne "" && $::env(RCC_EDIT_LEVEL) eq $level} {
    puts "Applying $::env(RCC_EDIT) to $level"
    source $::env(RCC_EDIT)
  }

  set figures [dict create cells 0 area 0.0 slvt 0 hold 0 hold_area 0.0 blocks 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr figures blocks
      continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0 || [string match CORE_WELLTAP* [$master getType]] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    dict incr figures cells
    dict set figures area [expr {[dict get $figures area] + $area}]
    if {[string match *_SL $name]} {
      dict incr figures slvt
    }
    if {[hold_cell $inst $name]} {
      dict incr figures hold
      dict set figures hold_area [expr {[dict get $figures hold_area] + $area}]
    }
  }
  odb::dbDatabase_destroy $db
  return $figures
}

# Read each level
set found {}
foreach {level odb_file} $::env(RCC_DATABASES) {
  if {![file readable $odb_file]} {
    verdict 0 "database/$level" "missing: $odb_file"
    continue
  }
  dict set found $level [census $level $odb_file]
}

# Judge the cell mix of each level
if {"mix" in $rules} {
  foreach {level figures} $found {
    dict with figures {
      set slvt_pct [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
      set hold_pct [expr {$area > 0 ? 100.0 * $hold_area / $area : 100.0}]
      verdict [expr {$cells > 0 && $slvt_pct <= $slvt_limit_pct}] "slvt_share/$level" \
        [format "%d of %d cells SLVT, %.1f%% (at most %.0f%%)" $slvt $cells $slvt_pct $slvt_limit_pct]
      verdict [expr {$area > 0 && $hold_pct < $hold_limit_pct}] "hold_share/$level" \
        [format "%d hold cells, %.1f of %.1f um2, %.2f%% (under %.0f%%)" $hold $hold_area $area $hold_pct $hold_limit_pct]
    }
  }
}

# Judge the placed count of each level and of the whole design
if {"count" in $rules} {
  set total 0
  set planned_total 0
  foreach {level slices} {rcc_slice 4 rcc 1} {
    set planned [planned_cells $level]
    incr planned_total [expr {$slices * $planned}]
    if {![dict exists $found $level]} {
      continue
    }
    set cells [dict get $found $level cells]
    incr total [expr {$slices * $cells}]
    set off_pct [expr {100.0 * ($cells - $planned) / $planned}]
    verdict [expr {abs($off_pct) <= $count_tolerance_pct}] "placed_cells/$level" \
      [format "%d cells as placed, planned %d, %+.1f%% (within %.0f%%)" $cells $planned $off_pct $count_tolerance_pct]
  }
  # the whole design is held to the specification's total of about 112,000 placed cells
  set planned_total 112000
  if {[dict size $found] == 2} {
    set off_pct [expr {100.0 * ($total - $planned_total) / $planned_total}]
    verdict [expr {abs($off_pct) <= $count_tolerance_pct}] placed_cells/total \
      [format "%d cells (top own and 4 x slice), planned %d, %+.1f%% (within %.0f%%)" $total $planned_total $off_pct \
         $count_tolerance_pct]
  } else {
    verdict 0 placed_cells/total "needs both levels"
  }
}

# Report the verdict
if {$failures} {
  puts "Cell check ($rules): $failures item(s) failed"
  exit 1
}
puts "Cell check ($rules): all items met"
