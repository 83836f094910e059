set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set level $::env(FLOW_LEVEL)
source [file join $flow_dir settings_common.tcl]
source [file join $flow_dir settings_$level.tcl]
source [file join $flow_dir scan_procs.tcl]

read_physical $macro_lefs
read_db [file join $out_dir 5_place.odb]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# a test case changes the design or the settings here to show that a check fails
if {[info exists ::env(FLOORPLAN_CASE)]} {
  source $::env(FLOORPLAN_CASE)
}

set results {}
proc result {name ok detail} {
  global results
  lappend results $name $ok $detail
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc limit_value {key} {
  global design
  set stream [open [file join signoff $design.limits.toml] r]
  set text [read $stream]
  close $stream
  if {![regexp -line "^$key\\s*=\\s*\"(\[^\"\]+)\"" $text -> value]} {
    error "no $key in signoff/$design.limits.toml"
  }
  return $value
}

proc layer_level {name} {
  global tech
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "no layer $name"
  }
  return [$layer getRoutingLevel]
}

# strict overlap of two boxes given as {xmin ymin xmax ymax}
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# utilization: cells, taps and macros over the core
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$used / $core_area}]
lassign $utilization_range low high
result utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% of %.0f um2, allowed %.0f%% to %.0f%%" [expr {100 * $utilization}] $core_area [expr {100 * $low}] [expr {100 * $high}]]

# macros: placed and fixed, inside the core, on the grid, apart from each other
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "[$inst getName] leaves the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend problems "[$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap [corners $box] [corners [$other getBBox]]]} {
      lappend problems "[$inst getName] overlaps [$other getName]"
    }
  }
}
result macros [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join $problems "; "] : "[llength $macros] macros"}]

# keep-outs: no cell within the halo of a macro
set halo [expr {round($macro_halo * $dbu)}]
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  set zone [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} {
      continue
    }
    if {[overlap [corners [$cell getBBox]] $zone]} {
      lappend problems "[$cell getName] near [$inst getName]"
    }
  }
}
result keep_outs [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? "[llength $problems] cells in a halo, first [lindex $problems 0]" : "halo [format %.1f $macro_halo] um clear"}]

# orientation: the pins of each macro pair face the channel between them
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      set pin [$iterm getBBox]
      incr sum [expr {([$pin xMin] + [$pin xMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return none
  }
  return [expr {$sum / $count < ([$box xMin] + [$box xMax]) / 2 ? "west" : "east"}]
}

set problems {}
set checked {}
foreach {role master} $facing_pairs {
  set pair {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master} {
      lappend pair [list $inst [[$inst getBBox] xMin]]
    }
  }
  set pair [lsort -integer -index 1 $pair]
  if {[llength $pair] != 2} {
    lappend problems "$role: [llength $pair] of $master"
    continue
  }
  set west [lindex $pair 0 0]
  set east [lindex $pair 1 0]
  if {[pin_side $west] ne "east" || [pin_side $east] ne "west"} {
    lappend problems "$role: pins of [$west getName] face [pin_side $west], of [$east getName] face [pin_side $east]"
  }
  lappend checked "$role [$west getOrient]/[$east getOrient]"
}
if {[info exists facing_sides]} {
  foreach {role master side} $facing_sides {
    set count 0
    foreach inst $macros {
      if {[[$inst getMaster] getName] ne $master} {
        continue
      }
      incr count
      if {[pin_side $inst] ne $side} {
        lappend problems "$role: pins of [$inst getName] face [pin_side $inst], planned $side"
      }
    }
    if {$count == 0} {
      lappend problems "$role: no $master"
    }
    lappend checked "$role $side"
  }
}
foreach {role side distance} $macro_edges {
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne [dict get $facing_pairs $role]} {
      continue
    }
    set box [$inst getBBox]
    set gap [dict get [list east [um [expr {[$core xMax] - [$box xMax]}]] west [um [expr {[$box xMin] - [$core xMin]}]] \
      north [um [expr {[$core yMax] - [$box yMax]}]] south [um [expr {[$box yMin] - [$core yMin]}]]] $side]
    if {$gap <= $distance} {
      set near($role) 1
    }
  }
  if {![info exists near($role)]} {
    lappend problems "$role: no macro within $distance um of the $side edge"
  }
}
result orientation [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join $problems "; "] : [join $checked ", "]}]

