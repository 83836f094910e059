set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings_common.tcl]
source [file join $flow_dir settings_$::env(FLOW_LEVEL).tcl]

read_physical $macro_lefs
read_timing $corners $macro_libs
read_db [file join $out_dir 4_scan_stitch.odb]
read_constraints $::env(FLOW_SDC)
set_parasitic_model
set_dont_use $dont_use_cells

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# every port that switches gets a buffer of its own, which sign-off asks for
buffer_ports -inputs -outputs
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
estimate_parasitics -placement

set report [file join $report_dir place]
report_checks -path_delay max -corner ss -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report.setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -sort_by_slack -digits 1 > $report.hold_ff.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_design_area
threshold_mix

save_stage 5_place 1
file copy -force [file join $out_dir 5_place.def] [file join $out_dir placed.def]

# every endpoint timed, every register clocked, no loop
check_setup -verbose > $report.check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock \
  > $report.unconstrained.rpt
fail_on_lines $report.unconstrained.rpt {^Warning} "check_setup"
check_placement -verbose
