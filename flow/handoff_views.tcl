set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings_common.tcl]
source [file join $flow_dir settings_$::env(FLOW_LEVEL).tcl]

# Each session times one corner and one mode, as each view is written, so the
# top's four-scene reading of the layout stages gives way to the plain one.
if {[info commands read_timing_corners] ne ""} {
  rename read_timing ""
  rename read_timing_corners read_timing
  rename read_constraints ""
  rename read_constraints_checked read_constraints
}

# one corner per session, as for the flow's own partition views
set corner [string tolower $::env(HANDOFF_CORNER)]
set corner_libs [dict get $macro_libs $corner]
# the top reads the partition's view of the same mode, which the flow writes for func only
if {[info exists ::env(HANDOFF_PARTITION_LIB)]} {
  set corner_libs [lreplace $corner_libs 0 0 $::env(HANDOFF_PARTITION_LIB)]
}
read_physical $macro_lefs
read_timing [list $corner] [dict create $corner $corner_libs]
read_db $::env(HANDOFF_DB)

if {[info exists ::env(HANDOFF_LIB)]} {
  # no driving cell on the clock port, so its delay stays out of every arc
  set ::env(IQC_MODEL_VIEWS) 1
  set ::clock_tree_built 1
  read_constraints $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  set_parasitic_model
  extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
  write_timing_model -corner $corner -library_name [file rootname [file tail $::env(HANDOFF_LIB)]] $::env(HANDOFF_LIB)
}

if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