# partitions: one column from the south, mirrored as planned, channels within the limit
if {[info exists partition_master]} {
  set problems {}
  set rows {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $partition_master} {
      lappend rows [list $inst [[$inst getBBox] yMin]]
    }
  }
  set rows [lmap entry [lsort -integer -index 1 $rows] {lindex $entry 0}]
  if {[llength $rows] != [llength $row_orientations]} {
    lappend problems "[llength $rows] partitions, planned [llength $row_orientations]"
  }
  set gaps {}
  foreach inst $rows orientation $row_orientations index [lsearch -all $rows *] {
    if {$inst eq ""} {
      continue
    }
    if {[$inst getOrient] ne $orientation} {
      lappend problems "row $index [$inst getName] is [$inst getOrient], planned $orientation"
    }
    if {[[$inst getBBox] xMin] != [[[lindex $rows 0] getBBox] xMin]} {
      lappend problems "row $index [$inst getName] leaves the column"
    }
    if {$index > 0} {
      lappend gaps [um [expr {[[$inst getBBox] yMin] - [[[lindex $rows [expr {$index - 1}]] getBBox] yMax]}]]
    }
  }
  foreach gap $gaps planned [list $row_channel $band_height $row_channel] {
    if {abs($gap - $planned) > 0.1} {
      lappend problems "gap of $gap um, planned $planned"
    }
    if {$planned == $row_channel && $gap > $channel_limit} {
      lappend problems "channel of $gap um, limit $channel_limit"
    }
  }
  result partitions [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems "; "] : "[llength $rows] rows [join $row_orientations /], gaps [join $gaps { }] um"}]
}

# pins: each port on its edge
proc pin_edge {bterm} {
  global die
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
  }
  return unplaced
}

proc pin_position {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set problems {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  dict for {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  set edge [pin_edge $bterm]
  if {$expected eq ""} {
    lappend problems "$name has no side in the settings"
  } elseif {$edge ne $expected} {
    lappend problems "$name on $edge, not $expected"
  }
  incr counted
}
proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found $bterm
        break
      }
    }
  }
  return $found
}

foreach {patterns rule} $pin_rules {
  set ports [ports_matching $patterns]
  if {[llength $ports] == 0} {
    lappend problems "no port matches $patterns"
  }
  switch [lindex $rule 0] {
    mid_height {
      set middle [expr {[um [$die yMin]] + [um [$die dy]] / 2.0}]
      foreach bterm $ports {
        set y [lindex [pin_position $bterm] 1]
        if {abs($y - $middle) > [lindex $rule 1]} {
          lappend problems "[$bterm getName] at y $y, more than [lindex $rule 1] um from mid-height"
        }
      }
    }
    near_origin {
      foreach bterm $ports {
        lassign [pin_position $bterm] x y
        if {hypot($x - [um [$die xMin]], $y - [um [$die yMin]]) > [lindex $rule 1]} {
          lappend problems "[$bterm getName] at ($x, $y), more than [lindex $rule 1] um from the lower-left corner"
        }
      }
    }
    north_of {
      set highest -1e9
      foreach bterm [ports_matching [lindex $rule 1]] {
        set highest [expr {max($highest, [lindex [pin_position $bterm] 1])}]
      }
      foreach bterm $ports {
        if {[lindex [pin_position $bterm] 1] <= $highest} {
          lappend problems "[$bterm getName] is not north of every [lindex $rule 1] pin"
          break
        }
      }
    }
  }
}
result pins [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? "[llength $problems] problems, first: [join [lrange $problems 0 2] {; }]" : "$counted ports on their edges"}]

# routing layers against the limits
set top_layer [limit_value top_layer]
set top_supply_layer [limit_value top_supply_layer]
set problems {}
set highest [$block getMaxRoutingLayer]
if {$highest < 0 || $highest > [layer_level $top_layer]} {
  lappend problems "routing reaches level $highest, limit $top_layer"
}
if {[lindex [split $signal_layers -] 1] ne $top_layer} {
  lappend problems "settings route signals on $signal_layers, limit $top_layer"
}
foreach layer [concat $pin_layers_horizontal $pin_layers_vertical] {
  if {[layer_level $layer] > [layer_level $top_layer]} {
    lappend problems "settings put pins on $layer"
  }
}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply && $layer ne $top_supply_layer} {
        lappend problems "supply pin [$bterm getName] on $layer"
      } elseif {!$supply && [layer_level $layer] > [layer_level $top_layer]} {
        lappend problems "[$bterm getName] on $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {![$box isVia] && [$layer getRoutingLevel] > [layer_level $top_supply_layer]} {
        lappend problems "[$net getName] strap on [$layer getName]"
        break
      }
    }
  }
}
result layers [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 3] "; "] : "signals to $top_layer, supply pins on $top_supply_layer"}]

