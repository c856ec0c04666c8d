# Floorplan and scan target check

foreach settings $::env(RCC_SETTINGS) {
  source $settings
}
read_db $::env(RCC_ODB)

# Legalize a globally placed database in memory, because the keep-outs are
# targets of the legal placement and global placement may overlap a halo
if {[catch {check_placement} message]} {
  puts "Placement is not legal yet, legalizing in memory"
  detailed_placement
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level $::env(RCC_LEVEL)
set failures 0

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc verdict {ok name detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-28s %s" $name $detail]
  } else {
    puts [format "FAIL  %-28s %s" $name $detail]
    incr failures
  }
}

# Targets
set targets [dict create \
  rcc_slice {utilization 53.0 top_layer M6 channel 15.0 row_min 14.0 pin_edge bottom chains 4} \
  rcc {top_layer M7 slice_channel 10.0}]
set target [dict get $targets $level]

# Check routing layers
set top_layer [dict get $target top_layer]
verdict [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] routing_layers \
  "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), target $top_layer"
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne $top_layer && $level eq "rcc_slice"} {
          lappend high_pins "[$bterm getName]:[$layer getName]"
        }
      } elseif {[$layer getRoutingLevel] > $top_level} {
        lappend high_pins "[$bterm getName]:[$layer getName]"
      }
    }
  }
}
verdict [expr {[llength $high_pins] == 0}] pin_layers \
  "pins off their layers (signals up to $top_layer, slice supplies on it): [llength $high_pins] [lrange $high_pins 0 3]"

# Collect macros
set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Check macros are legal
set grid [$tech getManufacturingGrid]
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} { lappend illegal "$name not fixed" }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend illegal "$name outside the die"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { lappend illegal "$name off the manufacturing grid" }
  foreach other $macros {
    if {$other ne $inst && [string compare $name [$other getName]] < 0} {
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        lappend illegal "$name overlaps [$other getName]"
      }
    }
  }
}
verdict [expr {[llength $illegal] == 0}] macro_legal "[llength $macros] macros [join $illegal {, }]"

# Check rows beside macros and the macro halo
set row_min [expr {[dict exists $target row_min] ? [dict get $target row_min] : 14.0}]
set short {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [expr {[$box xMax] - [$box xMin]}]] < $row_min} {
    lappend short [$row getName]
  }
}
verdict [expr {[llength $short] == 0}] short_rows "rows under $row_min um: [llength $short]"
set halo [expr {int(round($::env(MACRO_ROWS_HALO_X) * $dbu))}]
set crowded 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$box xMax] > [$mbox xMin] - $halo && [$box xMin] < [$mbox xMax] + $halo &&
        [$box yMax] > [$mbox yMin] && [$box yMin] < [$mbox yMax]} {
      incr crowded
    }
  }
}
verdict [expr {$crowded == 0}] macro_keepout "cells inside a macro or its $::env(MACRO_ROWS_HALO_X) um halo: $crowded"

