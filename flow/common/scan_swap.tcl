# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find or make the scan enable net
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Collect the plain rising-edge flops outside the excluded clock domains.
# The TAP domain stays out of the chains, so that shifting never disturbs it.
source $::env(RCC_ROOT)/flow/common/scan_clock.tcl
set excluded [expr {[info exists ::env(RCC_SCAN_EXCLUDE_CLOCKS)] ? $::env(RCC_SCAN_EXCLUDE_CLOCKS) : {}}]
set flops {}
set kept 0
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[123]_ASAP7_75t_} [[$inst getMaster] getName]]} {
    if {[clock_root $inst] in $excluded} {
      incr kept
    } else {
      lappend flops $inst
    }
  }
}

# Replace each with its scan twin on the same nets. The reset synchronizers
# are asynchronous-reset cells and never match, and the scan input stays open
# until the chains are stitched after global placement.
set swapped 0
foreach inst $flops {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  regsub {^DFFHQN} $master_name SDFH scan_name
  set scan_master [$db findMaster $scan_name]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}
puts "Scan swap: $swapped flops now scan flops, $kept left in excluded domains, enable on [$enable_net getName]"

# Build the enable tree where the level asks for one
if {[info exists ::env(RCC_SCAN_ENABLE_FANOUT)]} {
  source $::env(RCC_ROOT)/flow/common/scan_enable.tcl
}
