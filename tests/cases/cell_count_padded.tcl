# Slice padded with unused cells

# Add 6,000 placed buffers that drive nothing, about 12% of the slice
set master [[$block getDataBase] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
for {set index 0} {$index < 6000} {incr index} {
  set inst [odb::dbInst_create $block $master "padding_$index"]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
puts "Added 6000 unused buffers"
