# Bring the slice cell of the routed top to the slice's routed LEF
#
# A top floorplanned on the views of an earlier slice stage keeps that
# stage's cell in its database. When the routed LEF differs from that cell
# only in its obstructions, the top's placement and wires stand, and the
# database is read again from the stage's DEF on the routed LEF. The
# database's own cell can't shed its obstructions (a master's boxes are
# frozen once read), hence the DEF. Any other difference (size, class,
# pins or pin shapes) stops the script: then the top must be built again.
#
# RCC_ODB        the top's database, whose cell is compared
# RCC_DEF        the same stage's DEF, written with that database
# RCC_OUT_ODB    database to write, only where the cell differs

foreach settings $::env(RCC_SETTINGS) {
  source $settings
}
set slice_name rcc_slice

# The old database, read on a side
set old_db [odb::dbDatabase_create]
odb::read_db $old_db $::env(RCC_ODB)
set old_master [$old_db findMaster $slice_name]
set old_block [[$old_db getChip] getBlock]
if {$old_master eq "NULL"} {
  error "slice cell: no master $slice_name in $::env(RCC_ODB)"
}

# The libraries of the flow's settings, the routed slice's LEF among them
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set db [ord::get_db]
set master [$db findMaster $slice_name]
if {$master eq "NULL"} {
  error "slice cell: no macro $slice_name in the settings' LEFs"
}

proc box_text {box} {
  return "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

proc pin_shapes {cell} {
  set shapes {}
  foreach mterm [$cell getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes "[$mterm getName] [$mterm getIoType] [box_text $box]"
      }
    }
  }
  return [lsort $shapes]
}

proc pin_uses {cell} {
  return [lsort [lmap mterm [$cell getMTerms] {list [$mterm getName] [$mterm getSigType]}]]
}

proc obstructions {cell} {
  return [lsort [lmap box [$cell getObstructions] {box_text $box}]]
}

foreach {what old new} [list \
    size "[$old_master getWidth] [$old_master getHeight]" "[$master getWidth] [$master getHeight]" \
    class [$old_master getType] [$master getType] \
    origin [$old_master getOrigin] [$master getOrigin] \
    pins [pin_shapes $old_master] [pin_shapes $master]] {
  if {$old ne $new} {
    error "slice cell: the LEF's $what differs from the database's cell, so the top must be built again"
  }
}

# A pin's use is not drawn; the LEF's stands and the change is listed
foreach old [pin_uses $old_master] new [pin_uses $master] {
  if {$old ne $new} {
    puts "Slice cell: [lindex $old 0] is used as [lindex $new 1] in the LEF, as [lindex $old 1] in the database's cell"
  }
}
set old_obs [obstructions $old_master]
set new_obs [obstructions $master]
set changed [expr {[pin_uses $old_master] ne [pin_uses $master]}]
foreach old $old_obs new $new_obs {
  if {$old ne $new} {
    puts "Slice cell: obstruction $old is now $new"
    incr changed
  }
}
puts "Slice cell: $changed items differ from the database's cell"
if {$changed == 0} {
  puts "Slice cell: the database's cell is the LEF's, nothing written"
  exit
}

# The design from the DEF, on these libraries
read_def $::env(RCC_DEF)
set block [ord::get_db_block]

# The DEF must give the same design: instances with their masters and
# places, nets with their pins, and wires on as many nets
proc design_summary {block} {
  set insts 0
  set place 0
  foreach inst [$block getInsts] {
    incr insts
    lassign [$inst getLocation] x y
    set place [expr {($place + $x * 7 + $y * 13 + [string length [[$inst getMaster] getName]]) % 1000000007}]
  }
  set nets 0
  set iterms 0
  set wired 0
  foreach net [$block getNets] {
    incr nets
    incr iterms [llength [$net getITerms]]
    if {[$net getWire] ne "NULL"} {
      incr wired
    }
  }
  return "$insts instances (place sum $place), $nets nets, $iterms pins on nets, $wired nets with wires"
}
set old_summary [design_summary $old_block]
set new_summary [design_summary $block]
puts "Slice cell: database $old_summary"
puts "Slice cell: DEF      $new_summary"
if {$old_summary ne $new_summary} {
  error "slice cell: the DEF does not give the database's design"
}
write_db $::env(RCC_OUT_ODB)
puts "Slice cell: wrote $::env(RCC_OUT_ODB)"
