set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings_common.tcl]
source [file join $flow_dir settings_$::env(FLOW_LEVEL).tcl]

read_physical $macro_lefs
read_timing $corners $macro_libs
read_db [file join $out_dir 6_cts.odb]
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_parasitic_model
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route
set report [file join $report_dir route]
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -congestion_report_file $report.congestion.rpt
estimate_parasitics -global_routing
# the top times its partitions' pins against their budgets on these parasitics
if {[info commands read_budgets] ne ""} {
  read_budgets
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
if {[info exists shift_sdc]} {
  source [file join $flow_dir scan_order.tcl]
  repair_shift_hold $shift_sdc $::env(FLOW_SDC) $scan_delay_cells $hold_margin
}
if {[info exists port_hold_margins]} {
  shift_port_hold $port_hold_margins $hold_margin
}
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
if {[info exists port_hold_margins]} {
  read_constraints $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}
# the top narrows cells with slack to spare, only here, before fill and the detailed route
if {$::env(FLOW_LEVEL) eq "top"} {
  source [file join $flow_dir recover.tcl]
  recover_drive
}
detailed_placement
global_route -end_incremental -verbose -congestion_report_file $report.congestion_repair.rpt
global_connect
check_placement -verbose
save_stage 7_global_route

# Fillers and decaps go in before the detailed route, so that the router sees them
# and no later cell can break spacing to a wire. The deck wants every row gap filled.
filler_placement $filler_masters
global_connect
check_placement -verbose

# detailed route
detailed_route -output_drc $report.drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

save_stage 8_route

