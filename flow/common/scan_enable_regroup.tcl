# Regroup the scan enable tree by placement
#
# The tree is built before placement, with each buffer driving loads of one
# module in name order (scan_enable.tcl). A module's flops spread over the
# spine, so at the routed top of run M 153 of the 576 leaf buffers drove
# their 48 loads over wires long enough for 4,238 scan enable pins to miss
# the slew limit. After global placement the loads of each level are
# grouped again by place: the level's loads are cut in two, across the
# longer side of their box, in proportion to the buffers each half gets,
# until each buffer has a group of its own, and each buffer moves to the
# middle of its group. Then the next level up is grouped the same way over
# the moved buffers. The count of buffers and of loads per buffer stays as
# it was; the detailed placement that follows legalizes the moved buffers.

proc rcc_se_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split a list of {x y iterm} into count groups by recursive bisection
proc rcc_se_split {items count} {
  if {$count <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $index $items]
  set first_count [expr {$count / 2}]
  set cut [expr {int(round(double([llength $sorted]) * $first_count / $count))}]
  return [concat [rcc_se_split [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
    [rcc_se_split [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

# Half-perimeter of a net's pins, in um
proc rcc_se_hpwl {net dbu} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [rcc_se_center $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

proc rcc_scan_enable_regroup {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set level 0
  while {1} {
    set buffers {}
    foreach inst [$block getInsts] {
      if {[string match "scan_en_tree${level}_*" [$inst getName]]} {
        lappend buffers $inst
      }
    }
    if {[llength $buffers] == 0} {
      break
    }
    set buffers [lmap pair [lsort -dictionary -index 0 [lmap inst $buffers {list [$inst getName] $inst}]] {lindex $pair 1}]

    # The loads of the level, with their places, and the wire before
    set items {}
    set before 0.0
    set worst_before 0.0
    foreach buffer $buffers {
      set net [[$buffer findITerm Y] getNet]
      set hpwl [rcc_se_hpwl $net $dbu]
      set before [expr {$before + $hpwl}]
      set worst_before [expr {max($worst_before, $hpwl)}]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [rcc_se_center $iterm] x y
          lappend items [list $x $y $iterm]
        }
      }
    }
    set load_count [llength $items]

    # Group, reconnect and move each buffer to its group's middle
    set groups [rcc_se_split $items [llength $buffers]]
    set after 0.0
    set worst_after 0.0
    set largest 0
    foreach buffer $buffers group $groups {
      set net [[$buffer findITerm Y] getNet]
      set sum_x 0
      set sum_y 0
      foreach item $group {
        lassign $item x y iterm
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      set largest [expr {max($largest, [llength $group])}]
      if {[llength $group] > 0} {
        set box [$buffer getBBox]
        set half_w [expr {([$box xMax] - [$box xMin]) / 2}]
        set half_h [expr {([$box yMax] - [$box yMin]) / 2}]
        $buffer setLocation [expr {$sum_x / [llength $group] - $half_w}] [expr {$sum_y / [llength $group] - $half_h}]
        $buffer setPlacementStatus PLACED
      }
    }
    foreach buffer $buffers {
      set hpwl [rcc_se_hpwl [[$buffer findITerm Y] getNet] $dbu]
      set after [expr {$after + $hpwl}]
      set worst_after [expr {max($worst_after, $hpwl)}]
    }
    puts [format "Scan enable level %d: %d loads on %d buffers, at most %d each; half-perimeter %.0f um in all before, %.0f um after; longest net %.1f um before, %.1f um after" \
      $level $load_count [llength $buffers] $largest $before $after $worst_before $worst_after]
    incr level
  }
  if {$level == 0} {
    utl::error FLW 942 "No scan enable buffers to regroup."
  }
}
