set flat_design_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set insertion_limit $::env(INSERTION_LIMIT_PS)
set skew_limit $::env(SKEW_LIMIT_PS)

# sinks of clk: every edge-triggered register and every SRAM clock pin, through the clock gates
set sinks [all_registers -clock clk -clock_pins -edge_triggered]
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  lappend sinks [get_pins [get_full_name $cell]/clk]
}
set sinks [lsort -unique $sinks]

# arrival midway between early and late, by placement
set arrivals {}
set unclocked {}
foreach pin $sinks {
  set name [get_full_name $pin]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    lappend unclocked $name
    continue
  }
  set place [expr {[regexp {^(u_group[0-3])/} $name -> partition] ? $partition : "band"}]
  dict lappend arrivals $place [list [expr {($early + $late) / 2}] $late $name]
}
if {[llength $unclocked] > 0} {
  puts "FAIL clock_tree: [llength $unclocked] sinks without an arrival of clk, such as [lindex $unclocked 0]"
  exit 1
}
foreach place [concat $partitions band] {
  if {![dict exists $arrivals $place]} {
    puts "FAIL clock_tree: no sink of clk in $place"
    exit 1
  }
}

set report [file normalize $::env(CLOCK_REPORT)]
file mkdir [file dirname $report]
set stream [open $report w]
puts $stream [format "%-10s %7s %9s %9s %9s  %s" placement sinks earliest mean latest "latest sink"]
set all {}
set partition_means {}
foreach place [concat $partitions band] {
  set items [lsort -real -index 0 [dict get $arrivals $place]]
  set times [lmap item $items {lindex $item 0}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  if {$place ne "band"} {
    lappend partition_means $mean
  }
  lappend all {*}$items
  puts $stream [format "%-10s %7d %9.1f %9.1f %9.1f  %s" $place [llength $items] [lindex $times 0] $mean [lindex $times end] [lindex $items end 2]]
}

# clock pin of each copy, read at the cells that its clk net reaches first
puts $stream ""
foreach partition $partitions {
  set times {}
  foreach pin [get_pins -of_objects [get_nets $partition/clk]] {
    if {[get_property $pin direction] eq "input"} {
      lappend times [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    }
  }
  if {[llength $times] == 0} {
    puts "FAIL clock_tree: no cell on $partition/clk"
    exit 1
  }
  puts $stream [format "%-10s clock pin %.1f ps" $partition [tcl::mathfunc::min {*}$times]]
}

# port registers, the first register behind an input and the last ahead of an output
set register_time {}
foreach items [dict values $arrivals] {
  foreach item $items {
    if {[file tail [lindex $item 2]] ne "clk"} {
      dict set register_time [file dirname [lindex $item 2]] [lindex $item 0]
    }
  }
}
proc port_registers {pins} {
  global register_time
  set found {}
  foreach pin $pins {
    if {[get_property $pin direction] eq "input"} {
      set reached [get_fanout -from $pin -endpoints_only -flat]
    } else {
      set reached [get_fanin -to $pin -startpoints_only -flat]
    }
    foreach end $reached {
      set cell [file dirname [get_full_name $end]]
      if {[dict exists $register_time $cell]} {
        dict set found $cell [dict get $register_time $cell]
      }
    }
  }
  return $found
}

# partition ports on clk, then the top's data ports by placement
set other_ports {clk ring_clk rst_n ring_rst_n scan_en test_mode scan_in* scan_out* ring_in_* ring_out_*}
set port_means {}
puts $stream ""
puts $stream [format "%-10s %-10s %9s %9s %9s %9s" placement ports registers earliest mean latest]
foreach partition $partitions {
  set pins {}
  foreach pin [get_pins $partition/*] {
    set name [string range [get_full_name $pin] [string length $partition/] end]
    if {[lsearch -glob $other_ports $name] < 0} {
      lappend pins $pin
    }
  }
  dict set port_means $partition partition [port_registers $pins]
}
foreach port [get_ports {tone_in* tone_out* tx_coef_*}] {
  foreach {cell time} [port_registers [list $port]] {
    set place [expr {[regexp {^(u_group[0-3])/} $cell -> partition] ? $partition : "band"}]
    dict set port_means $place top $cell $time
  }
}
foreach place [concat $partitions band] {
  foreach side {partition top} {
    if {![dict exists $port_means $place $side]} {
      continue
    }
    set times [lsort -real [dict values [dict get $port_means $place $side]]]
    if {[llength $times] == 0} {
      puts "FAIL clock_tree: no port register of clk in $place"
      exit 1
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $stream [format "%-10s %-10s %9d %9.1f %9.1f %9.1f" $place $side [llength $times] [lindex $times 0] $mean [lindex $times end]]
  }
}
close $stream

set all [lsort -real -index 0 $all]
set earliest [lindex $all 0]
set latest [lindex $all end]
set insertion [lindex $latest 0]
set skew [expr {$insertion - [lindex $earliest 0]}]
set late_max [tcl::mathfunc::max {*}[lmap item $all {lindex $item 1}]]
set mean_of_partitions [expr {[tcl::mathop::+ {*}$partition_means] / [llength $partition_means]}]
set band_times [lmap item [dict get $arrivals band] {lindex $item 0}]
set band_offset [expr {[tcl::mathop::+ {*}$band_times] / [llength $band_times] - $mean_of_partitions}]

puts [format "note clock_tree: %d sinks, latest late arrival %.1f ps, band mean %+.1f ps from the partitions' mean sink arrival" \
  [llength $all] $late_max $band_offset]
set ok [expr {$insertion <= $insertion_limit}]
puts [format "%s insertion %s: %.1f ps at %s, limit %s ps" [expr {$ok ? "PASS" : "FAIL"}] $corner $insertion [lindex $latest 2] $insertion_limit]
set skew_ok [expr {$skew <= $skew_limit}]
puts [format "%s skew %s: %.1f ps, from %s to %s, limit %s ps" [expr {$skew_ok ? "PASS" : "FAIL"}] $corner $skew \
  [lindex $earliest 2] [lindex $latest 2] $skew_limit]
exit [expr {!($ok && $skew_ok)}]
