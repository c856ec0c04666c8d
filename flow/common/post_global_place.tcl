# After global placement

# Release the collar guides. The placer has already put the collars at their
# pins, and a region would stop the detailed placer from moving other cells in.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  puts "Released region [$region getName]"
  odb::dbRegion_destroy $region
}

# Stitch the scan chains
source $::env(RCC_ROOT)/flow/common/scan_stitch.tcl
