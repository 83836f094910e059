source [file join [file dirname [file normalize [info script]]] scan_procs.tcl]
source [file join [file dirname [file normalize [info script]]] .. tools repair_hook.tcl]

# partition whose scan inputs close the band's segments
proc scan_splice_partition {} {
  global partition_master scan_splice_row
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
      lappend rows [list $inst [lindex [$inst getLocation] 1]]
    }
  }
  set splice [lindex [lsort -integer -index 1 $rows] $scan_splice_row 0]
  if {$splice eq ""} {
    error "scan order: no partition in row $scan_splice_row"
  }
  return $splice
}

# band flops of one chain in shift order, walked back from the splice partition's scan input
proc scan_band_segment {splice chain} {
  global partition_master
  set net [[$splice findITerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set source [source_cell $net]
    if {$source eq ""} {
      error "scan order: chain $chain meets a port or an open net in the band"
    }
    set master [[$source getMaster] getName]
    if {$master eq $partition_master} {
      break
    }
    if {![regexp {^SDF} $master] || [lsearch -exact $flops $source] >= 0} {
      error "scan order: chain $chain runs into [$source getName] ($master)"
    }
    lappend flops $source
    set net [[$source findITerm SI] getNet]
  }
  return [lreverse $flops]
}

# the cell that drives a flop's clock pin, a leaf buffer or a clock gate
proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [net_driver $net]
  if {$driver eq ""} {
    return [$net getName]
  }
  return [[$driver getInst] getName]
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc point_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc leaf_crossings {flops} {
  set count 0
  set previous ""
  foreach inst $flops {
    set leaf [clock_leaf $inst]
    if {$previous ne "" && $leaf ne $previous} {
      incr count
    }
    set previous $leaf
  }
  return $count
}

proc link_length {flops} {
  set total 0
  set previous ""
  foreach inst $flops {
    set point [inst_point $inst]
    if {$previous ne ""} {
      incr total [point_distance $previous $point]
    }
    set previous $point
  }
  return $total
}

proc path_length {points} {
  set total 0
  for {set i 1} {$i < [llength $points]} {incr i} {
    incr total [point_distance [lindex $points [expr {$i - 1}]] [lindex $points $i]]
  }
  return $total
}

# 2-opt on a list of points whose first and last stay in place
proc short_tour {points} {
  set count [llength $points]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 1} {$i < $count - 2} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $count - 1} {incr j} {
        set a [lindex $points [expr {$i - 1}] 1]
        set b [lindex $points $i 1]
        set c [lindex $points $j 1]
        set d [lindex $points [expr {$j + 1}] 1]
        if {[point_distance $a $c] + [point_distance $b $d] < [point_distance $a $b] + [point_distance $c $d]} {
          set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
          set improved 1
        }
      }
    }
  }
  return $points
}

