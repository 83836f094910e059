# 5,000 um2 of unconnected buffers added at the core's origin
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
set core [$block getCoreArea]
for {set index 0} {$index * $size < 5000} {incr index} {
  set inst [odb::dbInst_create $block $master extra_$index]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
