# After global placement

# Release the collar guides. The placer has already put the collars at their
# pins, and a region would stop the detailed placer from moving other cells in.
set block [ord::get_db_block]

# Free the collar cells held before global placement, so that detailed
# placement legalizes them with the rest
set freed 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} { continue }
  set path [file dirname [$macro getName]]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]
        && [string match $path/* [$inst getName]]} {
      $inst setPlacementStatus PLACED
      incr freed
    }
  }
}
puts "Freed $freed collar cells"
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  puts "Released region [$region getName]"
  odb::dbRegion_destroy $region
}

# Stitch the scan chains
source $::env(RCC_ROOT)/flow/common/scan_stitch.tcl
