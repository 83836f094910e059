set flow_dir [file normalize [expr {[info exists ::env(SCAN_ORDER_FLOW)] ? $::env(SCAN_ORDER_FLOW) : "flow"}]]
source [file join $flow_dir settings_common.tcl]
source [file join $flow_dir settings_top.tcl]
source [file join $flow_dir scan_order.tcl]

read_physical $macro_lefs
read_timing $corners $macro_libs
read_db $::env(SCAN_ORDER_DB)
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_parasitic_model
set_dont_use $dont_use_cells
estimate_parasitics -placement

# a delay cell list that names no cell of the kit
if {$::env(SCAN_ORDER_CASE) eq "no_delay_cells"} {
  repair_shift_hold $shift_sdc $::env(FLOW_SDC) {HB9xp67_ASAP7_75t_R} $hold_margin
} else {
  order_scan_by_leaf
}
