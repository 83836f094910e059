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
