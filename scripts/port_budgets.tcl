set flat_design_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set budget_file [file normalize $::env(BUDGET_FILE)]
set side [dict get {SS max FF min} $corner]
if {![file readable $budget_file]} {
  puts "FAIL inputs: no file $budget_file"
  exit 1
}

# uncertainty as the mode's constraints set it
set written [file join $work constraints_${mode}_$corner.sdc]
write_sdc -no_timestamp $written
set stream [open $written r]
set text [read $stream]
close $stream
set uncertainty {}
foreach clock {clk ring_clk} {
  foreach check {setup hold} {
    if {![regexp -line "^set_clock_uncertainty -$check (\[0-9.e+-\]+) $clock\$" $text -> value]} {
      puts "FAIL inputs: no $check uncertainty of $clock in $written"
      exit 1
    }
    dict set uncertainty $clock $check $value
  }
}

# partition ports by name, from the first copy
set ports {}
foreach pin [get_pins u_group0/*] {
  dict set ports [string range [get_full_name $pin] [string length u_group0/] end] [get_property $pin direction]
}

# The budget file is read in an interpreter of its own, in which the timing commands
# only record each port's clock and delays.
set reader [interp create]
proc budget_ports {args} {
  global ports
  set found {}
  foreach pattern [join $args] {
    set matched 0
    foreach name [dict keys $ports] {
      if {[string first * $pattern] >= 0 ? [string match [string map {\[ \\\[ \] \\\]} $pattern] $name] : $name eq $pattern} {
        lappend found $name
        set matched 1
      }
    }
    if {!$matched} {
      error "get_ports $pattern matches no partition port"
    }
  }
  return $found
}
proc budget_delay {direction args} {
  global budgets ports
  set clock ""
  set sides {max min}
  set rest {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -- $word {
      -clock { set clock [lindex $args [incr i]] }
      -reference_pin { incr i }
      -max { set sides max }
      -min { set sides min }
      -add_delay {}
      default { lappend rest $word }
    }
  }
  if {$clock eq "" || [llength $rest] != 2} {
    error "set_${direction}_delay $args: no clock, delay or ports"
  }
  lassign $rest delay names
  foreach name $names {
    if {[dict get $ports $name] ne $direction} {
      error "set_${direction}_delay on $name, which is an [dict get $ports $name]"
    }
    dict set budgets $name clock $clock
    foreach one $sides {
      dict set budgets $name $one $delay
    }
  }
}
set budgets {}
$reader alias get_ports budget_ports
$reader alias set_input_delay budget_delay input
$reader alias set_output_delay budget_delay output
$reader eval {
  proc get_clocks {name} { return $name }
  proc at_mean_arrival {clock} { return [list -clock $clock] }
  proc all_inputs {args} {}
  proc all_outputs {args} {}
  proc set_driving_cell {args} {}
  proc set_load {args} {}
  # the helper that places the reference pin has no part in the budget itself
  rename source read_budget
  proc source {file} {}
}
foreach clock {clk ring_clk} {
  $reader eval [list set period($clock) [get_property [get_clocks $clock] period]]
}
$reader eval {
  proc get_property {clock property} {
    global period
    if {$property ne "period"} {
      error "get_property $property"
    }
    return $period($clock)
  }
}
if {[catch {$reader eval [list read_budget $budget_file]} message]} {
  puts "FAIL inputs: $budget_file: $message"
  exit 1
}
interp delete $reader
if {[dict size $budgets] == 0} {
  puts "FAIL inputs: $budget_file gives no budget"
  exit 1
}
set unbudgeted [lsort [lmap name [dict keys $ports] {expr {[dict exists $budgets $name] ? [continue] : $name}}]]
puts "[dict size $budgets] partition ports budgeted, without a budget: $unbudgeted"

# mean clock arrival at each copy's registers, midway between early and late, SRAMs and clock gates aside
set macros {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  dict set macros [get_full_name $cell] 1
}
# The timer finds arrivals only when a report asks for them, and a pin read before
# that gives an infinite time, so the whole design is timed first.
report_worst_slack -max
report_worst_slack -min

set means {}
foreach clock {clk ring_clk} {
  set sums {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    if {![regexp {^(u_group[0-3])/(.*)/[^/]+$} $name -> partition cell] || [dict exists $macros $partition/$cell]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late]} {
      dict lappend sums $partition [expr {($early + $late) / 2}]
    }
  }
  foreach partition $partitions {
    if {![dict exists $sums $partition]} {
      puts "FAIL inputs: no $clock register of $partition has a clock arrival"
      exit 1
    }
    set times [dict get $sums $partition]
    dict set means $partition $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
}

# Each port is measured at the partition's own cells on the pin's net (loads of an input,
# the driver of an output), so the short wire inside counts against the outside.
proc pin_time {pin property} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${property}_$edge]
    # an unreached pin reads as an infinite time, which is no measurement
    if {[string is double -strict $value] && abs($value) < 1e30} {
      lappend values $value
    }
  }
  return $values
}

# slacks at the loads of a partition output: cells of the top, inputs of another
# partition, and output ports of the top
proc outside_slacks {pin_name side} {
  set slacks {}
  set net [get_nets -of_objects [get_pins $pin_name]]
  set loads {}
  foreach pin [get_pins -of_objects $net] {
    set name [get_full_name $pin]
    if {$name eq $pin_name || [get_property $pin direction] ne "input"} {
      continue
    }
    if {[get_property $pin is_hierarchical]} {
      foreach inner [get_pins -of_objects [get_nets $name]] {
        if {[get_property $inner direction] eq "input"} {
          lappend loads $inner
        }
      }
    } else {
      lappend loads $pin
    }
  }
  foreach object [concat $loads [get_ports -quiet -of_objects $net]] {
    set slack [get_property $object slack_$side]
    if {[string is double -strict $slack]} {
      lappend slacks $slack
    }
  }
  return $slacks
}

set report [file normalize $::env(BUDGET_REPORT)]
file mkdir [file dirname $report]
set stream [open $report w]
puts $stream [format "%-10s %-24s %-8s %-4s %10s %10s %10s" placement port clock side outside budget margin]
set failed 0
set constant {}
foreach partition $partitions {
  set worst {}
  set misses 0
  dict for {name budget} $budgets {
    set clock [dict get $budget clock]
    set period [get_property [get_clocks $clock] period]
    set mean [dict get $means $partition $clock]
    set limit [dict get $budget $side]
    set direction [dict get $ports $name]
    set times {}
    set held 0
    if {$direction eq "input"} {
      foreach pin [get_pins -of_objects [get_nets $partition/$name]] {
        if {[get_property $pin direction] ne "input"} {
          continue
        }
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
          set held 1
          continue
        }
        lappend times {*}[pin_time $pin arrival_$side]
      }
    } else {
      # The required time at the driver is read through the loads outside the partition
      # (arrival at the driver plus the slack at each load), so that paths inside the
      # partition from the same driver do not count.
      set arrivals {}
      foreach pin [get_pins -of_objects [get_nets $partition/$name]] {
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
          set held 1
          continue
        }
        lappend arrivals {*}[pin_time $pin arrival_$side]
      }
      if {[llength $arrivals] > 0} {
        set arrival [expr {$side eq "max" ? [tcl::mathfunc::max {*}$arrivals] : [tcl::mathfunc::min {*}$arrivals]}]
        foreach slack [outside_slacks $partition/$name $side] {
          lappend times [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
        }
      }
    }
    if {[llength $times] == 0} {
      if {$held} {
        dict set constant $name 1
        continue
      }
      puts "FAIL budget $partition/$name: no $side time at the partition's cells"
      set failed 1
      continue
    }

    # outside share of the path, counted from the copy's mean register arrival
    if {$direction eq "input" && $side eq "max"} {
      set outside [expr {[tcl::mathfunc::max {*}$times] - $mean}]
      set margin [expr {$limit - $outside}]
    } elseif {$direction eq "input"} {
      set outside [expr {[tcl::mathfunc::min {*}$times] - $mean}]
      set margin [expr {$outside - $limit}]
    } elseif {$side eq "max"} {
      set outside [expr {$period + $mean - [dict get $uncertainty $clock setup] - [tcl::mathfunc::min {*}$times]}]
      set margin [expr {$limit - $outside}]
    } else {
      set outside [expr {$mean + [dict get $uncertainty $clock hold] - [tcl::mathfunc::max {*}$times]}]
      set margin [expr {$outside - $limit}]
    }
    puts $stream [format "%-10s %-24s %-8s %-4s %10.1f %10.1f %10.1f" $partition $name $clock $side $outside $limit $margin]
    if {$margin < 0} {
      incr misses
    }
    if {$worst eq "" || $margin < [lindex $worst 1]} {
      set worst [list $name $margin $outside $limit]
    }
  }
  lassign $worst name margin outside limit
  set ok [expr {$misses == 0}]
  if {!$ok} {
    set failed 1
  }
  puts [format "%s budget %s %s %s %s: worst %s, outside %.1f ps against %.1f ps, margin %.1f ps, %d ports over" \
    [expr {$ok ? "PASS" : "FAIL"}] $side $mode $corner $partition $name $outside $limit $margin $misses]
}
close $stream
if {[dict size $constant] > 0} {
  puts "note held by case analysis in $mode: [lsort [dict keys $constant]]"
}
exit $failed
