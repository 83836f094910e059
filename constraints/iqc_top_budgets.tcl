# Implementation only: the top's repairs time every pin of every partition copy against the
# partition's port budgets, counted from the copy's own mean register clock at the scene's
# corner. The sign-off constraints hold none of this, and the port budget check stays the
# measure. The flow sets budget_scene, budget_sides (the maximum budgets hold at SS and the
# minimum ones at FF, as the partition states them), budget_latency ({clock ps} behind the
# copy's clock pin, as the partition writes it for this corner and mode) and
# budget_uncertainty, and names in budget_left_out the ports whose paths run straight to
# the top's own ports, whose constraints time them.

set budget_file [file join [file dirname [info script]] iqc_group_budget.tcl]
if {[info exists budget_source]} {
  set budget_file $budget_source
}
if {![file readable $budget_file]} {
  error "budgets: no file $budget_file"
}

# the budget file, read in an interpreter of its own in which the timing commands record
# each port's clock, direction and delays
set budget_reader [interp create]
set budget_ports {}
proc budget_record {direction args} {
  global budget_ports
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
    error "budgets: set_${direction}_delay $args gives no clock, delay or ports"
  }
  lassign $rest delay names
  foreach name $names {
    dict set budget_ports $name direction $direction
    dict set budget_ports $name clock $clock
    foreach side $sides {
      dict set budget_ports $name $side $delay
    }
  }
}
$budget_reader alias set_input_delay budget_record input
$budget_reader alias set_output_delay budget_record output
foreach clock {clk ring_clk} {
  $budget_reader eval [list set period($clock) [get_property [get_clocks $clock] period]]
}
$budget_reader eval {
  proc get_ports {patterns} { return [join $patterns] }
  proc get_clocks {name} { return $name }
  proc get_property {clock property} {
    global period
    return $period($clock)
  }
  proc at_mean_arrival {clock} { return [list -clock $clock] }
  proc all_inputs {args} {}
  proc all_outputs {args} {}
  proc set_driving_cell {args} {}
  proc set_load {args} {}
  rename source read_budget
  proc source {file} {}
}
$budget_reader eval [list read_budget $budget_file]
interp delete $budget_reader

# copies and their pins; a pattern of the budget file names pins by glob
set budget_copies [get_cells -filter "ref_name == iqc_group"]
if {[llength $budget_copies] != 4} {
  error "budgets: [llength $budget_copies] partition copies"
}
set budget_pin_names [lmap pin [get_pins [get_full_name [lindex $budget_copies 0]]/*] {
  lindex [split [get_full_name $pin] /] end
}]

# mean of the early and late arrival of the clock's rising edge at a pin, in this scene
proc budget_pin_arrival {pin clock} {
  global budget_scene
  with_output_to_variable text {report_arrival -scene $budget_scene -digits 6 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "budgets: no $clock arrival at [get_full_name $pin] in $budget_scene"
  }
  return [expr {($early + $late) / 2.0}]
}

# every arrival is read before the first delay is set, since each new delay makes the
# timer start again
set budget_means {}
foreach copy $budget_copies {
  foreach clock {clk ring_clk} {
    dict set budget_means [get_full_name $copy] $clock \
      [expr {[budget_pin_arrival [get_pins [get_full_name $copy]/$clock] $clock] + [dict get $budget_latency $clock]}]
  }
}

puts "budgets: mean register clock in $budget_scene, [join [lmap {copy clocks} $budget_means {format {%s %.1f ps} $copy [dict get $clocks clk]}] {, }]"

set budget_count 0
foreach copy $budget_copies {
  set copy_name [get_full_name $copy]
  dict for {pattern budget} $budget_ports {
    if {$pattern in $budget_left_out} {
      continue
    }
    set clock [dict get $budget clock]
    set period [get_property [get_clocks $clock] period]
    set setup [dict get $budget_uncertainty setup]
    set hold [dict get $budget_uncertainty hold]
    set mean [dict get $budget_means $copy_name $clock]
    set pins {}
    foreach name $budget_pin_names {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
        lappend pins [get_pins $copy_name/$name]
      }
    }
    if {[llength $pins] == 0} {
      error "budgets: $pattern matches no pin of $copy_name"
    }
    # A partition input is an endpoint that the data must reach within its budget; a
    # partition output is a start that may change anywhere within its budget.
    if {[dict get $budget direction] eq "input"} {
      if {"max" in $budget_sides} {
        set_output_delay -clock $clock -max [expr {$period - $setup - $mean - [dict get $budget max]}] $pins
      }
      if {"min" in $budget_sides} {
        set_output_delay -clock $clock -min [expr {$hold - $mean - [dict get $budget min]}] $pins
      }
    } else {
      if {"max" in $budget_sides} {
        set_input_delay -clock $clock -max [expr {$mean + $period - $setup - [dict get $budget max]}] $pins
      }
      if {"min" in $budget_sides} {
        set_input_delay -clock $clock -min [expr {$mean + $hold - [dict get $budget min]}] $pins
      }
    }
    incr budget_count [llength $pins]
  }
}
puts "budgets: $budget_count partition pins timed against their $budget_sides budgets in $budget_scene"
