# Scan chain trace and rules

read_db $::env(RCC_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level $::env(RCC_LEVEL)
puts "Scan chains of $level from $::env(RCC_ODB)"

# Apply a bad-case edit in memory
if {[info exists ::env(RCC_EDIT)] && $::env(RCC_EDIT) ne ""} {
  puts "Applying $::env(RCC_EDIT)"
  source $::env(RCC_EDIT)
}

set failures 0

proc verdict {ok name detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr failures
  }
}

# Chain ports and rules of each level
set levels {
  rcc_slice {first_in 0 first_out 0 chains 4 lockup_at_end 1 slices {}}
  rcc       {first_in 4 first_out 16 chains 4 lockup_at_end 0 slices {u_slice0 u_slice1 u_slice2 u_slice3}}
}
set rules [dict get $levels $level]
set chain_count [dict get $rules chains]
set balance_pct 5.0

# Return the cell that drives a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Trace a clock pin back through the tree and clock gates to its port
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 60 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return undriven
    }
    set next NULL
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return unknown
}

# Collect the scan elements that a net reaches through buffers and inverters
proc scan_loads {start parity} {
  set found {}
  set queue [list [list $start $parity]]
  set seen {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set cell [$master getName]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend found [list block $iterm $parity]
        }
      } elseif {$pin eq "SI" && [string match SDFH* $cell]} {
        lappend found [list flop $inst $parity]
      } elseif {$pin eq "D" && [string match DLL* $cell]} {
        lappend found [list lockup $inst $parity]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $cell]} {
        set inverting [regexp {^(INV|CKINV)} $cell]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$parity ^ $inverting}]]
          }
        }
      }
    }
  }
  return $found
}

# Describe a scan element for messages
proc element_name {element} {
  lassign $element kind object
  switch $kind {
    port { return "port [$object getName]" }
    block { return "[[$object getInst] getName]/[[$object getMTerm] getName]" }
    default { return [$object getName] }
  }
}

# Find first synchronizer stages by their wrapper module
set sync_paths {}
foreach modinst [$block getModInsts] {
  if {[string match rcc_sync_2ff* [[$modinst getMaster] getName]]} {
    lappend sync_paths [string map {\\ {}} [$modinst getHierarchicalName]]
  }
}
proc first_sync_stage {name} {
  global sync_paths
  foreach path $sync_paths {
    if {[string first "$path/meta" $name] == 0} {
      return 1
    }
  }
  return 0
}
puts "Synchronizers found: [llength $sync_paths]"

# Walk each of the level's own chains from its scan input
set chains {}
set faults {}
set on_chain {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set index [expr {[dict get $rules first_in] + $chain}]
  set port "scan_in\[$index\]"
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend faults "$port missing or unconnected"
    continue
  }
  set cells {}
  set parity 0
  set reached ""
  set loads [scan_loads [$bterm getNet] 0]
  set previous $port
  while {1} {
    if {[llength $loads] != 1} {
      set what [expr {[llength $loads] == 0 ? "ends" : "forks to [join [lmap item $loads {element_name $item}] {, }]"}]
      lappend faults "chain from $port $what after $previous"
      break
    }
    lassign [lindex $loads 0] kind object parity
    if {$kind eq "port"} {
      set reached [$object getName]
      break
    }
    if {$kind eq "block"} {
      lappend faults "chain from $port enters [element_name [lindex $loads 0]]"
      break
    }
    set name [$object getName]
    if {[dict exists $on_chain $name]} {
      lappend faults "chain from $port meets $name a second time"
      break
    }
    dict set on_chain $name $port
    set clock [clock_source [$object findITerm CLK]]
    set box [$object getBBox]
    lappend cells [list [string map {\\ {}} $name] [[$object getMaster] getName] $clock $kind \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    if {$kind eq "flop"} {
      set parity [expr {$parity ^ 1}]
      set next [[$object findITerm QN] getNet]
    } else {
      set next [[$object findITerm Q] getNet]
    }
    set previous $name
    set loads [expr {$next eq "NULL" ? {} : [scan_loads $next $parity]}]
  }
  set length [llength [lsearch -all -index 3 $cells flop]]
  puts "Chain $port: $length flops, [expr {[llength $cells] - $length}] lockup latches, reaches [expr {$reached eq {} ? {nothing} : $reached}]"
  dict set chains "chain$index" [dict create scan_in $port scan_out $reached length $length inverting $parity cells $cells]
}

