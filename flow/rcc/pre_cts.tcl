# Top clock tree setup

# Estimate clock wires on M5, where the tree is routed, rather than at the
# platform's average of all layers
set_wire_rc -clock -layer M5

# Detach the spine macros' clock pins. The tree builder would give them a
# macro tree of their own, clocked well ahead of the flops that feed them, and
# hold repair would pay for the gap. They rejoin the register tree after it is
# built. The slices come off too, unless RCC_CTS_SLICE_TAP is 0, and the
# caller's post-tree step hangs them where their views' latency balances them.
set block [ord::get_db_block]
set ::rcc_macro_clocks {}
set ::rcc_slice_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq "rcc_slice"} {
    if {!$::env(RCC_CTS_SLICE_TAP)} {
      continue
    }
    set iterm [$inst findITerm clk]
    lappend ::rcc_slice_clocks [list [$inst getName] clk [[$iterm getNet] getName]]
    $iterm disconnect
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
puts "Detached [llength $::rcc_macro_clocks] macro clock pins and [llength $::rcc_slice_clocks] slice clock pins before the tree"
