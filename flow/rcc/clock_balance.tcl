# Clock gate balancing after the tree

# The tree builder places each clock gate's pin by an estimate of the tree
# below it, and on the top that estimate runs long for gates with hundreds
# of flops and short for gates with a few. On run M's placement, with the
# slices off the tree, the gated flops arrived 666 to 876 ps against 737 to
# 768 for the ungated ones. Each gate
# is moved toward the registers' median here: an early gate gets clock
# buffers in front of its clock pin, and a late one takes its clock from a
# net higher up the tree. Hold padding follows in the caller.

# Return the late rising clock arrival at a pin in ps, or nothing
proc rcc_clock_arrival {pin} {
  if {$pin eq "NULL" || $pin eq ""} {
    return ""
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

# Return the flops' clock pins below a net, through clock buffers
proc rcc_balance_flops {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUFx* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[string match {*DF*} $master]} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

# Put a chain of clock buffers in front of a clock pin, at the pin itself,
# since a slice's origin lies far from its clock pin
proc rcc_clock_delay_chain {iterm stages prefix} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set net [$iterm getNet]
  $iterm disconnect
  for {set stage 0} {$stage < $stages} {incr stage} {
    set name "${prefix}_[$inst getId]_$stage"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set net $output
  }
  $iterm connect $net
}

proc rcc_balance_clock_gates {tolerance move_up} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set stage_delay 30.0
  set wire_delay 1.0
  sta::worst_slack_cmd max

  # Find the registers' median arrival
  set arrivals {}
  foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set arrival [rcc_clock_arrival $pin]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  puts [format "Clock gates balanced toward %.1f ps, the median of %d registers" $target [llength $arrivals]]

  # Measure every gate first, so that one move doesn't shift the next one's figures
  set moves {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gclk [[$inst findITerm GCLK] getNet]
    set clock_iterm [$inst findITerm CLK]
    if {$gclk eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
      continue
    }
    set total 0.0
    set count 0
    foreach pin [rcc_balance_flops $gclk] {
      set arrival [rcc_clock_arrival [sta::find_pin $pin]]
      if {$arrival ne ""} {
        set total [expr {$total + $arrival}]
        incr count
      }
    }
    set gate_arrival [rcc_clock_arrival [sta::find_pin [$inst getName]/CLK]]
    if {$count == 0 || $gate_arrival eq ""} {
      continue
    }
    set shift [expr {$target - $total / $count}]
    if {abs($shift) > $tolerance} {
      lappend moves [list $inst $shift $gate_arrival]
    }
  }

  # Delay the early gates and move the late ones up the tree
  set delayed 0
  set buffers 0
  set moved 0
  set left 0
  foreach move $moves {
    lassign $move inst shift gate_arrival
    set clock_iterm [$inst findITerm CLK]
    lassign [$inst getLocation] gate_x gate_y
    if {$shift > 0} {
      set stages [expr {int(round($shift / $stage_delay))}]
      if {$stages == 0} {
        continue
      }
      rcc_clock_delay_chain $clock_iterm $stages clkbal
      incr buffers $stages
      incr delayed
      continue
    }
    if {!$move_up} {
      incr left
      continue
    }

    # Walk up the tree and take the net whose arrival, plus the wire from its
    # driver, comes closest to the gate's aim
    set aim [expr {$gate_arrival + $shift}]
    set net [$clock_iterm getNet]
    set best ""
    set best_error [expr {abs($shift)}]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set driver_inst [$driver getInst]
      if {![string match BUFx* [[$driver_inst getMaster] getName]]} {
        break
      }
      set net [[$driver_inst findITerm A] getNet]
      if {$net eq "NULL"} {
        break
      }
      set upper [$net getFirstOutput]
      if {$upper eq "NULL"} {
        break
      }
      set upper_arrival [rcc_clock_arrival [sta::find_pin [[$upper getInst] getName]/[[$upper getMTerm] getName]]]
      if {$upper_arrival eq ""} {
        break
      }
      lassign [[$upper getInst] getLocation] x y
      set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
      set estimate [expr {$upper_arrival + $wire_delay * $distance}]
      if {abs($estimate - $aim) < $best_error} {
        set best $net
        set best_error [expr {abs($estimate - $aim)}]
      }
    }
    if {$best eq ""} {
      incr left
      continue
    }
    $clock_iterm disconnect
    $clock_iterm connect $best
    incr moved
  }
  puts "Clock gates delayed: $delayed with $buffers buffers; moved up the tree: $moved; left late: $left"
}

# Clock the gates whose enable or flops miss setup later, by as much as the
# paths that start at their flops can give up. The tree clocks a gate 95 to
# 185 ps ahead of its flops, so an enable from deep logic or from a port
# loses that gap. Every gate's flops stay within the bound of the registers'
# mean, since sign-off holds the registers on port paths to 62.5 ps of it
# and the other registers gain nothing from a wider spread.
proc rcc_skew_clock_gates {margin bound} {
  set block [ord::get_db_block]
  set stage_delay 30.0
  sta::worst_slack_cmd max

  # Find the registers' mean arrival
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set arrival [rcc_clock_arrival $pin]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  set register_mean [expr {$total / $count}]
  puts [format "Clock gates held within %.1f ps after the registers' mean of %.1f ps" $bound $register_mean]

  # Measure first, then move
  set moves {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk eq "NULL"} {
      continue
    }

    # Take the worst of the enable and the flops' data inputs
    set capture_slack [get_property [sta::find_pin [$inst getName]/ENA] slack_max]
    if {![string is double -strict $capture_slack]} {
      set capture_slack 1e9
    }
    set flops {}
    set latest 0.0
    foreach pin [rcc_balance_flops $gclk] {
      set sta_pin [sta::find_pin $pin]
      lappend flops $sta_pin
      set latest [expr {max($latest, [rcc_clock_arrival $sta_pin])}]
      set data_slack [get_property [sta::find_pin "[file dirname $pin]/D"] slack_max]
      if {[string is double -strict $data_slack]} {
        set capture_slack [expr {min($capture_slack, $data_slack)}]
      }
    }
    if {[llength $flops] == 0 || $capture_slack >= 0} {
      continue
    }
    set out_slack 1e9
    foreach path_end [find_timing_paths -path_delay max -from $flops -group_path_count 1] {
      set out_slack [expr {min($out_slack, [$path_end slack] * 1e12)}]
    }
    set delay [expr {min(-$capture_slack + $margin, $out_slack - $margin, $register_mean + $bound - $latest)}]
    set stages [expr {int(floor($delay / $stage_delay))}]
    if {$stages > 0} {
      lappend moves [list $inst $stages $capture_slack $out_slack]
    }
  }

  # Put the buffers in front of each gate's clock pin
  set buffers 0
  foreach move $moves {
    lassign $move inst stages capture_slack out_slack
    rcc_clock_delay_chain [$inst findITerm CLK] $stages clkskew
    incr buffers $stages
    puts [format "Clock gate %s later by %d stages: enable or flops %.1f ps, paths from its flops %.1f ps" \
      [$inst getName] $stages $capture_slack $out_slack]
  }
  puts "Clock gates clocked later: [llength $moves] with $buffers buffers"
}
