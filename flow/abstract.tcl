set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings_common.tcl]
source [file join $flow_dir settings_group.tcl]

# one corner per session, so that each view holds only its own corner's delays
set corner [string tolower $::env(FLOW_CORNER)]
read_physical $macro_lefs
read_timing [list $corner] $macro_libs
read_db [file join $out_dir 5_place.odb]

# the constraints leave the clock port without a driving cell for the views, since
# its delay would otherwise be counted into every arc
set ::env(IQC_MODEL_VIEWS) 1
read_constraints $::env(FLOW_SDC)
set_parasitic_model
estimate_parasitics -placement

write_timing_model -corner $corner -library_name ${design}_$::env(FLOW_CORNER) \
  [file join $out_dir ${design}_$::env(FLOW_CORNER).lib]
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers [file join $out_dir $design.lef]
}