# scan chains: traced from scan_in to scan_out, through hardened blocks by their own pins
# scan inputs behind a net, looking through repair buffers
proc next_scan_pin {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
        lappend found $iterm
      } elseif {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# the net that a scan output port hangs from, looking back through repair buffers
proc scan_out_net {bterm} {
  set net [$bterm getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

set problems {}
set visited [dict create]
set expected_count [tcl::mathop::+ {*}[dict values $scan_chains]]
set chain 0
set lengths {}
dict for {domain count} $scan_chains {
  for {set band 0} {$band < $count} {incr band; incr chain} {
    set in [$block findBTerm "scan_in\[$chain\]"]
    set out [$block findBTerm "scan_out\[$chain\]"]
    if {$in eq "NULL" || $out eq "NULL"} {
      lappend problems "chain $chain has no scan ports"
      continue
    }
    set net [$in getNet]
    set end_net [scan_out_net $out]
    set length 0
    set last ""
    while {1} {
      if {$net eq "NULL"} {
        lappend problems "chain $chain is open after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
        break
      }
      if {[$net getName] eq [$end_net getName]} {
        break
      }
      set loads [next_scan_pin $net]
      if {[llength $loads] != 1} {
        lappend problems "chain $chain: net [$net getName] feeds [llength $loads] scan inputs"
        break
      }
      set iterm [lindex $loads 0]
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        set index [string range [[$iterm getMTerm] getName] 7 end]
        set net [[$inst findITerm "scan_out$index"] getNet]
        continue
      }
      if {[dict exists $visited [$inst getName]]} {
        lappend problems "chain $chain loops at [$inst getName]"
        break
      }
      dict set visited [$inst getName] $chain
      if {[clock_root $inst] ne $domain} {
        lappend problems "chain $chain ($domain) holds [$inst getName] on [clock_root $inst]"
      }
      incr length
      set last $inst
      set net [[$inst findITerm QN] getNet]
    }
    if {$last ne ""} {
      set previous [source_cell [[$last findITerm D] getNet]]
      if {$previous ne "" && [$previous findITerm CLK] ne "NULL" && [clock_root $previous] ne $domain} {
        lappend problems "chain $chain ends on synchronizer stage [$last getName]"
      }
    }
    lappend lengths $length
  }
}
set flops 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    incr flops
    if {![dict exists $visited [$inst getName]]} {
      lappend problems "[$inst getName] is in no chain"
    }
  }
}
if {[$block findBTerm "scan_in\[$expected_count\]"] ne "NULL"} {
  lappend problems "more scan ports than the $expected_count chains"
}

# scan enable: every SE pin behind buffers only, none of them overloaded
set enable_pins 0
set widest 0
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set widest [expr {max($widest, [llength [$net getITerms]])}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SE"} {
      incr enable_pins
    } elseif {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}
set se_total 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SE] ne "NULL" && ![[$inst getMaster] isBlock]} {
    incr se_total
  }
}
if {$enable_pins != $se_total} {
  lappend problems "scan_en reaches $enable_pins of $se_total SE pins"
}
if {$widest > $scan_enable_fanout + 1} {
  lappend problems "a scan enable net drives $widest pins"
}
result chains [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? "[llength $problems] problems, first: [join [lrange $problems 0 2] {; }]" : "$chain chains over $flops flops, lengths [lsort -integer -unique $lengths], scan_en fanout at most $widest"}]

# report
set failed 0
foreach {name ok detail} $results {
  puts [format "%-4s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failed
  }
}
if {$failed} {
  puts "floorplan check: $failed of [expr {[llength $results] / 3}] checks failed"
  exit 1
}
puts "floorplan check: all [expr {[llength $results] / 3}] checks passed"
