set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings_common.tcl]
source [file join $flow_dir settings_$::env(FLOW_LEVEL).tcl]
source [file join $flow_dir scan_procs.tcl]

read_physical $macro_lefs
read_db [file join $out_dir 3_pdn.odb]

# a first placement gives the locations that the chains follow
global_placement -density $place_density

set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# flops by clock domain
set flops [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root $inst]
  if {$root eq ""} {
    error "scan flop [$inst getName] has no clock port behind it"
  }
  dict lappend flops $root $inst
}
foreach domain [dict keys $flops] {
  if {![dict exists $scan_chains $domain]} {
    error "scan flops on $domain, which has no chains"
  }
}

# a first synchronizer stage samples another domain, so a chain must not end there
proc is_first_stage {inst domain} {
  set previous [source_cell [[$inst findITerm D] getNet]]
  if {$previous eq "" || [$previous findITerm CLK] eq "NULL"} {
    return 0
  }
  return [expr {[clock_root $previous] ne $domain}]
}

# Each chain takes a band of rows, ordered by height. It runs east along the lower half
# of its band and back west along the upper half, so that both ends lie near the scan
# pins on the west edge.
proc band_order {members} {
  set by_height [lsort -integer -index 1 [lmap inst $members {list $inst {*}[centre $inst]}]]
  set half [expr {[llength $by_height] / 2}]
  set outward [lsort -integer -index 1 [lmap entry [lrange $by_height 0 [expr {$half - 1}]] {list [lindex $entry 0] [lindex $entry 1]}]]
  set back [lsort -integer -decreasing -index 1 [lmap entry [lrange $by_height $half end] {list [lindex $entry 0] [lindex $entry 1]}]]
  return [lmap entry [concat $outward $back] {lindex $entry 0}]
}

proc take_port_net {port_name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] {
      set cell [$iterm getInst]
      if {[regexp {^TIE} [[$cell getMaster] getName]]} {
        odb::dbInst_destroy $cell
      }
    }
    if {[llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

proc chain_start_net {chain} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $bterm connect $net
  }
  return $net
}

# At the top the chains already run through the partitions, and the band's segment of
# each chain is cut in ahead of the partition in the splice row.
set splice_partition ""
if {[info exists scan_splice_row]} {
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
      lappend rows [list $inst [lindex [$inst getLocation] 1]]
    }
  }
  set splice_partition [lindex [lsort -integer -index 1 $rows] $scan_splice_row 0]
  puts "scan stitch: band segments enter ahead of [$splice_partition getName]"
}

set report [open [file join $report_dir scan_chains.rpt] w]
set chain 0
set stitched {}
dict for {domain count} $scan_chains {
  set members [lsort -integer -index 1 [lmap inst [dict get $flops $domain] {list $inst {*}[centre $inst]}]]
  set total [llength $members]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    set order [band_order [lmap entry [lrange $members $first $last] {lindex $entry 0}]]

    set end [expr {[llength $order] - 1}]
    for {set index $end} {$index >= 0} {incr index -1} {
      if {![is_first_stage [lindex $order $index] $domain]} {
        break
      }
    }
    if {$index < 0} {
      error "chain $chain holds only synchronizer first stages"
    }
    if {$index != $end} {
      set moved [lindex $order $index]
      set order [lreplace $order $index $index]
      lappend order $moved
    }

    if {$splice_partition eq ""} {
      set scan_in_net [chain_start_net $chain]
    } else {
      set splice_pin [$splice_partition findITerm "scan_in\[$chain\]"]
      set scan_in_net [$splice_pin getNet]
      $splice_pin disconnect
    }
    set previous $scan_in_net
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [output_net $inst]
    }
    if {$splice_partition eq ""} {
      take_port_net "scan_out\[$chain\]" $previous
    } else {
      $splice_pin connect $previous
    }
    lappend stitched {*}$order

    puts $report [format "chain %d %s %d %s %s" $chain $domain [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr chain
  }
}
close $report
puts "scan stitch: $chain chains"

# Scan enable tree. Sinks are taken in chain order, which keeps each group of them close
# together, and every level drives at most a set number of pins. The buffers are kept
# from later repairs, which would otherwise take them out as the enable is constant in
# function mode.
set enable_net [[$block findBTerm scan_en] getNet]
set sinks {}
foreach inst $stitched {
  lappend sinks [$inst findITerm SE]
}
foreach iterm [$enable_net getITerms] {
  if {[lsearch -exact $sinks $iterm] < 0} {
    lappend sinks $iterm
  }
}
set buffer_master [[ord::get_db] findMaster $scan_enable_buffer]
set level 0
set tree {}
while {[llength $sinks] > $scan_enable_fanout} {
  set drivers {}
  for {set first 0} {$first < [llength $sinks]} {incr first $scan_enable_fanout} {
    set group [lrange $sinks $first [expr {$first + $scan_enable_fanout - 1}]]
    set name "scan_enable_${level}_[llength $drivers]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
      lassign [centre [$iterm getInst]] cx cy
      incr x $cx
      incr y $cy
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $enable_net
    lappend drivers [$buffer findITerm A]
    lappend tree $buffer $net
  }
  set sinks $drivers
  incr level
}
foreach object $tree {
  $object setDoNotTouch 1
}
puts "scan enable tree: $level levels"
save_stage 4_scan_stitch
