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
source [file join $flow_dir handoff_ports.tcl]

set sdc $::env(HANDOFF_SDC)
set name [file tail $sdc]
proc fail {reason} {
  global name
  puts "FAIL sdc $name: $reason"
  exit 1
}

foreach file [concat [list $sdc $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF)] $macro_lefs] {
  if {![file exists $file] || [file size $file] == 0} {
    fail "no file $file"
  }
}

# delivered views only, at one corner
set corner [string tolower $::env(HANDOFF_CORNER)]
set corner_libs [dict get $macro_libs $corner]
if {[info exists ::env(HANDOFF_PARTITION_LIB)]} {
  set corner_libs [lreplace $corner_libs 0 0 $::env(HANDOFF_PARTITION_LIB)]
}
read_physical $macro_lefs
read_timing [list $corner] [dict create $corner $corner_libs]
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
read_spef $::env(HANDOFF_SPEF)

# The file runs in an interpreter that knows the SDC commands and nothing else, so that a
# sourced helper, a procedure or a variable of the flow stops the read as an unknown name.
set sdc_commands {
  all_clocks all_inputs all_outputs all_registers create_clock create_generated_clock
  current_design current_instance get_cells get_clocks get_lib_cells get_lib_pins get_libs
  get_nets get_pins get_ports group_path set_case_analysis set_clock_gating_check
  set_clock_groups set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty
  set_data_check set_disable_timing set_drive set_driving_cell set_false_path set_fanout_load
  set_hierarchy_separator set_ideal_latency set_ideal_network set_ideal_transition
  set_input_delay set_input_transition set_load set_logic_dc set_logic_one set_logic_zero
  set_max_area set_max_capacitance set_max_delay set_max_fanout set_max_time_borrow
  set_max_transition set_min_capacitance set_min_delay set_min_pulse_width
  set_multicycle_path set_operating_conditions set_output_delay set_port_fanout_number
  set_propagated_clock set_resistance set_sense set_timing_derate set_units
  set_wire_load_min_block_size set_wire_load_mode set_wire_load_model
  set_wire_load_selection_group
}
interp create reader
foreach command [reader eval {info commands}] {
  if {$command ne "list"} {
    interp hide reader $command
  }
}
foreach command $sdc_commands {
  interp alias reader $command {} $command
}

set log [file join $report_dir [file rootname $name].read.log]
log_begin $log
set failed [catch {interp invokehidden reader source $sdc} message]
log_end
if {$failed} {
  set where ""
  regexp {\(file "[^"]*" line ([0-9]+)\)} $::errorInfo -> where
  fail "line $where: $message"
}

# Once the clocks are propagated the timer runs while the file is read, and the libraries'
# own notes come out then (STA-1122, STA-3792). They say nothing about the constraints.
set stream [open $log r]
set problems [regexp -all -inline -line {^\[(?:WARNING (?!STA-1122|STA-3792)|ERROR)[^\n]*} [read $stream]]
close $stream
if {[llength $problems] > 0} {
  foreach line [lrange $problems 0 9] {
    puts $line
  }
  fail "[llength $problems] lines of warnings or errors while reading, see $log"
}

# every port path against the flow's constraints on the final layout
set ports [file join $report_dir [file rootname $name].ports.txt]
set count [write_port_slacks $ports]
if {$count == 0} {
  fail "no timed path at any port"
}
set reference {}
set stream [open $::env(HANDOFF_PORTS) r]
foreach line [split [read $stream] \n] {
  if {[llength $line] == 3} {
    dict set reference "[lindex $line 0] [lindex $line 1]" [lindex $line 2]
  }
}
close $stream
set delivered {}
set stream [open $ports r]
foreach line [split [read $stream] \n] {
  if {[llength $line] == 3} {
    dict set delivered "[lindex $line 0] [lindex $line 1]" [lindex $line 2]
  }
}
close $stream

# Inputs must time exactly as in the flow. Outputs lose the credit for the clock path that
# the reference register shares with the launching register, so they may only read lower.
set input_change 0.0
set output_loss 0.0
set wrong {}
dict for {key slack} $reference {
  lassign $key side endpoint
  if {![dict exists $delivered $key]} {
    lappend wrong "$key: no path"
    continue
  }
  set change [expr {[dict get $delivered $key] - $slack}]
  if {[string first / $endpoint] < 0} {
    set output_loss [expr {max($output_loss, -$change)}]
    if {$change > 0.01} {
      lappend wrong "$key: [dict get $delivered $key] ps against $slack ps"
    }
  } else {
    set input_change [expr {max($input_change, abs($change))}]
    if {abs($change) > 0.01} {
      lappend wrong "$key: [dict get $delivered $key] ps against $slack ps"
    }
  }
}
if {[dict size $delivered] != [dict size $reference]} {
  lappend wrong "[dict size $delivered] paths against [dict size $reference]"
}
if {[llength $wrong] > 0} {
  foreach line [lrange $wrong 0 9] {
    puts $line
  }
  fail "[llength $wrong] port paths time apart from the flow's constraints"
}
puts [format "PASS sdc %s: %d port paths, inputs within %.4f ps, outputs up to %.4f ps below the flow's constraints" \
  $name $count $input_change $output_loss]
