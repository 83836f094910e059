set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings_common.tcl]
source [file join $flow_dir settings_$::env(FLOW_LEVEL).tcl]

read_physical $macro_lefs
read_timing $corners $macro_libs
read_db [file join $out_dir 8_route.odb]
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_parasitic_model
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# The repair aims at zero slack on the extracted routes. ECO_SETUP_TARGET and
# ECO_HOLD_TARGET raise the aim, to run the repair on a layout that already meets it.
set setup_target [expr {[info exists ::env(ECO_SETUP_TARGET)] ? $::env(ECO_SETUP_TARGET) : 0}]
set hold_target [expr {[info exists routed_hold_aim] ? $routed_hold_aim : 0}]
if {[info exists ::env(ECO_HOLD_TARGET)]} {
  set hold_target $::env(ECO_HOLD_TARGET)
}

extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
if {[info commands read_budgets] ne ""} {
  read_budgets
}
set setup_slack [tcl::mathfunc::min {*}[lmap scene [corner_scenes ss] {corner_slack $scene max}]]
set hold_slack [tcl::mathfunc::min {*}[lmap scene [corner_scenes ff] {corner_slack $scene min}]]
puts [format "eco: routed slack setup %s ps at SS, hold %s ps at FF" $setup_slack $hold_slack]

if {$setup_slack >= $setup_target && $hold_slack >= $hold_target} {
  puts "eco: no endpoint below the aim, the routed database is kept"
  file copy -force [file join $out_dir 8_route.odb] [file join $out_dir 9_eco.odb]
  # a copy keeps the source's date, which make would take for a stale stage
  file mtime [file join $out_dir 9_eco.odb] [clock seconds]
} else {

# cells as routed
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Fillers fill every row gap, so they come out before the repair and go back after it.
global_route -start_incremental
remove_fillers
if {$setup_slack < $setup_target} {
  repair_timing -setup -setup_margin $setup_target
}
if {$hold_slack < $hold_target} {
  repair_timing -hold -hold_margin $hold_target {*}$hold_repair_options
}
detailed_placement
filler_placement $filler_masters
global_connect
check_placement -verbose

# Every net on a new, resized or moved cell loses its wires and is routed again.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  if {[[$inst getMaster] getType] eq "CORE_SPACER" || [string match DECAP* [[$inst getMaster] getName]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells changed, [dict size $touched] nets to route again"
global_route -end_incremental -verbose -congestion_report_file [file join $report_dir eco.congestion.rpt]

detailed_route -output_drc [file join $report_dir eco.drc.rpt] -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
puts [format "eco: repaired slack setup %s ps at SS, hold %s ps at FF" [corner_slack ss max] [corner_slack ff min]]
save_stage 9_eco
}

# After routing only threshold swaps, which keep each cell's footprint and pins.
source [file join $flow_dir recover.tcl]
recover_threshold
save_stage 9_eco
