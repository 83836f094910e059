# the east correlation SRAM mirrored, so that its pins face the partition edge
set east ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $correlation_master} {
    if {$east eq "" || [[$inst getBBox] xMin] > [[$east getBBox] xMin]} {
      set east $inst
    }
  }
}
$east setPlacementStatus PLACED
$east setOrient MY
$east setPlacementStatus FIRM
