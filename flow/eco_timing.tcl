set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings_common.tcl]
source [file join $flow_dir settings_$::env(FLOW_LEVEL).tcl]

# Both modes are timed at SS and FF on the routed ECO; a miss stops the stage, since no
# repair may move a cell that the release placed.
read_physical $macro_lefs
read_timing $corners $macro_libs
read_db [file join $out_dir 2_route.odb]
set ::clock_tree_built 1
set mode $::env(ECO_TIMING_MODE)
read_constraints [file join $flow_dir .. constraints iqc_top_$mode.sdc]
set_propagated_clock [all_clocks]
set_parasitic_model
extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]

set report [file join $report_dir eco_timing_$mode]
report_checks -path_delay max -corner ss -group_path_count 10 -sort_by_slack -digits 1 > $report.setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -sort_by_slack -digits 1 > $report.hold_ff.rpt
set misses {}
foreach corner $corners {
  set setup [corner_slack $corner max]
  set hold [corner_slack $corner min]
  puts [format "eco timing: %s %s setup %s ps, hold %s ps" $mode $corner $setup $hold]
  if {$setup < 0 || $hold < 0} {
    lappend misses $corner
  }
}
if {[llength $misses] > 0} {
  error "eco timing: $mode misses at [join $misses { and }], see $report.*"
}

# the function mode's run passes the routed database on
if {$mode eq "func"} {
  file copy -force [file join $out_dir 2_route.odb] [file join $out_dir 9_eco.odb]
  file mtime [file join $out_dir 9_eco.odb] [clock seconds]
}
