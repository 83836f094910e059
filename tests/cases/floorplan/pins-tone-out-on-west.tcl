# tone_out_valid moved to the west edge
set bterm [$block findBTerm tone_out_valid]
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set height [expr {[$box yMax] - [$box yMin]}]
    set width [expr {[$box xMax] - [$box xMin]}]
    set y [$box yMin]
  }
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer 0 $y $width [expr {$y + $height}]
$bpin setPlacementStatus PLACED
