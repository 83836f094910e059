set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings_common.tcl]
source [file join $flow_dir settings_group.tcl]

read_physical $macro_lefs
read_timing $corners $macro_libs
read_db [file join $out_dir 5_place.odb]
read_constraints $::env(FLOW_SDC)
set_parasitic_model
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# The tree builder would put the SRAMs on a macro tree of their own, which clocks them
# far from the registers they trade data with. Take their clock pins off before the
# tree and hang each on the leaf net of the nearest register afterwards.
set held_clock_pins [detach_macro_clocks]

clock_tree_synthesis {*}[dict_args $cts_options]
attach_macro_clocks $held_clock_pins
global_connect

# Port budgets follow the tree, so the constraints are read again with the tree in
# place, which moves every port delay to the registers' mean arrival.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The scan enable tree is kept from repairs, but its last group gathers the clock gates'
# test enables from all over the partition on one 195 um net. Its slew was estimated at
# 165 ps and extracted at 321 ps, over the 320 ps limit, so its nets are freed and long
# wires are cut by length, and its cells stay kept.
foreach net [[ord::get_db_block] getNets] {
  if {[string match scan_enable_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
shift_port_hold $port_hold_margins $hold_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set report [file join $report_dir cts]
report_clock_tree_summary $report
report_checks -path_delay max -corner ss -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report.setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 20 -sort_by_slack -digits 1 > $report.hold_ff.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_design_area
threshold_mix

save_stage 6_cts
