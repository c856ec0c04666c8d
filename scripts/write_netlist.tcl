# Netlist of a level for simulation

read_db $::env(RCC_ODB)
set block [ord::get_db_block]
puts "Netlist from $::env(RCC_ODB)"

# Apply a bad-case edit in memory
if {[info exists ::env(RCC_EDIT)] && $::env(RCC_EDIT) ne ""} {
  puts "Applying $::env(RCC_EDIT)"
  source $::env(RCC_EDIT)
}

# Leave out taps, fill and decap, which carry no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0 || [string match CORE_WELLTAP* [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(RCC_NETLIST)
puts "Wrote $::env(RCC_NETLIST) without [llength $physical] physical-only cell types"
