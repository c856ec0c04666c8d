# Top pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Spine height from the slice abstract
set slice_height [expr {[[[ord::get_db] findMaster rcc_slice] getHeight] / double($dbu)}]
set core [$block getCoreArea]
set spine_bottom [expr {[$core yMin] / double($dbu) + $slice_height + 1.0}]
set spine_top [expr {[$core yMax] / double($dbu) - $slice_height - 1.0}]
set spine [format "%.3f-%.3f" $spine_bottom $spine_top]
set across [format "%.3f-%.3f" 20.0 [expr {$die_width - 20.0}]]

# Interfaces by edge
set interfaces [list \
  left:$spine   {clk rst_n ack_* tx_* rtx_* rxbus_in_*} \
  right:$spine  {cm_* rxbus_out_*} \
  top:$across   {pclk presetn apb_*} \
  bottom:$across {tck tms tdi tdo trst_n test_mode scan_en scan_in* scan_out*}]

# Constrain each port to its edge
set taken {}
foreach {region patterns} $interfaces {
  set pins {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name] && [lsearch -exact $taken $name] < 0} {
        lappend pins $name
        lappend taken $name
        break
      }
    }
  }
  puts "Pins on $region: [llength $pins]"
  set_io_pin_constraint -region $region -pin_names $pins
}

# Fail on a port that no interface claims
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $taken [$bterm getName]] < 0 && [$bterm getSigType] ni {POWER GROUND}} {
    utl::error FLW 902 "Port [$bterm getName] belongs to no edge."
  }
}

# Place west and east on M4 and M6, north and south on M7 over the slices
place_pins -hor_layers {M4 M6} -ver_layers M7
