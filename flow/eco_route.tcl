set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings_common.tcl]
source [file join $flow_dir settings_$::env(FLOW_LEVEL).tcl]
source [file join $flow_dir .. tools eco_route_hook.tcl]

read_physical $macro_lefs
read_timing $corners $macro_libs
set start $::env(ECO_ROUTE_START)
if {[file extension $start] eq ".def"} {
  read_def $start
} else {
  read_db $start
}
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_parasitic_model
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# changed nets
set changed [dict create]
set stream [open $::env(ECO_ROUTE_NETS) r]
foreach line [split [read $stream] \n] {
  set name [string trim [lindex [split $line #] 0]]
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "eco route: $name is no signal net of the design"
  }
  dict set changed $name $net
}
close $stream
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# The router keeps FIXED wires where they are, also where a new wire would want them moved,
# so every other net's wiring is held that way and gets its own wire type back after the route.
set held [dict create]
set open {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $changed $name]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    dict set held $name [$net getWireType]
    $net setWireType FIXED
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open $name
  }
}
if {[llength $open] > 0} {
  error "eco route: [llength $open] unrouted nets are not listed, first [lrange $open 0 9]"
}
puts "eco route: [dict size $changed] nets to route, [dict size $held] held"

# global and detailed route of the changed nets
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set report [file join $report_dir eco_route]
# The held wires fill the gcells around the changed nets, so the estimate can overflow by a
# track where the detailed route still fits.
global_route -allow_congestion -verbose -congestion_report_file $report.congestion.rpt
detailed_route -output_drc $report.drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

dict for {name type} $held {
  [$block findNet $name] setWireType $type
}

# every changed net with more than one pin must have wires now
set unrouted {}
dict for {name net} $changed {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
if {[llength $unrouted] > 0} {
  error "eco route: [llength $unrouted] changed nets left unrouted, first [lrange $unrouted 0 9]"
}

# rule and wiring checks of the whole layout, held wires included
fail_on_lines $report.drc.rpt {^violation type} "eco route"
drt::check_drc -output_file $report.check_drc.rpt
fail_on_lines $report.check_drc.rpt {^violation type} "rule check"
eco_wiring_check

set stage [expr {[info exists ::env(ECO_ROUTE_STAGE)] ? $::env(ECO_ROUTE_STAGE) : "eco_route"}]
save_stage $stage 1
