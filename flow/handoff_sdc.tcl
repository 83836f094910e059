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

# final layout at one corner
set corner [string tolower $::env(HANDOFF_CORNER)]
set corner_libs [dict get $macro_libs $corner]
if {[info exists ::env(HANDOFF_PARTITION_LIB)]} {
  set corner_libs [lreplace $corner_libs 0 0 $::env(HANDOFF_PARTITION_LIB)]
}
read_physical $macro_lefs
read_timing [list $corner] [dict create $corner $corner_libs]
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# flow constraints after the tree
set ::clock_tree_built 1
read_constraints $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_port_slacks $::env(HANDOFF_PORTS)

set written [file join $out_dir written.sdc]
write_sdc $written

# The port budgets count from one register's clock arrival (-reference_pin), which only
# this layout can resolve. Each delay is moved onto the clock edge at the clk port by the
# arrival that the timer uses on that side: late for input maximum and output minimum,
# early for input minimum and output maximum.
proc reference_arrival {clock pin} {
  global reference_arrivals
  set key "$clock $pin"
  if {![info exists reference_arrivals($key)]} {
    with_output_to_variable text {report_arrival -digits 6 [get_pins $pin]}
    set pattern "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)"
    if {![regexp $pattern $text -> early late]} {
      error "no rising arrival of $clock at $pin"
    }
    set reference_arrivals($key) [list $early $late]
  }
  return $reference_arrivals($key)
}

set stream [open $written r]
set lines [split [read $stream] \n]
close $stream

set resolved {}
set references 0
foreach line $lines {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {![regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
        $line -> command value options pin objects]} {
    if {[string match *-reference_pin* $line]} {
      error "reference pin in a form that cannot be resolved: $line"
    }
    lappend resolved $line
    continue
  }
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock] || [regexp {\-clock_fall|\-rise|\-fall} $options]} {
    error "reference pin in a form that cannot be resolved: $line"
  }
  lassign [reference_arrival $clock $pin] early late

  set sides {}
  foreach side {min max} {
    if {[regexp -- "-$side\\M" $options]} {
      lappend sides $side
    }
  }
  if {$sides eq ""} {
    set sides {min max}
  }
  regsub -all {\s*-(min|max|add_delay)\M} $options {} options
  foreach side $sides {
    if {$command eq "set_input_delay"} {
      set delay [expr {$value + ($side eq "max" ? $late : $early)}]
    } else {
      set delay [expr {$value - ($side eq "max" ? $early : $late)}]
    }
    lappend resolved [format "%s %.4f %s -%s -add_delay %s" $command $delay $options $side $objects]
  }
  incr references
}

set stream [open $::env(HANDOFF_OUT_SDC) w]
puts $stream "# $design, $::env(HANDOFF_MODE) mode, $::env(HANDOFF_CORNER) corner, clocks propagated"
puts $stream "# port delays count from the clock edge at the clock port"
puts $stream "set_units -time ps -capacitance fF"
foreach line $resolved {
  puts $stream $line
}
close $stream

foreach key [lsort [array names reference_arrivals]] {
  lassign $reference_arrivals($key) early late
  puts [format "reference %s early %.4f late %.4f" $key $early $late]
}
puts "resolved $references port delays into [file tail $::env(HANDOFF_OUT_SDC)]"
