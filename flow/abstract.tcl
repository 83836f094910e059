set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings_common.tcl]
source [file join $flow_dir settings_group.tcl]

# one corner per session, so that each view holds only its own corner's delays
set corner [string tolower $::env(FLOW_CORNER)]
read_physical $macro_lefs
read_timing [list $corner] $macro_libs
read_db [file join $out_dir final.odb]

# the constraints leave the clock port without a driving cell for the views, since
# its delay would otherwise be counted into every arc
set ::env(IQC_MODEL_VIEWS) 1
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_parasitic_model
extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]

write_timing_model -corner $corner -library_name ${design}_$::env(FLOW_CORNER) \
  [file join $out_dir ${design}_$::env(FLOW_CORNER).lib]
# Mean register arrival behind each clock pin, in both modes, for the top's band tree and
# its budget constraints. The top drives the pins with a slower edge than the ideal one
# of the views, which moves the mean by some 14 ps at SS, so that edge is set here.
foreach clock {clk ring_clk} {
  set_input_transition [dict get $clock_pin_slew $corner $clock] [get_ports $clock]
}
set stream [open [file join $out_dir ${design}_latency_$::env(FLOW_CORNER).txt] w]
foreach {mode sdc} [list func $::env(FLOW_SDC) shift [file join [file dirname $::env(FLOW_SDC)] ${design}_shift.sdc]] {
  if {$mode ne "func"} {
    set_mode $mode
    read_constraints $sdc
    set_propagated_clock [all_clocks]
    foreach clock {clk ring_clk} {
      set_input_transition [dict get $clock_pin_slew $corner $clock] [get_ports $clock]
    }
  }
  foreach clock {clk ring_clk} {
    puts $stream [format "%s %s %.2f" $mode $clock [mean_clock_arrival $clock $corner]]
  }
}
close $stream

# The top places the same abstract in R0 and MX rows, and the written LEF states no
# symmetry, so mirroring about x is allowed here.
if {$corner eq "ss"} {
  set lef_file [file join $out_dir $design.lef]
  write_abstract_lef -bloat_occupied_layers $lef_file
  set stream [open $lef_file]
  set lef [read $stream]
  close $stream
  if {![regsub -line {^(\s*CLASS BLOCK ;)$} $lef "\\1\n  SYMMETRY X ;" lef]} {
    error "no CLASS BLOCK line in $lef_file"
  }
  set stream [open $lef_file w]
  puts -nonewline $stream $lef
  close $stream
}