# flops of one leaf from an entry point towards an exit point: the shorter of a nearest
# neighbour walk and a sweep along the line from entry to exit
proc leaf_walk {members entry exit} {
  set left $members
  set greedy {}
  set here $entry
  while {[llength $left] > 0} {
    set best 0
    set best_distance inf
    for {set i 0} {$i < [llength $left]} {incr i} {
      set distance [point_distance $here [inst_point [lindex $left $i]]]
      if {$distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    set here [inst_point [lindex $left $best]]
    lappend greedy [lindex $left $best]
    set left [lreplace $left $best $best]
  }

  set dx [expr {[lindex $exit 0] - [lindex $entry 0]}]
  set dy [expr {[lindex $exit 1] - [lindex $entry 1]}]
  set sweep [lmap entry_pair [lsort -real -index 1 [lmap inst $members {
    lassign [inst_point $inst] x y
    list $inst [expr {double($x) * $dx + double($y) * $dy}]
  }]] {lindex $entry_pair 0}]

  set best_order $greedy
  set best_length inf
  foreach order [list $greedy $sweep] {
    set length [path_length [list $entry {*}[lmap inst $order {inst_point $inst}] $exit]]
    if {$length < $best_length} {
      set best_order $order
      set best_length $length
    }
  }
  return $best_order
}

# Flops are grouped by the cell that drives their clock pin and the groups are walked in a
# short tour. The segment's first and last flops stay where they are, because their links to
# the partitions carry the partitions' scan port budgets.
proc leaf_order {flops} {
  if {[llength $flops] < 3} {
    return $flops
  }
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set groups [dict create]
  foreach inst [lrange $flops 1 end-1] {
    dict lappend groups [clock_leaf $inst] $inst
  }
  set start_leaf [clock_leaf $first]
  set end_leaf [clock_leaf $last]

  set stops {}
  dict for {leaf members} $groups {
    set x 0
    set y 0
    foreach inst $members {
      lassign [inst_point $inst] px py
      incr x $px
      incr y $py
    }
    lappend stops [list $leaf [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]]
  }

  # the first flop's leaf comes first and the last flop's leaf last
  set head {}
  set tail {}
  set middle {}
  foreach stop $stops {
    if {[lindex $stop 0] eq $start_leaf} {
      set head [list $stop]
    } elseif {[lindex $stop 0] eq $end_leaf} {
      set tail [list $stop]
    } else {
      lappend middle $stop
    }
  }

  # nearest neighbour, then 2-opt between the fixed ends
  set here [inst_point $first]
  if {[llength $head] > 0} {
    set here [lindex $head 0 1]
  }
  set walk {}
  while {[llength $middle] > 0} {
    set best 0
    set best_distance inf
    for {set i 0} {$i < [llength $middle]} {incr i} {
      set distance [point_distance $here [lindex $middle $i 1]]
      if {$distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    lappend walk [lindex $middle $best]
    set here [lindex $middle $best 1]
    set middle [lreplace $middle $best $best]
  }
  set tour [short_tour [list [list "" [inst_point $first]] {*}$head {*}$walk {*}$tail [list "" [inst_point $last]]]]
  set tour [lrange $tour 1 end-1]

  set order [list $first]
  set here [inst_point $first]
  for {set i 0} {$i < [llength $tour]} {incr i} {
    set next [expr {$i + 1 < [llength $tour] ? [lindex $tour [expr {$i + 1}] 1] : [inst_point $last]}]
    foreach inst [leaf_walk [dict get $groups [lindex $tour $i 0]] $here $next] {
      lappend order $inst
    }
    set here [inst_point [lindex $order end]]
  }
  lappend order $last
  return $order
}

# buffers and inverters left driving nothing, from a net up to the first cell that stays
proc drop_unloaded_buffers {net_name} {
  set block [ord::get_db_block]
  set removed 0
  while {1} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      break
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {![is_buffer $inst] || [$inst isDoNotTouch]} {
      break
    }
    set upstream ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set upstream [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$upstream eq ""} {
      break
    }
    set net_name $upstream
  }
  return $removed
}

proc relink_segment {old new} {
  set stale {}
  foreach inst [lrange $old 1 end] {
    set si [$inst findITerm SI]
    lappend stale [[$si getNet] getName]
    $si disconnect
  }
  set previous [lindex $new 0]
  foreach inst [lrange $new 1 end] {
    set net [[$previous findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan order: [$previous getName] has no output net"
    }
    [$inst findITerm SI] connect $net
    set previous $inst
  }
  set removed 0
  foreach name [lsort -unique $stale] {
    incr removed [drop_unloaded_buffers $name]
  }
  return $removed
}

# Orders the band's segment of every chain by clock leaf and writes the chain list again.
# Each chain keeps its flops, its first and last flop and its clock.
proc order_scan_by_leaf {} {
  global report_dir scan_chains
  set list_file [file join $report_dir scan_chains.rpt]
  set stream [open $list_file r]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  set chains {}
  foreach line $lines {
    if {![regexp {^chain (\d+) (\S+) (\d+) (\S+) (\S+)$} $line -> chain domain length first last]} {
      error "scan order: unparsed line in $list_file: $line"
    }
    lappend chains [list $chain $domain $length $first $last]
  }
  set expected [tcl::mathop::+ {*}[dict values $scan_chains]]
  if {[llength $chains] != $expected} {
    error "scan order: $list_file lists [llength $chains] chains, not $expected"
  }

  set splice [scan_splice_partition]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set listed {}
  set rows {}
  set totals {0 0 0 0 0}
  foreach entry $chains {
    lassign $entry chain domain length first last
    set flops [scan_band_segment $splice $chain]
    if {[llength $flops] != $length || [[lindex $flops 0] getName] ne $first || [[lindex $flops end] getName] ne $last} {
      error "scan order: chain $chain in the layout does not match $list_file"
    }
    foreach inst $flops {
      if {[clock_root $inst] ne $domain} {
        error "scan order: [$inst getName] on chain $chain is not clocked by $domain"
      }
    }

    set order [leaf_order $flops]
    if {[lsort $order] ne [lsort $flops]} {
      error "scan order: chain $chain lost or gained flops"
    }
    set leaves [llength [lsort -unique [lmap inst $flops {clock_leaf $inst}]]]
    set before [leaf_crossings $flops]
    set length_before [link_length $flops]
    set removed [relink_segment $flops $order]

    set walked [scan_band_segment $splice $chain]
    if {$walked ne $order} {
      error "scan order: chain $chain does not follow the new order"
    }
    set after [leaf_crossings $walked]
    set length_after [link_length $walked]
    lappend listed [format "chain %d %s %d %s %s" $chain $domain [llength $walked] \
      [[lindex $walked 0] getName] [[lindex $walked end] getName]]
    lappend rows [format "%5d %-8s %6d %6d %7d %7d %9.1f %9.1f %7d" $chain $domain [llength $walked] $leaves \
      $before $after [expr {double($length_before) / $dbu}] [expr {double($length_after) / $dbu}] $removed]
    set totals [lmap total $totals value [list $before $after $length_before $length_after $removed] {expr {$total + $value}}]
  }

  set stream [open $list_file.new w]
  puts $stream [join $listed \n]
  close $stream
  file rename -force $list_file.new $list_file

  # links across leaves and link wire (flop to flop, Manhattan), before and after
  lassign $totals before after length_before length_after removed
  set stream [open [file join $report_dir scan_order.rpt] w]
  puts $stream "chain clock     flops leaves  across   after  wire um     after removed"
  puts $stream [join $rows \n]
  puts $stream [format "total %d links cross leaves before, %d after; link wire %.1f um before, %.1f um after; %d buffers removed" \
    $before $after [expr {double($length_before) / $dbu}] [expr {double($length_after) / $dbu}] $removed]
  close $stream
  puts [format "scan order: %d links cross leaves before, %d after, %d buffers removed" $before $after $removed]
}

# hold endpoints of the scan links: scan inputs of the top's flops and of the partitions,
# and the scan output ports
proc scan_link_endpoint {pin} {
  global partition_master
  if {[$pin is_top_level_port]} {
    return [string match scan_out* [get_full_name $pin]]
  }
  set cell [[[$pin instance] cell] name]
  set port [$pin port_name]
  return [expr {([regexp {^SDF} $cell] && $port eq "SI") || ($cell eq $partition_master && [string match scan_in* $port])}]
}

proc worst_slack_to {kind scenes {pins {}}} {
  set options [list -path_delay $kind -scenes $scenes -group_path_count 1 -digits 1]
  if {[llength $pins] > 0} {
    lappend options -to $pins
  }
  with_output_to_variable text {report_checks {*}$options}
  set worst inf
  foreach {line slack} [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack} $text] {
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

proc scene_names {modes} {
  lmap scene [get_scenes -modes $modes] {get_name $scene}
}

# Hold of the scan links is repaired in the shift mode with delay cells alone. For the repair
# every other cell is barred and every other hold check is taken out, so that no path of the
# function mode is padded here. The bars and the exceptions are taken back afterwards.
# Where the flow times the shift mode beside the function mode, its scenes are used as they
# stand. Otherwise the shift constraints are read for the repair and the function ones again
# after it.
proc repair_shift_hold {shift_sdc function_sdc delay_cells margin} {
  set block [ord::get_db_block]
  set modes [lmap mode [get_modes] {get_name $mode}]
  set shift_modes [lsearch -all -inline $modes shift*]
  set function_modes [lsearch -all -inline -not $modes shift*]
  set shift_loaded [expr {[llength $shift_modes] > 0}]
  set all_scenes [scene_names $modes]
  set setup_before [worst_slack_to max [expr {$shift_loaded ? [scene_names $function_modes] : $all_scenes}]]

  if {!$shift_loaded} {
    # the clocks are made anew by each mode's constraints, which the reader takes as a warning
    delete_clock [all_clocks]
    read_constraints $shift_sdc
    set_propagated_clock [all_clocks]
    set shift_modes $modes
    set function_modes {}
  }
  set shift_scenes [scene_names $shift_modes]
  set scan {}
  set other {}
  foreach pin [sta::endpoints] {
    if {[scan_link_endpoint $pin]} {
      lappend scan $pin
    } else {
      lappend other $pin
    }
  }
  if {[llength $scan] == 0} {
    error "shift hold: no scan link endpoints"
  }
  set shift_setup_before [worst_slack_to max $shift_scenes]
  set hold_before [worst_slack_to min $shift_scenes $scan]

  set allowed [get_lib_cells -quiet $delay_cells]
  if {[llength $allowed] == 0} {
    error "shift hold: no library cell matches $delay_cells"
  }
  set allowed_names [lsort -unique [lmap cell $allowed {get_name $cell}]]
  set barred {}
  set freed {}
  foreach cell [get_lib_cells *] {
    set use [expr {[lsearch -exact $allowed_names [get_name $cell]] >= 0}]
    set dont_use [get_property $cell dont_use]
    if {$use && $dont_use} {
      lappend freed $cell
    } elseif {!$use && !$dont_use} {
      lappend barred $cell
    }
  }
  set existing [dict create]
  foreach inst [$block getInsts] {
    dict set existing [$inst getName] [[$inst getMaster] getName]
  }

  # hold exceptions: other endpoints in the shift mode, every endpoint in the function mode
  set exceptions [list $shift_modes $other $function_modes [concat $scan $other]]
  if {$shift_loaded} {
    set command_mode [sta::cmd_mode_name]
    foreach {mode_list pins} $exceptions {
      foreach mode $mode_list {
        set_mode $mode
        set_false_path -hold -to $pins
      }
    }
    set_mode $command_mode
  } else {
    set_false_path -hold -to $other
  }
  if {[llength $freed] > 0} {
    unset_dont_use $freed
  }
  set_dont_use $barred

  repair_hold_in_place $margin

  unset_dont_use $barred
  if {[llength $freed] > 0} {
    set_dont_use $freed
  }
  if {$shift_loaded} {
    foreach {mode_list pins} $exceptions {
      foreach mode $mode_list {
        set_mode $mode
        unset_path_exceptions -hold -to $pins
      }
    }
    set_mode $command_mode
  } else {
    unset_path_exceptions -hold -to $other
  }
  if {[worst_slack_to min $all_scenes $other] == inf} {
    error "shift hold: the other hold checks are still left out"
  }

  set added [dict create]
  set resized 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $existing [$inst getName]]} {
      dict incr added $master
    } elseif {[dict get $existing [$inst getName]] ne $master} {
      incr resized
      dict incr added $master 0
    }
  }
  set inserted [tcl::mathop::+ 0 {*}[dict values $added]]
  foreach master [dict keys $added] {
    if {[lsearch -exact $allowed_names $master] < 0} {
      error "shift hold: the repair used $master"
    }
  }
  set hold_after [worst_slack_to min $shift_scenes $scan]
  set shift_setup_after [worst_slack_to max $shift_scenes]

  if {$shift_loaded} {
    set setup_after [worst_slack_to max [scene_names $function_modes]]
  } else {
    delete_clock [all_clocks]
    read_constraints $function_sdc
    set_propagated_clock [all_clocks]
    set setup_after [worst_slack_to max $all_scenes]
  }

  puts [format "shift hold: %d scan link endpoints, %d delay cells inserted %s, %d buffers resized" \
    [llength $scan] $inserted $added $resized]
  puts [format "shift hold: worst hold of the scan links in the shift mode %.1f ps before, %.1f ps after" $hold_before $hold_after]
  puts [format "shift hold: worst setup, shift mode %.1f ps before, %.1f ps after; function mode %.1f ps before, %.1f ps after" \
    $shift_setup_before $shift_setup_after $setup_before $setup_after]
  foreach {mode before after} [list shift $shift_setup_before $shift_setup_after function $setup_before $setup_after] {
    if {$after < 0 && $after < $before} {
      error "shift hold: $mode setup fell from $before ps to $after ps"
    }
  }
  return $inserted
}
