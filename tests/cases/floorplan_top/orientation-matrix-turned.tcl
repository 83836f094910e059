# the upper matrix SRAM unmirrored, so that its pins face the west strip
set upper ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $matrix_master} {
    if {$upper eq "" || [[$inst getBBox] yMin] > [[$upper getBBox] yMin]} {
      set upper $inst
    }
  }
}
$upper setPlacementStatus PLACED
$upper setOrient R0
$upper setPlacementStatus FIRM
