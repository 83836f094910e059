set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings_common.tcl]
source [file join $flow_dir settings_$::env(FLOW_LEVEL).tcl]

read_physical $macro_lefs
read_timing $corners $macro_libs
read_db [file join $out_dir 9_eco.odb]
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_parasitic_model

# The scan enable tree names its buffers as their nets, which a netlist reader refuses.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename [$inst getName]_cell
  }
}

# the deck reads a DEF written before extraction, which drops the router's patches
save_stage final 1
write_verilog [file join $out_dir final.v]

extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $out_dir final.spef]
report_routed_timing [file join $report_dir final]
