# Top repair after the clock tree

set block [ord::get_db_block]

# Return the nets of the tree below a net that clock flops, through its
# clock buffers. Nets that only clock gates or slices are left out, since
# the tree clocks those ahead of the flops.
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
      } elseif {[string match {*DF*} [[$inst getMaster] getName]]} {
        set is_leaf 1
      }
    }
    if {$is_leaf} {
      lappend leaves $current
    }
  }
  return $leaves
}

# Hang the slices' and spine macros' clock pins on the tree. Each instance
# gets a tap buffer of its own on the tree net whose arrival, plus the
# buffer, the wire to the pins and a slice's own latency from its view,
# comes closest to the registers' mean arrival. The slices stay off the tree
# while it is built, because balancing their 0.3 ns of internal latency put
# delay chains on every register branch instead of on the shared trunk.
source $::env(RCC_ROOT)/flow/rcc/clock_balance.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# Take the registers' mean arrival from every tenth register
set total 0.0
set count 0
set index 0
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {[incr index] % 10 != 0} {
    continue
  }
  set arrival [rcc_clock_arrival $pin]
  if {$arrival ne ""} {
    set total [expr {$total + $arrival}]
    incr count
  }
}
set register_mean [expr {$total / $count}]

# Read the slice's latency from its slow view, as the mean of its early and late rise
set slice_latency 0.0
if {[llength $::rcc_slice_clocks] > 0} {
  set channel [open $::env(RCC_SLICE_VIEWS)/rcc_slice_slow.lib]
  set view [read $channel]
  close $channel
  if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $view -> early]
      || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $view -> late]} {
    utl::error FLW 960 "No clock tree path in the slice's slow view."
  }
  set slice_latency [expr {($early + $late) / 2.0}]
}
puts [format "Slice and macro clock pins aimed at the registers' mean %.1f ps, less the slice latency %.1f ps" \
  $register_mean $slice_latency]

# Group the pins by instance, each with its aim. Macros clocked from
# another net than the core clock's port go back to the nearest leaf below.
set port_net [[$block findBTerm clk] getNet]
set taps [dict create]
set leaf_pins {}
foreach entry $::rcc_slice_clocks {
  lassign $entry inst_name pin_name net_name
  dict set taps $inst_name [list [list $pin_name] [expr {$register_mean - $slice_latency}]]
}
foreach entry $::rcc_macro_clocks {
  lassign $entry inst_name pin_name net_name
  if {$net_name ne [$port_net getName]} {
    lappend leaf_pins $entry
    continue
  }
  set pins {}
  if {[dict exists $taps $inst_name]} {
    set pins [lindex [dict get $taps $inst_name] 0]
  }
  dict set taps $inst_name [list [concat $pins $pin_name] $register_mean]
}

# Collect the nets of the core clock's tree above its gates, with their
# driver's arrival and place
set candidates {}
set pending [list $port_net]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUFx* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    lappend pending $output
    set arrival [rcc_clock_arrival [sta::find_pin [$inst getName]/Y]]
    if {$arrival ne ""} {
      lassign [$inst getLocation] x y
      lappend candidates [list $output $arrival $x $y]
    }
  }
}

# Estimate the wire and its repeaters at 1 ps a micron (run M's taps came
# 53 to 152 ps after their drivers, 57 to 132 um away) and each of the
# tap's own buffers at 35 ps, and add 0.05 ps a micron to keep the tap
# near. The tap buffer stands beside the chosen net's driver, so that the
# long wire loads only that buffer. In run V's tree a a slice hung straight
# on a tree net with 132 other loads came 290 ps late, and in its other
# trees the miss queue's macro hung 45 um out on a leaf whose 10 flops then
# exceeded 60 ps of clock slew at TT.
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
set tap_buffers [dict create]
dict for {inst_name tap} $taps {
  lassign $tap pin_names aim
  set inst [$block findInst $inst_name]
  set pin_x 0
  set pin_y 0
  foreach pin_name $pin_names {
    set pin_box [[$inst findITerm $pin_name] getBBox]
    incr pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 / [llength $pin_names]}]
    incr pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 / [llength $pin_names]}]
  }
  set best ""
  set best_cost 0
  foreach candidate $candidates {
    lassign $candidate net arrival x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set estimate [expr {$arrival + 35.0 + $distance + ($distance > 40.0 ? 35.0 : 0.0)}]
    set cost [expr {abs($estimate - $aim) + 0.05 * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  lassign $best net arrival x y
  set name "clktap_[$inst getId]"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block "${name}_net"]
  $tap_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $tap_net
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $tap_net
  }
  dict set tap_buffers $inst_name $buffer

  # Repeat a tap over 40 um long beside its pins, which would otherwise see
  # the slew of the whole wire (265 ps at TT on the miss queue's macro)
  if {abs($x - $pin_x) + abs($y - $pin_y) > 40 * $dbu} {
    set repeater [odb::dbInst_create $block $buffer_master "${name}_end"]
    $repeater setLocation $pin_x $pin_y
    $repeater setPlacementStatus PLACED
    set end_net [odb::dbNet_create $block "${name}_end_net"]
    $end_net setSigType CLOCK
    [$repeater findITerm A] connect $tap_net
    [$repeater findITerm Y] connect $end_net
    foreach pin_name $pin_names {
      [$inst findITerm $pin_name] connect $end_net
    }
  }
  puts [format "Clock pins of %s on %s through %s, driver at %.1f ps and %.1f um away" $inst_name \
    [$net getName] $name $arrival [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]]
}

