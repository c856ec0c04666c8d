# Top pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spine and slice channel from the slice abstract
set slice_master [[ord::get_db] findMaster rcc_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set core [$block getCoreArea]
set spine_bottom [expr {[$core yMin] / double($dbu) + $slice_height + 1.0}]
set spine_top [expr {[$core yMax] / double($dbu) - $slice_height - 1.0}]
set spine [format "%.3f-%.3f" $spine_bottom $spine_top]

# Put the north and south pins at the mouth of the channel between the two
# slices of a row. Their wires then run down the channel to the spine on any
# layer, rather than over a slice on M7 alone. Keep them 0.5 um clear of the
# slices, which the macro placer moves by up to a track.
set channel_left [expr {[$core xMin] / double($dbu) + $slice_width + 0.5}]
set channel_right [expr {[$core xMax] / double($dbu) - $slice_width - 0.5}]
set channel [format "%.3f-%.3f" $channel_left $channel_right]

# Interfaces by edge
set interfaces [list \
  left:$spine      {clk rst_n ack_* tx_* rtx_* rxbus_in_*} \
  right:$spine     {cm_* rxbus_out_*} \
  top:$channel     {pclk presetn apb_*} \
  bottom:$channel  {tck tms tdi tdo trst_n test_mode scan_en scan_in* scan_out*}]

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

# Place west and east on M4 and M6, north and south on M3, M5 and M7. M7
# alone has room for 33 pins in the channel, so M3 and M5 take the rest.
place_pins -hor_layers {M4 M6} -ver_layers {M3 M5 M7}
