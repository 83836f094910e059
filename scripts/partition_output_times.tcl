# earliest and latest change of every partition output, and latest arrival at every input's
# first register, against the partition's mean register clock, on its sign-off netlist
set root [file normalize [file join [file dirname [info script]] ..]]
set mode $::env(PART_MODE)
set corner $::env(PART_CORNER)
set netlist [file join $::env(PART_SIGNOFF) layout final.v]
set spef [file join $::env(PART_SIGNOFF) parasitics $corner.spef]
set sdc [file join $root constraints iqc_group_$mode.sdc]
foreach file [list $netlist $spef $sdc] {
  if {![file readable $file]} {
    puts "FAIL inputs: no file $file"
    exit 1
  }
}

set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
foreach vt {RVT LVT SLVT} {
  foreach kind {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain -directory $lib_dir asap7sc7p5t_${kind}_${vt}_${corner}_nldm_*.lib*]
    if {[llength $found] == 0} {
      puts "FAIL inputs: no $kind $vt library at $corner"
      exit 1
    }
    read_liberty [lindex [lsort $found] 0]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty [file join $lib_dir $macro.lib]
}
read_verilog $netlist
link_design iqc_group
read_spef $spef
read_sdc $sdc
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# mean register clock, SRAMs aside, as the port budget check takes it
set means {}
foreach clock {clk ring_clk} {
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late] && abs($early) < 1e30} {
      lappend times [expr {($early + $late) / 2}]
    }
  }
  if {[llength $times] == 0} {
    puts "FAIL inputs: no $clock register with a clock arrival"
    exit 1
  }
  dict set means $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "mean %s %s %s %.2f ps over %d registers" $mode $corner $clock [dict get $means $clock] [llength $times]]
}

proc times_of {pin property} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${property}_$edge]
    if {[string is double -strict $value] && abs($value) < 1e30} {
      lappend values $value
    }
  }
  return $values
}

set report [open $::env(PART_REPORT) w]
puts $report [format "%-24s %-8s %-6s %10s %10s" port clock kind early late]
foreach port [lsort -dictionary [lmap port [all_outputs] {get_full_name $port}]] {
  # at the driving cell, as the port budget check measures an output
  set drivers [get_pins -quiet -of_objects [get_nets $port] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    puts "FAIL $port: [llength $drivers] drivers"
    exit 1
  }
  set early [times_of $drivers arrival_min]
  set late [times_of $drivers arrival_max]
  set clock [expr {[string match ring_out* $port] || $port eq "scan_out\[8\]" ? "ring_clk" : "clk"}]
  if {[llength $early] == 0} {
    puts $report [format "%-24s %-8s %-6s %10s %10s" $port $clock held - -]
    continue
  }
  set mean [dict get $means $clock]
  puts $report [format "%-24s %-8s %-6s %10.1f %10.1f" $port $clock output \
    [expr {[tcl::mathfunc::min {*}$early] - $mean}] [expr {[tcl::mathfunc::max {*}$late] - $mean}]]
}
close $report