# Check every scan flop is on a chain
set scan_flops 0
set other_flops {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match SDFH* $cell]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $cell] && ![dict exists $on_chain [$inst getName]]} {
    lappend other_flops [$inst getName]
  }
}
set chained 0
foreach {name chain} $chains {
  incr chained [dict get $chain length]
}
verdict [expr {[llength $faults] == 0}] chains_traced "[dict size $chains] chains from scan_in [join $faults {; }]"
verdict [expr {$chained == $scan_flops}] flops_on_chains \
  "$chained of $scan_flops scan flops on a chain, [llength $other_flops] storage cells off the chains [lrange $other_flops 0 5]"

# Check balance
set lengths [lmap {name chain} $chains {dict get $chain length}]
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
set spread [expr {$longest ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
verdict [expr {[llength $lengths] == $chain_count && $spread <= $balance_pct}] chain_balance \
  [format "lengths %s, spread %.2f%% (at most %.0f%%)" $lengths $spread $balance_pct]

# Check scan outputs
set wrong_out {}
set index [dict get $rules first_out]
foreach {name chain} $chains {
  if {[dict get $chain scan_out] ne "scan_out\[$index\]"} {
    lappend wrong_out "$name reaches '[dict get $chain scan_out]'"
  }
  incr index
}
verdict [expr {[llength $wrong_out] == 0}] scan_outputs "own chains on scan_out\[[dict get $rules first_out]\] onward [join $wrong_out {, }]"

# Check lockup latches and the chain ends
set lockup_faults {}
set latch_distances {}
foreach {name chain} $chains {
  set cells [dict get $chain cells]
  if {[llength $cells] == 0} {
    continue
  }
  if {[dict get $rules lockup_at_end] && [lindex $cells end 3] ne "lockup"} {
    lappend lockup_faults "$name ends on [lindex $cells end 0], not on a lockup latch"
  }
  set last_flop ""
  set pending_lockup 0
  foreach cell $cells {
    lassign $cell cell_name master clock kind x y
    if {$kind eq "lockup"} {
      if {$last_flop eq ""} {
        lappend lockup_faults "$name starts with lockup $cell_name"
      } elseif {[lindex $last_flop 2] ne $clock} {
        lappend lockup_faults "$cell_name is clocked by $clock, the flop before it by [lindex $last_flop 2]"
      } else {
        lappend latch_distances [expr {abs($x - [lindex $last_flop 4]) + abs($y - [lindex $last_flop 5])}]
      }
      set pending_lockup 1
    } else {
      if {$last_flop ne "" && [lindex $last_flop 2] ne $clock && !$pending_lockup} {
        lappend lockup_faults "$name changes clock from [lindex $last_flop 2] to $clock at $cell_name without a lockup latch"
      }
      set last_flop $cell
      set pending_lockup 0
    }
  }
  if {[first_sync_stage [lindex $last_flop 0]]} {
    lappend lockup_faults "$name ends on the first stage of a synchronizer, [lindex $last_flop 0]"
  }
}
set farthest [expr {[llength $latch_distances] ? [tcl::mathfunc::max {*}$latch_distances] : 0}]
verdict [expr {[llength $sync_paths] > 0 && [llength $lockup_faults] == 0}] lockup_latches \
  [format "%d lockup latches, at most %.1f um from the flop before them, %d synchronizers known %s" \
    [llength $latch_distances] $farthest [llength $sync_paths] [join $lockup_faults {; }]]

# Map the slice chains through the top
set slice_chains {}
if {[llength [dict get $rules slices]]} {
  set mapping_faults {}
  if {![info exists ::env(RCC_SLICE_CHAINS)] || ![file readable $::env(RCC_SLICE_CHAINS)]} {
    lappend mapping_faults "slice chain definitions missing"
  } else {
    set definitions [open $::env(RCC_SLICE_CHAINS)]
    set current ""
    while {[gets $definitions line] >= 0} {
      if {[regexp {^chain (\S+) scan_in\[(\d+)\] scan_out\[(\d+)\] length (\d+) clock (\S+) inverting (\d)} $line \
             -> current in out length clock inverting]} {
        dict set slice_chains $current [dict create in $in out $out length $length inverting $inverting cells {}]
      } elseif {[regexp {^\s+\d+\s} $line] && $current ne ""} {
        dict with slice_chains $current {
          lappend cells [lrange $line 1 end]
        }
      }
    }
    close $definitions
    puts "Slice chains read: [dict size $slice_chains] from $::env(RCC_SLICE_CHAINS)"
  }
  set slice_count 0
  foreach {slice_name slice_chain} $slice_chains {
    set in [dict get $slice_chain in]
    set reached {}
    set in_parity {}
    foreach element [scan_loads [[$block findBTerm "scan_in\[$in\]"] getNet] 0] {
      lassign $element kind object parity
      if {$kind eq "block" && [[$object getMTerm] getName] eq "scan_in\[$in\]"} {
        dict set reached [[$object getInst] getName] $parity
      } else {
        lappend mapping_faults "scan_in\[$in\] also reaches [element_name $element]"
      }
    }
    foreach slice [dict get $rules slices] {
      set k [string range $slice end end]
      set inst [$block findInst $slice]
      if {$inst eq "NULL" || ![dict exists $reached $slice]} {
        lappend mapping_faults "scan_in\[$in\] does not reach $slice"
        continue
      }
      set out_pin [$inst findITerm "scan_out\[[dict get $slice_chain out]\]"]
      set loads [expr {[$out_pin getNet] eq "NULL" ? {} : [scan_loads [$out_pin getNet] 0]}]
      set expected "scan_out\[[expr {4 * $k + [dict get $slice_chain out]}]\]"
      if {[llength $loads] != 1 || [lindex $loads 0 0] ne "port" || [[lindex $loads 0 1] getName] ne $expected} {
        lappend mapping_faults "$slice/scan_out\[[dict get $slice_chain out]\] reaches [join [lmap item $loads {element_name $item}] {, }] instead of $expected"
        continue
      }
      set inverting [expr {[dict get $reached $slice] ^ [dict get $slice_chain inverting] ^ [lindex $loads 0 2]}]
      set clock [clock_source [$inst findITerm clk]]
      set cells [lmap cell [dict get $slice_chain cells] {
        list "$slice/[lindex $cell 0]" [lindex $cell 1] $clock [lindex $cell 3] 0 0
      }]
      dict set chains "$slice/$slice_name" [dict create scan_in "scan_in\[$in\]" scan_out $expected \
        length [dict get $slice_chain length] inverting $inverting cells $cells]
      incr slice_count
    }
  }
  verdict [expr {[llength $mapping_faults] == 0 && $slice_count == 16}] slice_chain_ports \
    "$slice_count slice chains from the broadcast scan_in\[3:0\] to their own scan_out [join $mapping_faults {; }]"
}

# Write the chain definitions
set out [open $::env(RCC_CHAINS) w]
puts $out "# Scan chains of $level, traced from [file tail $::env(RCC_ODB)] by scripts/scan_chains.tcl"
puts $out "# Each chain is listed from scan in to scan out. Length counts scan flops, which shift once per"
puts $out "# clock; lockup latches add no cycle. SDFH flops drive QN, so a chain inverts when 'inverting' is 1:"
puts $out "# the value at scan out after 'length' clocks is then the complement of the value shifted in."
puts $out "# Columns: position, instance, cell, clock port, kind."
foreach {name chain} $chains {
  set clocks [lsort -unique [lmap cell [dict get $chain cells] {lindex $cell 2}]]
  puts $out ""
  puts $out "chain $name [dict get $chain scan_in] [dict get $chain scan_out] length [dict get $chain length]\
    clock [join $clocks ,] inverting [dict get $chain inverting]"
  set position 0
  foreach cell [dict get $chain cells] {
    puts $out [format "  %5d %s %s %s %s" [incr position] {*}[lrange $cell 0 3]]
  }
  puts $out "end"
}
close $out
puts "Chain definitions written to $::env(RCC_CHAINS)"

# Write the table for the shift simulation
set out [open $::env(RCC_CHAIN_TABLE) w]
foreach {name chain} $chains {
  regexp {\[(\d+)\]} [dict get $chain scan_in] -> in
  if {![regexp {\[(\d+)\]} [dict get $chain scan_out] -> out_index]} {
    set out_index -1
  }
  puts $out "$out_index $in [dict get $chain length] [dict get $chain inverting]"
}
close $out

# Report the verdict
if {$failures} {
  puts "Scan chain check of $level: $failures rule(s) broken"
  exit 1
}
puts "Scan chain check of $level: all rules met"