if {$level eq "rcc_slice"} {

  # Check starting utilization from the synthesized netlist
  set synth_db [odb::dbDatabase_create]
  odb::read_db $synth_db $::env(RCC_SYNTH_ODB)
  set cell_area 0.0
  foreach inst [[[$synth_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
  set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
  set utilization [expr {100.0 * $cell_area / $core_area}]
  set goal [dict get $target utilization]
  verdict [expr {abs($utilization - $goal) <= 1.5}] start_utilization \
    [format "%.1f%% of %.0f um2 (synthesized cells and macros), target %.0f%%" $utilization $core_area $goal]

  # Sort the bank macros into columns
  set core_left [$core xMin]
  set core_right [$core xMax]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set west {}
  set east {}
  set tag {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
      lappend tag $inst
    } elseif {[$box xMax] < $middle} {
      lappend west [list $inst [$box xMin]]
    } else {
      lappend east [list $inst [$box xMin]]
    }
  }
  set west [lmap item [lsort -integer -index 1 $west] {lindex $item 0}]
  set east [lmap item [lsort -integer -index 1 $east] {lindex $item 0}]
  verdict [expr {[llength $west] == 2 && [llength $east] == 2 && [llength $tag] == 1}] macro_columns \
    "west [llength $west], east [llength $east], tag [llength $tag]"

  # Check orientation, pins facing the logic
  set wrong {}
  foreach inst $west { if {[$inst getOrient] ne "MY"} { lappend wrong "[$inst getName] [$inst getOrient]" } }
  foreach inst [concat $east $tag] { if {[$inst getOrient] ne "R0"} { lappend wrong "[$inst getName] [$inst getOrient]" } }
  verdict [expr {[llength $wrong] == 0}] macro_orientation "west MY, east and tag R0 [join $wrong {, }]"

  # Check the north edge and the outer columns
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set off {}
  foreach inst $macros {
    if {[$core yMax] - [[$inst getBBox] yMax] >= $row_height} { lappend off "[$inst getName] below north edge" }
  }
  if {[llength $west] == 2 && [llength $east] == 2} {
    if {[[[lindex $west 0] getBBox] xMin] - $core_left > $row_height} { lappend off "west column off the core edge" }
    if {$core_right - [[[lindex $east 1] getBBox] xMax] > $row_height} { lappend off "east column off the core edge" }
  }
  verdict [expr {[llength $off] == 0}] macro_edges "flush north and at the core ends [join $off {, }]"

  # Check the collar channels and that they hold rows
  set channel [dict get $target channel]
  set collar_medians {}
  set channels {}
  foreach pair [list $west $east] {
    if {[llength $pair] != 2} { continue }
    set left [[lindex $pair 0] getBBox]
    set right [[lindex $pair 1] getBBox]
    set gap [um [expr {[$right xMin] - [$left xMax]}]]
    set rows 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] >= [$left xMax] && [$box xMax] <= [$right xMin]} { incr rows }
    }
    lappend channels [list $gap $rows]
  }
  set bad [lsearch -all -inline -regexp [lmap item $channels {
    expr {[lindex $item 0] < $channel || [lindex $item 0] > $channel + 0.2 || [lindex $item 1] == 0 ? "bad" : "ok"}
  }] bad]
  verdict [expr {[llength $channels] == 2 && [llength $bad] == 0}] collar_channels \
    "gap um and rows per column: $channels, target $channel um"

  # Check each bank's collar sits at its macro's pins
  set far {}
  foreach inst [concat $west $east $tag] {
    set box [$inst getBBox]
    set pin_edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    set path [file dirname [$inst getName]]
    set distances {}
    foreach cell [$block getInsts] {
      if {[string match $path/* [$cell getName]] && ![[$cell getMaster] isBlock] && [$cell isPlaced]} {
        set cell_box [$cell getBBox]
        lappend distances [um [expr {abs(([$cell_box xMin] + [$cell_box xMax]) / 2 - $pin_edge)}]]
      }
    }
    if {[llength $distances]} {
      set median [lindex [lsort -real $distances] [expr {[llength $distances] / 2}]]
      lappend collar_medians [format "%s %.1f" $path $median]
      if {$median > $channel} { lappend far $path }
    }
  }
  verdict [expr {[llength $far] == 0}] collar_at_pins \
    "median distance of collar cells from their macro's pin edge, um: [join $collar_medians {, }]"

  # Check pin side, between the columns
  set outside {}
  if {[llength $west] == 2 && [llength $east] == 2} {
    set low [[[lindex $west 1] getBBox] xMax]
    set high [[[lindex $east 0] getBBox] xMin]
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} { continue }
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        if {[$box yMin] != [$die yMin] || [$box xMin] < $low || [$box xMax] > $high} {
          lappend outside [$bterm getName]
        }
      }
    }
  }
  verdict [expr {[llength $outside] == 0}] pin_side "signal pins on the south edge between the columns, [llength $outside] elsewhere"

  # Trace the scan chains when stitched
  set buffers {^(BUF|HB|INV)}
  set chain_lengths {}
  set chain_faults {}
  for {set chain 0} {$chain < [dict get $target chains]} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last_flop ""
    set last_cell ""
    set reached ""
    set seen {}
    while {$net ne "NULL" && [lsearch -exact $seen [$net getName]] < 0} {
      lappend seen [$net getName]
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { set reached [$bterm getName] }
      }
      if {$reached ne ""} { break }
      set next "NULL"
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDFH* $master]} {
          incr length
          set last_flop [$inst getName]
          set last_cell SDFH
          set next [[$inst findITerm QN] getNet]
          break
        } elseif {$pin eq "D" && [string match DLL* $master]} {
          set last_cell DLL
          set next [[$inst findITerm Q] getNet]
          break
        } elseif {[$iterm isInputSignal] && [regexp $buffers $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} { set next [$output getNet] }
          }
        }
      }
      set net $next
    }
    if {$length == 0} {
      lappend chain_faults "chain $chain unstitched"
    } elseif {$reached eq ""} {
      lappend chain_faults "chain $chain reaches no scan output"
    } elseif {$last_cell ne "DLL"} {
      lappend chain_faults "chain $chain has no lockup latch at its end"
    } elseif {[string match *sync* $last_flop]} {
      lappend chain_faults "chain $chain ends on synchronizer $last_flop"
    }
    lappend chain_lengths $length
  }
  set longest [tcl::mathfunc::max {*}$chain_lengths]
  set shortest [tcl::mathfunc::min {*}$chain_lengths]
  set spread [expr {$longest ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
  verdict [expr {[llength $chain_faults] == 0 && $spread <= 5.0}] scan_chains \
    [format "lengths %s, spread %.1f%% %s" $chain_lengths $spread [join $chain_faults {, }]]
}

if {$level eq "rcc"} {

  # Check slice orientation and the channels between slices
  set slices {}
  foreach inst $macros {
    if {[string match u_slice* [$inst getName]]} {
      lappend slices $inst
    }
  }
  set wrong {}
  foreach inst $slices {
    set expected [expr {[lsearch {u_slice0 u_slice1} [$inst getName]] >= 0 ? "R0" : "MX"}]
    if {[$inst getOrient] ne $expected} { lappend wrong "[$inst getName] [$inst getOrient]" }
  }
  verdict [expr {[llength $slices] == 4 && [llength $wrong] == 0}] slice_orientation "[llength $slices] slices [join $wrong {, }]"
  set gaps {}
  foreach {west east} {u_slice0 u_slice1 u_slice2 u_slice3} {
    set west_box [[$block findInst $west] getBBox]
    set east_box [[$block findInst $east] getBBox]
    lappend gaps [um [expr {[$east_box xMin] - [$west_box xMax]}]]
  }
  set limit [dict get $target slice_channel]
  verdict [expr {[tcl::mathfunc::max {*}$gaps] <= $limit}] slice_channels "gaps $gaps um, limit $limit um"

  # Check each port's edge
  set sides {
    west  {clk rst_n ack_* tx_* rtx_* rxbus_in_*}
    east  {cm_* rxbus_out_*}
    north {pclk presetn apb_*}
    south {tck tms tdi tdo trst_n test_mode scan_en scan_in* scan_out*}
  }
  set misplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    set name [$bterm getName]
    set expected ""
    foreach {side patterns} $sides {
      foreach pattern $patterns {
        if {$expected eq "" && [string match $pattern $name]} { set expected $side }
      }
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set actual [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" :
                      [$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : "inside"}]
    if {$actual ne $expected} { lappend misplaced "$name $actual" }
  }
  verdict [expr {[llength $misplaced] == 0}] pin_sides "ports off their edge: [llength $misplaced] [lrange $misplaced 0 3]"
}

# Report the verdict
if {$failures} {
  puts "Floorplan check: $failures target(s) missed"
  exit 1
}
puts "Floorplan check: all targets met"
