# Slice clock tree setup

# Estimate clock wires on M5, where the tree is routed, rather than at the
# platform's average of all layers
set_wire_rc -clock -layer M5

# Detach the macros' clock pins. The tree builder would give the five macros
# a tree of their own, clocked ahead of the flops around them, and hold repair
# at their 2,300 inputs would pay for the gap. They rejoin the register tree
# once it is built.
set block [ord::get_db_block]
set ::rcc_macro_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set lib_pins [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]]
    if {[llength $lib_pins] == 0 || ![get_property [lindex $lib_pins 0] is_clock]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::rcc_macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "Detached [llength $::rcc_macro_clocks] macro clock pins before the tree"
