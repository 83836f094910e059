set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source [file join $flow_dir settings_common.tcl]
source [file join $flow_dir settings_top.tcl]

# The database is read from the flow folder, and everything written goes to FLOW_OUT,
# so that a reference build is never written into.
set database [file join $::env(CLASSIFY_FLOW) final.odb]
set mode $::env(CLASSIFY_MODE)
set sdc [file join $flow_dir .. constraints iqc_top_$mode.sdc]
foreach file [list $database $sdc] {
  if {![file readable $file]} {
    puts "FAIL classify timing: no file $file"
    exit 1
  }
}

read_physical $macro_lefs
read_timing $corners $macro_libs
read_db $database
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
set_parasitic_model
extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]

# one line per endpoint, its worst hold path at FF
set endpoints [file join $out_dir hold_ff_$mode.txt]
report_checks -path_delay min -corner ff -format end -group_path_count 1000000 -endpoint_path_count 1 \
  -digits 4 > $endpoints
puts [format "classify timing: %s worst hold %s ps at FF" $mode [corner_slack ff min]]
