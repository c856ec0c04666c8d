# Slice macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set channel 15.0

# Find a macro by master and instance path
proc find_macro {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 911 "Expected one $master_name matching $pattern, found [llength $found]."
  }
  return [lindex $found 0]
}

# Snap to the site grid from the core origin
proc snap {x direction} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set origin [expr {[$core xMin] / double($dbu)}]
  set site 0.054
  set sites [expr {($x - $origin) / $site}]
  set sites [expr {$direction eq "up" ? ceil($sites - 1e-6) : floor($sites + 1e-6)}]
  return [expr {$origin + $sites * $site}]
}

# Place one macro with its top edge on the core top
proc place_flush_north {inst x orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set top [expr {[[[ord::get_db_block] getCoreArea] yMax] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]

  # Round down to the M4 track pitch, so that the tracker keeps the macro inside the core
  set y [expr {floor(($top - $height) / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set box [$inst getBBox]
  puts [format "Placed %-24s %-4s at %.3f %.3f" [$inst getName] $orientation \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  $inst setPlacementStatus FIRM
}

set bank_master fakeram_256x128
set bank_width [expr {[[[ord::get_db] findMaster $bank_master] getWidth] / double($dbu)}]

# Bank 0 column at the west end, pins facing east
set x_outer [snap $core_left up]
set x_inner [snap [expr {$x_outer + $bank_width + $channel}] up]
place_flush_north [find_macro $bank_master *bnd_bank0/*] $x_outer MY
place_flush_north [find_macro $bank_master *ctx_bank0/*] $x_inner MY

# Bank 1 column at the east end, pins facing west
set x_outer [snap [expr {$core_right - $bank_width}] down]
set x_inner [snap [expr {$x_outer - $channel - $bank_width}] down]
place_flush_north [find_macro $bank_master *bnd_bank1/*] $x_outer R0
place_flush_north [find_macro $bank_master *ctx_bank1/*] $x_inner R0

# Tag macro in the middle, above the lookup logic
set tag [find_macro fakeram7_128x64 *tag_ram/*]
set tag_width [expr {[[$tag getMaster] getWidth] / double($dbu)}]
place_flush_north $tag [snap [expr {($core_left + $core_right - $tag_width) / 2.0}] down] R0

# Keep each macro's collar in a strip in front of its pins
proc guide_collar {macro left right} {
  set block [ord::get_db_block]
  set path [file dirname [$macro getName]]
  set name "collar_[string map {/ _} $path]"
  set box [$macro getBBox]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $left [$box yMin] $right [$box yMax]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $path/* [$inst getName]] && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
      incr members
    }
  }
  puts "Collar region $name holds $members cells"
}

# Guide the bank collars when asked, outer banks into their channels. The
# placer keeps every other cell out of a region, so the strips in front of the
# inner macros stay narrow to leave the centre its area. At 5 um they packed
# the collars, and the delay cells added after the tree, to 90% and more of the
# row area at the pins, so they are 10 um. The tag collar has no region. In
# its 10 um strip the timing-driven placer held the collar at 0.55 overflow
# for 130 iterations and more (runs rcc_slice-flow-11 and rcc_slice-flow-12),
# and placements diverged there; its nets alone keep it at the pins (run
# rcc_slice-place). The bank collars are placed in their regions by the
# slice's pre_global_place.tcl.
if {$::env(RCC_COLLAR_GUIDES)} {
  set halo [expr {int(round($::env(MACRO_ROWS_HALO_X) * $dbu))}]
  set strip [expr {int(round(10.0 * $dbu))}]
  set west_outer [find_macro $bank_master *bnd_bank0/*]
  set west_inner [find_macro $bank_master *ctx_bank0/*]
  set east_outer [find_macro $bank_master *bnd_bank1/*]
  set east_inner [find_macro $bank_master *ctx_bank1/*]
  guide_collar $west_outer [expr {[[$west_outer getBBox] xMax] + $halo}] [expr {[[$west_inner getBBox] xMin] - $halo}]
  guide_collar $west_inner [expr {[[$west_inner getBBox] xMax] + $halo}] [expr {[[$west_inner getBBox] xMax] + $halo + $strip}]
  guide_collar $east_inner [expr {[[$east_inner getBBox] xMin] - $halo - $strip}] [expr {[[$east_inner getBBox] xMin] - $halo}]
  guide_collar $east_outer [expr {[[$east_inner getBBox] xMax] + $halo}] [expr {[[$east_outer getBBox] xMin] - $halo}]
}
