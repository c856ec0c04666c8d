# Layout picture

read_db $::env(RCC_ODB)

# Draw cells, macros and pins without the power grid
set options {}
foreach {control visible} {
  Nets/Power false
  Nets/Ground false
  Layers/M1 false
  Layers/M2 false
  Misc/Instances/Names true
  Misc/Scale\ bar true
} {
  lappend options -display_option [list $control $visible]
}

# Overlay a heat map when one is named
if {[info exists ::env(RCC_HEATMAP)]} {
  lappend options -display_option [list "Heat Maps/$::env(RCC_HEATMAP)" true]
}
puts "Writing $::env(RCC_IMAGE)"
save_image -width 1100 {*}$options $::env(RCC_IMAGE)