# Buffer the long taps, then delay any instance that still comes early, at
# its tap buffer. On run M's placement the two western taps came 80 ps
# early, as the repeaters made the long wires faster than estimated.
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement
sta::worst_slack_cmd max
dict for {inst_name tap} $taps {
  lassign $tap pin_names aim
  set arrival [rcc_clock_arrival [sta::find_pin $inst_name/[lindex $pin_names 0]]]
  set stages [expr {int(round(($aim - $arrival) / 30.0))}]
  if {$stages > 0} {
    rcc_clock_delay_chain [[dict get $tap_buffers $inst_name] findITerm A] $stages clkbal
  }
  puts [format "Clock pins of %s at %.1f ps against %.1f ps, %d buffers added" $inst_name $arrival $aim \
    [expr {max($stages, 0)}]]
}

# Report where the taps came
estimate_parasitics -placement
sta::worst_slack_cmd max
dict for {inst_name tap} $taps {
  lassign $tap pin_names aim
  puts [format "Clock pins of %s now at %.1f ps" $inst_name \
    [rcc_clock_arrival [sta::find_pin $inst_name/[lindex $pin_names 0]]]]
}

# Hang any other macro clock pin on the nearest leaf of its own tree
foreach entry $leaf_pins {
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
  if {$best_distance < 0} {
    puts "Clock pin $inst_name/$pin_name back on its root net [$best getName], which has no leaves"
  } else {
    puts [format "Clock pin %s/%s on %s, driver %.1f um away" $inst_name $pin_name [$best getName] \
      [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
}

# Drive each flop or latch that lies over 80 um from its clock net's driver
# through a buffer beside it. The tree builder clustered a scan lockup latch
# of the APB clock 122 um from its leaf buffer, and its clock pin had
# 109 ps of slew at TT.
set far 0
foreach inst [$block getInsts] {
  if {![regexp {DF|DLL|DHL} [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getFirstOutput] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  lassign [[[[$iterm getNet] getFirstOutput] getInst] getLocation] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) <= 80 * $dbu} {
    continue
  }
  rcc_clock_delay_chain $iterm 1 clkfar
  incr far
}
puts "Clock pins over 80 um from their driver, each given a buffer beside it: $far"

# Balance the clock gates' subtrees. A second pass only delays the gates
# that the first moved too far up the tree, since one step up can be a
# buffer of 35 to 75 ps. In run V's tree b the flops of an ACK skid
# entry went from 798 ps to 720 ps against a median of 771 ps, and in tree
# c a second pass that moved gates as well took another from 801 ps to
# 728 ps.
if {$::env(RCC_CTS_BALANCE)} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  rcc_balance_clock_gates 25 1
  estimate_parasitics -placement
  rcc_balance_clock_gates 25 0
}

# Reload the constraints with the tree built, so that port budgets count from
# the propagated clock rather than the ideal one. Clear the exceptions from
# the test ports first, because read_sdc adds to the constraints that the
# stage loaded, and a changed exception would otherwise stand twice.
# The shell has no reset_path command, so the timer's own call is used.
# The reload comes before the gates are clocked later, because enables
# driven from a port showed the ideal clock's slack until then, and on run
# R's tree the step moved no skid gate while tx_valid missed by 0.223 ns.
set ::clock_tree_built 1
array set reset_keys [list -from [get_ports {scan_en test_mode}]]
set reset_error 0
sta::reset_path_cmd [sta::parse_from_arg reset_keys reset_error] {} NULL all
read_sdc $::env(RCC_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock the gates of failing enables and flops later. Their flops stay
# within 40 ps after the registers' mean, leaving a third of sign-off's
# 62.5 ps for the registers on port paths to the routed tree.
if {$::env(RCC_CTS_BALANCE) && $::env(RCC_CTS_GATE_SKEW)} {
  rcc_skew_clock_gates 20 40
  estimate_parasitics -placement
}

# Let hold repair use the delay cells, which the platform's dont-use list
# bars. The macros need 50 ps of hold at every input, and a delay cell gives
# that in one cell where buffers take a string.
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
puts "Delay cells allowed for hold repair: [llength $delay_cells]"

# Keep the tree before repair for timing analysis outside the flow
write_db $::env(RESULTS_DIR)/4_1_pre_repair.odb

# Repair setup in a bounded number of moves. With propagated clocks a move
# took about 5 seconds, and 160 moves gained 1 ns of 320 ns of TNS, because
# what fails is the clock gates' enables, which the tree clocks ahead of the
# flops, and the logic depth of the fill and evict cone.
if {$::env(RCC_CTS_REPAIR_ITERATIONS) > 0} {
  repair_timing -setup -sequence $::env(SETUP_MOVE_SEQUENCE) -repair_tns $::env(TNS_END_PERCENT) \
    -max_iterations $::env(RCC_CTS_REPAIR_ITERATIONS) -verbose
}

# Pad every input that fails hold with delay cells in one pass
source $::env(RCC_ROOT)/flow/rcc/hold_pad.tcl
rcc_hold_pad hold_pad

# Repair the rest of hold. On run I the limit on moves did not bind, and the
# stock repair made 1,040 moves for 1,041 endpoints in about four minutes.
estimate_parasitics -placement
if {$::env(RCC_CTS_HOLD_ITERATIONS) > 0} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations $::env(RCC_CTS_HOLD_ITERATIONS) -verbose
}

# Legalize the repair
detailed_placement
estimate_parasitics -placement
