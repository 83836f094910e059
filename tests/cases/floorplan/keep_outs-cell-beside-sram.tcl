# a flop moved against the west edge of a correlation SRAM, inside its halo
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $correlation_master} {
    set sram $inst
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
set box [$sram getBBox]
$flop setLocation [expr {[$box xMin] - [[$flop getMaster] getWidth]}] [expr {[$box yMin] + 10 * $dbu}]
