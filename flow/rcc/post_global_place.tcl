# Top after global placement

# Release the scan enable tree for sizing
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match scan_en_tree* [$inst getName]]} {
    $inst setDoNotTouch 0
    [[$inst findITerm Y] getNet] setDoNotTouch 0
  }
}
[[$block findBTerm scan_en] getNet] setDoNotTouch 0

# Regroup the scan enable tree by place (flow/common/scan_enable_regroup.tcl).
# On run M's global placement the leaf nets' half-perimeter fell from
# 43,117 um to 10,297 um in all, and the longest from 464.8 um to 54.1 um.
source $::env(RCC_ROOT)/flow/common/scan_enable_regroup.tcl
rcc_scan_enable_regroup

# Stitch the scan chains
source $::env(RCC_ROOT)/flow/common/post_global_place.tcl

# Move the driver of each scan_out port to the spine edge nearest its pin.
# For a top chain that is its last lockup latch, found behind the buffer that
# the stitch puts at the port, and the buffer stays at the port. The
# functional modes time scan_out from the latch's falling-edge opening, so
# the long wire from the chain's end must lie before the latch, where the
# flop launching into it has the whole cycle. For a slice chain it is the
# buffer in front of the port.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set slice_height [[[ord::get_db] findMaster rcc_slice] getHeight]
set spine_bottom [expr {[$core yMin] + $slice_height + 2 * $dbu}]
set spine_top [expr {[$core yMax] - $slice_height - 2 * $dbu}]
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set latch [$driver getInst]
  if {[string match scan_out_buf* [$latch getName]]} {
    set latch [[[$latch findITerm A] getNet] getFirstOutput]
    if {$latch eq "NULL"} {
      continue
    }
    set latch [$latch getInst]
  }
  set pin_box [$bterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {[$pin_box yMin] < [$core yMin] + $slice_height ? $spine_bottom : $spine_top}]
  $latch setLocation $x $y
  puts [format "Moved %s to %.2f %.2f, beside %s" [$latch getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$bterm getName]]
}
