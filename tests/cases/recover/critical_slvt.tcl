# Forces the SLVT cells on the worst setup paths of a routed top to RVT in one set, which
# the guard of the threshold recovery must refuse and take back.
set root [file normalize [file join [file dirname [info script]] .. .. ..]]
set flow_dir [file join $root flow]
source [file join $flow_dir settings_common.tcl]
source [file join $flow_dir settings_top.tcl]

read_physical $macro_lefs
read_timing $corners $macro_libs
read_db $::env(RECOVER_CASE_DB)
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_parasitic_model
extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]

source [file join $flow_dir recover.tcl]
set recover_min_set 1000000
recover_modes threshold
set excluded [recover_excluded threshold]
recover_begin threshold $excluded

# SLVT cells on the worst paths
set block [ord::get_db_block]
set changes {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack -scene ss] {
  foreach pin [[$path_end path] pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL"} {
      continue
    }
    set name [$inst getName]
    set from [[$inst getMaster] getName]
    if {![recover_is_logic [$inst getMaster]] || ![string match *_SL $from] || [dict exists $excluded $name]} {
      continue
    }
    set to [regsub {_SL$} $from _R]
    if {[recover_vt_match $from $to] eq "" && [lsearch -exact $changes $name] < 0} {
      lappend changes $name $to
    }
  }
}
if {[llength $changes] == 0} {
  puts "case: no SLVT cell on the worst paths"
  exit 1
}

set before [lmap {name to} $changes {[[$block findInst $name] getMaster] getName}]
recover_try threshold forced $changes
set after [lmap {name to} $changes {[[$block findInst $name] getMaster] getName}]
puts "case: [expr {[llength $changes] / 2}] SLVT cells forced to RVT, [expr {$before eq $after ? "all restored" : "not restored"}]"
exit [expr {$before ne $after}]
