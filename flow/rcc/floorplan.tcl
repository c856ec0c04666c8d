# Top macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Find one instance by master and instance path
proc find_macro {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 912 "Expected one $master_name matching $pattern, found [llength $found]."
  }
  return [lindex $found 0]
}

# Place and fix one macro
proc place_fixed {inst x y orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation

  # Step back inside the core. place_macro rounds the origin up onto its
  # grid, which put u_slice1 0.072 um past the core's east edge.
  set box [$inst getBBox]
  set over_x [expr {max(0, [$box xMax] - [$core xMax])}]
  set over_y [expr {max(0, [$box yMax] - [$core yMax])}]
  if {$over_x > 0 || $over_y > 0} {
    $inst setPlacementStatus UNPLACED
    set x [expr {([$box xMin] - 2 * $over_x) / double($dbu)}]
    set y [expr {([$box yMin] - 2 * $over_y) / double($dbu)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    if {[$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 914 "[$inst getName] ends outside the core."
    }
  }
  puts [format "Placed %-28s %-3s at %.3f %.3f" [$inst getName] $orientation \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  $inst setPlacementStatus FIRM
}

# Slices in the corners, every pin edge facing the spine
set slice_master [[ord::get_db] findMaster rcc_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set east_x [expr {$core_right - $slice_width}]
set north_y [expr {$core_top - $slice_height}]
set channel [expr {$east_x - $core_left - $slice_width}]
if {$channel > $::env(RCC_SLICE_CHANNEL) + 0.5} {
  utl::error FLW 913 [format "Slice channel %.2f um is wider than %.2f um." $channel $::env(RCC_SLICE_CHANNEL)]
}
place_fixed [find_macro rcc_slice u_slice0] $core_left $north_y R0
place_fixed [find_macro rcc_slice u_slice1] $east_x $north_y R0
place_fixed [find_macro rcc_slice u_slice2] $core_left $core_bottom MX
place_fixed [find_macro rcc_slice u_slice3] $east_x $core_bottom MX

# Miss queue toward the west end, beside its logic and pins facing east. It
# blocks M2 and M4 over 33.6 um of the spine's height, and at 40% of the width,
# where about 3,000 nets cross the spine, global routing overflowed beside it.
# About 1,500 cross at 15%.
set spine_bottom [expr {$core_bottom + $slice_height}]
set spine_middle [expr {($spine_bottom + $north_y) / 2.0}]
set width [expr {$core_right - $core_left}]
set missq [find_macro fakeregfile_128x64 *u_missq_ram/*]
set missq_height [expr {[[$missq getMaster] getHeight] / double($dbu)}]
place_fixed $missq [expr {$core_left + 0.15 * $width}] [expr {$spine_middle - $missq_height / 2.0}] MY

# Segment buffers back to back, pins outward, toward the east end beside the
# context memory port. They block M2 to M4 over 42 um of the spine's height,
# and in the middle of the spine, where about 3,000 nets cross, the rest of
# the height overflowed in global routing. Near the east end about 1,400 cross.
set segment0 [find_macro fakeram_256x64 *u_seg_buf0/*]
set segment1 [find_macro fakeram_256x64 *u_seg_buf1/*]
set segment_width [expr {[[$segment0 getMaster] getWidth] / double($dbu)}]
set segment_height [expr {[[$segment0 getMaster] getHeight] / double($dbu)}]
set segment_x [expr {$core_left + 0.82 * $width}]
set segment_y [expr {$spine_middle - $segment_height / 2.0}]
place_fixed $segment0 $segment_x $segment_y R0
place_fixed $segment1 [expr {$segment_x + $segment_width}] $segment_y MY
