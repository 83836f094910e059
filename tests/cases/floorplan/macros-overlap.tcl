# the two coefficient SRAMs moved onto one place
set pair {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $coefficient_master} {
    lappend pair $inst
  }
}
[lindex $pair 1] setPlacementStatus PLACED
[lindex $pair 1] setLocation {*}[[lindex $pair 0] getLocation]
[lindex $pair 1] setPlacementStatus FIRM
