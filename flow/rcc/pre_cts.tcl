# Top clock tree setup

# Estimate clock wires on M5, where the tree is routed, rather than at the
# platform's average of all layers
set_wire_rc -clock -layer M5

# Detach the spine macros' clock pins. The tree builder would give them a
# macro tree of their own, clocked well ahead of the flops that feed them, and
# hold repair would pay for the gap. They rejoin the register tree after it is
# built. The slices stay on the tree, which balances them by their views.
set block [ord::get_db_block]
set ::rcc_macro_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "rcc_slice"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    set lib_pins [get_lib_pins -quiet */[$master getName]/$pin_name]
    if {[llength $lib_pins] == 0 || ![get_property [lindex $lib_pins 0] is_clock]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::rcc_macro_clocks [list [$inst getName] $pin_name [$net getName]]
    $iterm disconnect
  }
}
puts "Detached [llength $::rcc_macro_clocks] macro clock pins before the tree"
