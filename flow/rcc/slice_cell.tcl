# Bring the slice cell of the routed top to the slice's routed LEF
#
# A top floorplanned on the views of an earlier slice stage keeps that
# stage's cell in its database. When the routed LEF differs from that cell
# only in its obstructions, the top's placement, wires and hierarchy stand,
# and the slices move to a cell read from the routed LEF. A master's boxes
# are frozen once read, so the cell is replaced rather than edited: the
# slices move to a copy of the routed cell under another name, the old cell
# is dropped, the routed LEF is read again under the slice's own name, and
# the slices move to it. Any other difference (size, class, pins or pin
# shapes) stops the script: then the top must be built again.
#
# RCC_ODB          the top's database
# RCC_SLICE_LEF    the slice's routed LEF
# RCC_WORK         folder for the renamed copies of the LEF
# RCC_OUT_ODB      database to write, only where the cell differs

set slice_name rcc_slice
read_db $::env(RCC_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set old_master [$db findMaster $slice_name]
if {$old_master eq "NULL"} {
  error "slice cell: no master $slice_name in $::env(RCC_ODB)"
}

# The LEF's cell, read on a side
set lef_db [odb::dbDatabase_create]
odb::read_lef $lef_db $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
if {[odb::read_lef $lef_db $::env(RCC_SLICE_LEF)] eq "NULL"} {
  error "slice cell: $::env(RCC_SLICE_LEF) could not be read"
}
set lef_master [$lef_db findMaster $slice_name]
if {$lef_master eq "NULL"} {
  error "slice cell: no macro $slice_name in $::env(RCC_SLICE_LEF)"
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
    size "[$old_master getWidth] [$old_master getHeight]" "[$lef_master getWidth] [$lef_master getHeight]" \
    class [$old_master getType] [$lef_master getType] \
    origin [$old_master getOrigin] [$lef_master getOrigin] \
    pins [pin_shapes $old_master] [pin_shapes $lef_master]] {
  if {$old ne $new} {
    error "slice cell: the LEF's $what differs from the database's cell, so the top must be built again"
  }
}

# A pin's use is not drawn; the LEF's stands and the change is listed
set changed 0
foreach old [pin_uses $old_master] new [pin_uses $lef_master] {
  if {$old ne $new} {
    puts "Slice cell: [lindex $old 0] is used as [lindex $new 1] in the LEF, as [lindex $old 1] in the database's cell"
    incr changed
  }
}
foreach old [obstructions $old_master] new [obstructions $lef_master] {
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

# The design as it stands: instances with their masters, places and
# orientations, nets with their pins and wires, and the hierarchy
proc design_summary {block} {
  set insts 0
  set place 0
  foreach inst [$block getInsts] {
    incr insts
    lassign [$inst getLocation] x y
    set place [expr {($place + $x * 7 + $y * 13 + [string length [[$inst getMaster] getName]] \
      + [string length [$inst getOrient]]) % 1000000007}]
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
  return "$insts instances (place sum $place), $nets nets, $iterms pins on nets, $wired nets with wires,\
    [llength [$block getModInsts]] module instances"
}
set before [design_summary $block]

# Move the slices to a renamed copy of the routed cell, drop the old cell,
# read the routed cell under its own name and move the slices to it. Each
# LEF is read from a file of its own name, since a library takes the name of
# its file and the old cell's library keeps its name.
set slices {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $old_master} {
    lappend slices $inst
  }
}
file mkdir $::env(RCC_WORK)
set in [open $::env(RCC_SLICE_LEF)]
set text [read $in]
close $in
set swap_lef [file join $::env(RCC_WORK) rcc_slice_swap.lef]
set out [open $swap_lef w]
puts -nonewline $out [regsub -all "\\m${slice_name}\\M" $text ${slice_name}_swap]
close $out
set routed_lef [file join $::env(RCC_WORK) rcc_slice_routed.lef]
file copy -force $::env(RCC_SLICE_LEF) $routed_lef

read_lef $swap_lef
set swap_master [$db findMaster ${slice_name}_swap]
foreach inst $slices {
  if {![$inst swapMaster $swap_master]} {
    error "slice cell: [$inst getName] could not move to the renamed cell"
  }
}
odb::dbMaster_destroy $old_master
read_lef $routed_lef
set master [$db findMaster $slice_name]
if {$master eq "NULL" || [obstructions $master] ne [obstructions $lef_master]} {
  error "slice cell: the routed cell was not read under its own name"
}
foreach inst $slices {
  if {![$inst swapMaster $master]} {
    error "slice cell: [$inst getName] could not move to the routed cell"
  }
}
odb::dbMaster_destroy $swap_master

set after [design_summary $block]
puts "Slice cell: before $before"
puts "Slice cell: after  $after"
if {$before ne $after} {
  error "slice cell: the design changed with the cell"
}
puts "Slice cell: [llength $slices] slices on the routed cell"
write_db $::env(RCC_OUT_ODB)
puts "Slice cell: wrote $::env(RCC_OUT_ODB)"
