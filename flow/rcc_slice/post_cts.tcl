# Slice repair after the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return the leaf nets below a clock net, through the tree's buffers
proc leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    set is_leaf 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUFx* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } else {
        set is_leaf 1
      }
    }
    if {$is_leaf} {
      lappend leaves $current
    }
  }
  return $leaves
}

# Hang each macro's clock pin on the nearest leaf of the register tree
foreach entry $::rcc_macro_clocks {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set root [$block findNet $net_name]
  set best $root
  set best_distance -1
  foreach leaf [leaf_nets $root] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "Clock pin %s/%s on %s, driver %.1f um away" $inst_name $pin_name [$best getName] \
    [expr {$best_distance / double($dbu)}]]
}

# Let hold repair use the delay cells, which the platform's dont-use list
# bars with every other fractional-drive cell. A macro input needs 50 ps of
# hold, which one delay cell gives where buffers take a string.
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
puts "Delay cells allowed for hold repair: [llength $delay_cells]"

# Repair setup and hold with the tree built
source $::env(RCC_ROOT)/flow/common/post_cts.tcl
