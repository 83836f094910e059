# laypnr's check_wiring finds opens, dead ends and loose patches by metal alone, which
# drt::check_drc leaves out (DRT-9953), and returns their count
proc eco_wiring_check {} {
  set faults [check_wiring -verbose]
  if {$faults > 0} {
    error "wiring check: $faults faults"
  }
}
