# The band's logic fills most of its rows, so the top's global placement also spreads
# cells away from the congestion that it estimates, then runs the shared placement steps.
rename global_placement global_placement_stock
proc global_placement {args} {
  global place_routability
  if {$place_routability} {
    lappend args -routability_driven
  }
  global_placement_stock {*}$args
}
source [file join [file dirname [file normalize [info script]]] place.tcl]
