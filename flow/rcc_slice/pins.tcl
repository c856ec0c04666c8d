# Slice pin placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# Keep pins between the macro columns
set column_width 48.44
set span_left [expr {[$core xMin] / double($dbu) + $column_width + 2.0}]
set span_right [expr {[$core xMax] / double($dbu) - $column_width - 2.0}]

# Interfaces from west to east
set interfaces {
  ack     {ack_in_*}
  tx      {tx_in_*}
  config  {cfg_* time_now* slice_index*}
  control {clk rst_n test_mode scan_en scan_in* scan_out* mbist_* init_done spill_overflow held_events*}
  request {req_*}
  miss    {miss_*}
  fill    {fill_*}
  memory  {mem_*}
}

# Sort bus bits by index
proc bit_order {a b} {
  regexp {^(.*?)(\[(\d+)\])?$} $a -> base_a - index_a
  regexp {^(.*?)(\[(\d+)\])?$} $b -> base_b - index_b
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  if {$index_a eq ""} { set index_a 0 }
  if {$index_b eq ""} { set index_b 0 }
  return [expr {$index_a - $index_b}]
}

# Group ports by interface
set taken {}
set groups {}
set total 0
foreach {name patterns} $interfaces {
  set pins {}
  foreach bterm [$block getBTerms] {
    set pin_name [$bterm getName]
    if {[lsearch -exact $taken $pin_name] >= 0} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $pin_name]} {
        lappend pins $pin_name
        lappend taken $pin_name
        break
      }
    }
  }
  set pins [lsort -command bit_order $pins]
  lappend groups $name $pins
  incr total [llength $pins]
}

# Fail on a port that no interface claims
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $taken [$bterm getName]] < 0 && [$bterm getSigType] ni {POWER GROUND}} {
    utl::error FLW 901 "Port [$bterm getName] belongs to no pin group."
  }
}

# Share the south edge by pin count
set pitch [expr {($span_right - $span_left) / $total}]
set x $span_left
foreach {name pins} $groups {
  if {[llength $pins] == 0} {
    continue
  }
  set width [expr {$pitch * [llength $pins]}]
  set region [format "bottom:%.3f-%.3f" $x [expr {$x + $width}]]
  puts "Pins $name: [llength $pins] on $region"
  set_io_pin_constraint -region $region -pin_names $pins
  set x [expr {$x + $width}]
}

# Place on the vertical layers. The regions stay in the database, so the
# placer's second pass after global placement keeps every interface in place.
place_pins -hor_layers M4 -ver_layers {M3 M5} \
  -exclude left:* -exclude right:* -exclude top:* \
  -exclude [format "bottom:0-%.3f" $span_left] \
  -exclude [format "bottom:%.3f-%.3f" $span_right [expr {[[$block getDieArea] xMax] / double($dbu)}]]
