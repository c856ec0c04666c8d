# Collar placement

# Place each bank collar in its region before global placement, in front of
# the macro pins that it drives or reads, and hold it there while the rest is
# placed. Placed inside their regions by the global placer, the collars
# reached their overflow target long before the core did, and the placer's
# divergence test then fired on them while the core still spread (run
# rcc_slice-flow-12). The cells are freed again after global placement and
# legalized with the rest.
set block [ord::get_db_block]
set site_width [[lindex [$block getRows] 0] getSite]
set site_width [$site_width getWidth]

# Find the average position of the macro pins on a cell's nets
proc macro_pins {inst} {
  set xs 0
  set ys 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} {
        lassign [$other getAvgXY] found x y
        if {$found} {
          incr xs $x
          incr ys $y
          incr count
        }
      }
    }
  }
  if {$count == 0} { return "" }
  return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set left [$box xMin]
  set right [$box xMax]

  # Collect the rows inside the region
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= [$box yMin] && [$row_box yMax] <= [$box yMax]} {
      lappend rows [list [$row_box yMin] [$row getOrient] [$row_box xMin]]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  if {[llength $rows] == 0} {
    utl::error FLW 901 "Region [$region getName] holds no rows"
  }

  # Find the pin side of the region from the cells' macro pins
  set cells {}
  set pin_x 0
  set pinned 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set pins [macro_pins $inst]
      if {$pins eq ""} {
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        lassign $pins x y
        incr pin_x $x
        incr pinned
      }
      lappend cells [list $y $inst]
    }
  }
  set from_right [expr {$pinned > 0 && $pin_x / $pinned > ($left + $right) / 2}]
  set fill {}
  foreach row $rows { lappend fill [expr {$from_right ? $right : $left}] }

  # Place the cells in order of their pins' height, each in the row nearest
  # its pins that has room, packed from the pin side
  set placed 0
  foreach item [lsort -integer -index 0 $cells] {
    lassign $item y inst
    set width [[$inst getMaster] getWidth]
    set order {}
    for {set i 0} {$i < [llength $rows]} {incr i} {
      lappend order [list [expr {abs([lindex $rows $i 0] - $y)}] $i]
    }
    set done 0
    foreach choice [lsort -integer -index 0 $order] {
      set i [lindex $choice 1]
      lassign [lindex $rows $i] row_y orient row_x
      if {$from_right} {
        set x [expr {[lindex $fill $i] - $width}]
        set x [expr {$row_x + ($x - $row_x) / $site_width * $site_width}]
        set fits [expr {$x >= $left}]
      } else {
        set x [lindex $fill $i]
        set x [expr {$row_x + ($x - $row_x + $site_width - 1) / $site_width * $site_width}]
        set fits [expr {$x + $width <= $right}]
      }
      if {$fits} {
        $inst setOrient $orient
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        lset fill $i [expr {$from_right ? $x : $x + $width}]
        set done 1
        incr placed
        break
      }
    }
    if {!$done} {
      utl::error FLW 902 "Region [$region getName] has no room for [$inst getName]"
    }
  }
  puts "Collar [$region getName]: $placed cells held in front of their pins, packed from the [expr {$from_right ? {right} : {left}}]"

  # Drop the region, since the cells are held
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
