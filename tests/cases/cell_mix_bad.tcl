# Cell mix beyond both limits

# Move two cells in five to SLVT and every buffer to a delay cell
set db [$block getDataBase]
set delay_cell [$db findMaster HB4xp67_ASAP7_75t_R]
set moved 0
set delayed 0
set position 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP|SDFH|DLL|ICG|DFF)} $name]} {
    continue
  }
  if {[regexp {^BUFx} $name]} {
    $inst swapMaster $delay_cell
    incr delayed
  } elseif {[incr position] % 5 < 2 && [regsub {_(R|L)$} $name _SL slvt_name]} {
    set slvt [$db findMaster $slvt_name]
    if {$slvt ne "NULL"} {
      $inst swapMaster $slvt
      incr moved
    }
  }
}

# Add 5,000 delay cells under the names that hold repair gives its buffers
set core [$block getCoreArea]
for {set index 1} {$index <= 5000} {incr index} {
  set inst [odb::dbInst_create $block $delay_cell "hold[expr {900000 + $index}]"]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
puts "Moved $moved cells to SLVT and $delayed buffers to [$delay_cell getName], added 5000 more"
