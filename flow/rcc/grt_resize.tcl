# Driver sizing on the global routes

# Size up the drivers of slow nets on failing paths. On run P's global
# routes 3,272 drivers had an output slew over 150 ps at SS, 371 of them on
# failing setup paths, for example u_refill/lookup_qpn[2] (SDFHx1, 19.3 fF,
# 306 ps, 209 ps of delay) and the INVx1 behind it (16.4 fF, 246 ps, 217 ps)
# on the collector lookup into 512 snapshot flops. The placement's repair
# sized them on estimated wires. Each driver takes the smallest cell of its
# family and threshold with at least twice its drive, so that no timing
# update runs between the swaps.
set resize_slew $::env(RCC_GRT_RESIZE_SLEW_PS)
set block [ord::get_db_block]
set dont_use $::env(DONT_USE_CELLS)
set swaps {}
set checked 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match HB* $name] || [string match TIE* $name]} {
    continue
  }
  if {![regexp {^(.*)x(\d+)(f?)_ASAP7_75t_([A-Z]+)$} $name -> family size suffix threshold]} {
    continue
  }
  set pin [get_pins -quiet "[$inst getName]/[[$driver getMTerm] getName]"]
  if {$pin eq "" || [get_property $pin slew_max] <= $resize_slew} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || $slack >= 0} {
    continue
  }
  incr checked

  # pick the next cell of the family with at least twice the drive
  set choice ""
  set choice_size 0
  foreach candidate [get_lib_cells -quiet "*/${family}x*_ASAP7_75t_${threshold}"] {
    set candidate_name [get_name $candidate]
    if {![regexp "^[string map {[ \\[ ] \\]} $family]x(\\d+)(f?)_ASAP7_75t_${threshold}\$" $candidate_name -> candidate_size]} {
      continue
    }
    set barred 0
    foreach pattern $dont_use {
      if {[string match $pattern $candidate_name]} {
        set barred 1
      }
    }
    if {$barred || $candidate_size < 2 * $size} {
      continue
    }
    if {$choice eq "" || $candidate_size < $choice_size} {
      set choice $candidate_name
      set choice_size $candidate_size
    }
  }
  if {$choice ne ""} {
    lappend swaps [get_cells -of_objects $pin] $choice
  }
}

# swap after every query, since a swap starts a timing update
foreach {cell choice} $swaps {
  replace_cell $cell $choice
}
puts "Driver sizing: $checked drivers over $resize_slew ps on failing paths, [expr {[llength $swaps] / 2}] sized up"
