# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(RCC_SCAN_CHAINS)
set chain_first [expr {[info exists ::env(RCC_SCAN_FIRST)] ? $::env(RCC_SCAN_FIRST) : 0}]
set out_first [expr {[info exists ::env(RCC_SCAN_OUT_FIRST)] ? $::env(RCC_SCAN_OUT_FIRST) : $chain_first}]
set band_height [expr {10.0 * $dbu}]
source $::env(RCC_ROOT)/flow/common/scan_clock.tcl

# Collect the scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set total [llength $flops]
if {$total < $chain_count} {
  utl::error FLW 921 "Only $total scan flops for $chain_count chains."
}
puts "Scan stitch: $total flops into $chain_count chains"

# Cut the die into strips of equal flop count, west to east
set flops [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  lappend chains [lrange $flops $first $last]
}

# Order a strip as a serpentine over horizontal bands
proc serpentine {members band_height} {
  set bands {}
  foreach member $members {
    dict lappend bands [expr {int([lindex $member 2] / $band_height)}] $member
  }
  set order {}
  set eastward 1
  foreach band [lsort -integer [dict keys $bands]] {
    set row [lsort -integer -index 1 [dict get $bands $band]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Return the net on a pin, making one if it has none
proc pin_net {inst pin_name net_name} {
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $net_name]
    $iterm connect $net
  }
  return $net
}

# Detach a port from its tie net and remove the tie cell left without loads
proc free_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  remove_dead_drivers $net
}

# Remove the cells that drove only a freed port: a tie cell, or a buffer or
# inverter behind one, and their nets. A net left behind with the port's own
# name (scan_out[0]) reads as a second driver of the port in a netlist
# written from the database, as the routed slice of run rcc_slice-flow-9
# showed, where synthesis had put a buffer between the tie cell and the port.
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set iterm [lindex [$net getITerms] 0]
    if {![$iterm isOutputSignal]} {
      return
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      set next "NULL"
    } elseif {[regexp {^(BUF|INV)x} $master]} {
      set next [[$driver findITerm A] getNet]
    } else {
      return
    }
    puts "Scan stitch: removed [$driver getName] ($master), which drove only [$net getName]"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# Add a lockup latch behind a flop, clocked like it
proc add_lockup {name tail net} {
  set block [ord::get_db_block]
  set lockup [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] $name]
  [$lockup findITerm D] connect $net
  [$lockup findITerm CLK] connect [[$tail findITerm CLK] getNet]
  set box [$tail getBBox]
  $lockup setLocation [$box xMin] [$box yMin]
  $lockup setPlacementStatus PLACED
  set out_net [odb::dbNet_create $block "${name}_q"]
  [$lockup findITerm Q] connect $out_net
  return $out_net
}

# Drive a scan output port through a buffer placed at the port, so that the
# lockup latch, which sits at the chain's last flop, does not drive the wire
# to the partition edge and every output port has a buffer
proc add_port_buffer {name net bterm} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] $name]
  [$buffer findITerm A] connect $net
  set core [$block getCoreArea]
  set port_box [$bterm getBBox]
  set x [expr {min(max([$port_box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$port_box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set out_net [odb::dbNet_create $block "${name}_z"]
  [$buffer findITerm Y] connect $out_net
  return $out_net
}

# Rank clock domains by size, so that each chain changes domain as little as possible
set domain_size {}
foreach member $flops {
  dict incr domain_size [clock_root [lindex $member 0]]
}
set domains [lmap {domain size} [lsort -stride 2 -index 1 -integer -decreasing $domain_size] {set domain}]
puts "Scan stitch: clock domains $domain_size"

# Stitch each chain from its scan input to a lockup latch on its scan output
set sync_pattern [expr {[info exists ::env(RCC_SCAN_SYNC_PATTERN)] ? $::env(RCC_SCAN_SYNC_PATTERN) : "*sync*"}]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order {}
  foreach domain $domains {
    foreach member [serpentine [lindex $chains $chain] $band_height] {
      set inst [lindex $member 0]
      if {[clock_root $inst] eq $domain} {
        lappend order $inst
      }
    }
  }
  set port_index [expr {$chain_first + $chain}]
  set out_index [expr {$out_first + $chain}]

  # Keep a synchronizer stage off the chain end
  set last [expr {[llength $order] - 1}]
  set end $last
  while {$end > 0 && [string match $sync_pattern [[lindex $order $end] getName]]} {
    incr end -1
  }
  if {$end != $last} {
    set moved [lindex $order $end]
    set order [lreplace $order $end $end]
    lappend order $moved
  }

  # Connect scan input to the first flop
  set scan_in [$block findBTerm "scan_in\[$port_index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_chain$port_index"]
    $scan_in connect $net
  }
  set previous ""
  set crossing 0
  foreach inst $order {
    if {$previous ne "" && [clock_root $inst] ne [clock_root $previous]} {
      set net [add_lockup "scan_lockup${port_index}_$crossing" $previous $net]
      incr crossing
    }
    [$inst findITerm SI] connect $net
    set net [pin_net $inst QN "[$inst getName]_scan_q"]
    set previous $inst
  }

  # End on a lockup latch clocked like the last flop
  set tail [lindex $order end]
  set out_net [add_lockup "scan_lockup$port_index" $tail $net]
  set scan_out [$block findBTerm "scan_out\[$out_index\]"]
  free_port $scan_out
  $scan_out connect [add_port_buffer "scan_out_buf$out_index" $out_net $scan_out]
  lappend lengths [llength $order]
  puts "Scan chain $port_index: [llength $order] flops, $crossing domain crossings, ends at [$tail getName]"
}

# Report the balance
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts [format "Scan stitch: chains of %d to %d flops, spread %.2f%%" $shortest $longest \
  [expr {100.0 * ($longest - $shortest) / $longest}]]
global_connect
