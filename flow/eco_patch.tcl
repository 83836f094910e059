set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings_common.tcl]
source [file join $flow_dir settings_$::env(FLOW_LEVEL).tcl]
source [file join $flow_dir scan_procs.tcl]

read_physical $macro_lefs
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]

source $::env(ECO_CONES)

set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] 1
  }
}

set net_index 0
proc new_net {} {
  global block net_index
  while {[$block findNet "eco_net_$net_index"] ne "NULL"} {
    incr net_index
  }
  return [odb::dbNet_create $block "eco_net_$net_index"]
}

# new registers become scan flops of their drive and flavour, as the scan swap makes them
set added {}
set registers {}
foreach register [dict get $cones new_registers] {
  set name [dict get $register name]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} [dict get $register master] -> drive flavor]} {
    error "eco: new register $name is a [dict get $register master], which has no scan twin"
  }
  # bus brackets in a register's name are escaped, as the netlist reader stores the others
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_${flavor}] \
    [string map {[ \\[ ] \\]} $name]]
  [$inst findITerm QN] connect [new_net]
  lappend added $inst
  lappend registers $inst
}

# cone cells, with one new net for each net inside the cones
set cone_nets [dict create]
proc cone_net {name} {
  global cone_nets
  if {![dict exists $cone_nets $name]} {
    dict set cone_nets $name [new_net]
  }
  return [dict get $cone_nets $name]
}

proc reference_net {reference} {
  global block
  if {[dict exists $reference net]} {
    return [cone_net [dict get $reference net]]
  }
  if {[dict exists $reference port]} {
    set bterm [$block findBTerm [dict get $reference port]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "eco: no net on port [dict get $reference port]"
    }
    return [$bterm getNet]
  }
  lassign [dict get $reference leaf] name pin
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the start database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net]
    $iterm connect $net
  }
  return $net
}

# New gates stand where the locked layout leaves room, often some microns from their loads,
# so a gate of the weakest drive takes the next one where the library has it.
set cell_index 0
foreach cell [dict get $cones cells] {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "eco: no master [dict get $cell master]"
  }
  if {[regsub {x1_ASAP7} [$master getName] {x2_ASAP7} stronger] && [$db findMaster $stronger] ne "NULL"} {
    set master [$db findMaster $stronger]
  }
  set inst [odb::dbInst_create $block $master "eco_cell_$cell_index"]
  incr cell_index
  lappend added $inst
  dict for {pin reference} [dict get $cell pins] {
    [$inst findITerm $pin] connect [reference_net $reference]
  }
}

# inputs of the new registers, the clock aside
foreach register [dict get $cones new_registers] {
  set inst [$block findInst [string map {[ \\[ ] \\]} [dict get $register name]]]
  dict for {pin reference} [dict get $register pins] {
    if {$pin ne "CLK"} {
      [$inst findITerm $pin] connect [reference_net $reference]
    }
  }
}

# changed register inputs move to their new cones; the old cones may be left without loads
set orphans {}
foreach point [dict get $cones changed] {
  set name [dict get $point inst]
  set pin [dict get $point pin]
  if {$name eq "" || [lsearch -exact [lmap inst $registers {$inst getName}] [string map {[ \\[ ] \\]} $name]] >= 0} {
    continue
  }
  set iterm [[$block findInst [string map {[ \\[ ] \\]} $name]] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  touch $old
  lappend orphans [$old getName]
  set net [reference_net [dict get $point source]]
  $iterm connect $net
  touch $net
}

# sweep the gates that drive nothing now
set removed {}
set removed_nets {}
while {[llength $orphans] > 0} {
  set net [$block findNet [lindex $orphans 0]]
  set orphans [lrange $orphans 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq ""} {
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL|TAP|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set busy 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set busy 1
    }
  }
  if {$busy} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL"} {
      touch $input
      lappend orphans [$input getName]
    }
  }
  lappend removed "[$driver getName] [$master getName]"
  odb::dbInst_destroy $driver
  if {[llength [$net getITerms]] == 0} {
    dict unset touched [$net getName]
    lappend removed_nets [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $added] cells added, [llength $removed] gates swept"

# Placement targets: the mean over a new cell's nets of the pins each net meets, new cells'
# own last. Nets of more than 8 pins, such as a select that fans out to every gated register,
# are left out where the cell has others, or they would draw every such gate to one spot.
proc pin_centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

set spread_pins 8
set target [dict create]
foreach pass {1 2 3} {
  foreach inst $added {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
    set small {}
    foreach net $nets {
      if {[llength [$net getITerms]] <= $spread_pins} {
        lappend small $net
      }
    }
    if {[llength $small] > 0} {
      set nets $small
    }
    set xs {}
    set ys {}
    foreach net $nets {
      set net_xs {}
      set net_ys {}
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[lsearch -exact $added $neighbour] >= 0} {
          if {[dict exists $target [$neighbour getName]]} {
            lassign [dict get $target [$neighbour getName]] x y
            lappend net_xs $x
            lappend net_ys $y
          }
        } elseif {[[$neighbour getMaster] getType] ne "BLOCK" || [llength [$net getITerms]] < 4} {
          lassign [pin_centre $other] x y
          lappend net_xs $x
          lappend net_ys $y
        }
      }
      if {[llength $net_xs] > 0} {
        lappend xs [expr {[tcl::mathop::+ {*}$net_xs] / [llength $net_xs]}]
        lappend ys [expr {[tcl::mathop::+ {*}$net_ys] / [llength $net_ys]}]
      }
    }
    if {[llength $xs] > 0} {
      dict set target [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}

# A new cell far from the driver of a released net would load that driver's released paths
# with its wire (partition_done[2] drove 0.6 fF in the release and 18 fF with a new gate
# 56 um away), so such loads hang behind a buffer placed beside the driver.
set isolate_distance 30000
set far_loads [dict create]
foreach inst $added {
  if {![dict exists $target [$inst getName]]} {
    continue
  }
  lassign [dict get $target [$inst getName]] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "" || [lsearch -exact $added [$driver getInst]] >= 0} {
      continue
    }
    # a net whose released loads were all swept keeps no released path to spare
    set released_loads [llength [$net getBTerms]]
    foreach other [$net getITerms] {
      if {[$other isInputSignal] && [lsearch -exact $added [$other getInst]] < 0} {
        incr released_loads
      }
    }
    if {$released_loads == 0} {
      continue
    }
    lassign [pin_centre $driver] driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $isolate_distance} {
      dict lappend far_loads [$net getName] $iterm
    }
  }
}
set isolate_index 0
dict for {name iterms} $far_loads {
  set net [$block findNet $name]
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "eco_isolate_$isolate_index"]
  incr isolate_index
  lappend added $buffer
  dict set target [$buffer getName] [pin_centre $driver]
  [$buffer findITerm A] connect $net
  set load_net [new_net]
  [$buffer findITerm Y] connect $load_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $load_net
  }
  touch $net
}
puts "eco: $isolate_index buffers beside released drivers for new loads more than [expr {$isolate_distance / 1000}] um away"

# a change without new registers leaves the chains and their report as released
if {[llength $registers] > 0} {

  # scan flops of the clock domain, for the clock, the scan enable and the chain
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]] && [lsearch -exact $registers $inst] < 0} {
      lappend scan_flops $inst
    }
  }

  proc nearest_flop {x y {filter ""}} {
    global scan_flops
    set distances {}
    foreach inst $scan_flops {
      lassign [$inst getLocation] fx fy
      lappend distances [list $inst [expr {abs($fx - $x) + abs($fy - $y)}]]
    }
    foreach entry [lsort -real -index 1 $distances] {
      set inst [lindex $entry 0]
      if {$filter eq "" || [{*}$filter $inst]} {
        return $inst
      }
    }
    error "eco: no scan flop fits near $x $y"
  }

  # a leaf of the free-running clk tree: buffers only between the flop and the clk port
  proc ungated {inst} {
    global block
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
      foreach bterm [$net getBTerms] {
        return [expr {[$bterm getName] eq "clk"}]
      }
      set driver [net_driver $net]
      if {$driver eq "" || ![regexp {^(BUF|CKBUF)} [[[$driver getInst] getMaster] getName]]} {
        return 0
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
  }

  foreach inst $registers {
    lassign [dict get $target [$inst getName]] x y
    set neighbour [nearest_flop $x $y ungated]
    set clock_net [[$neighbour findITerm CLK] getNet]
    [$inst findITerm CLK] connect $clock_net
    touch $clock_net
    set enable_net [[$neighbour findITerm SE] getNet]
    [$inst findITerm SE] connect $enable_net
    touch $enable_net
  }

  # next element of a chain behind a net: a flop's SI, or the end of the band's segment at a
  # partition's scan_in or a scan_out port, through buffers
  proc chain_next {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return [list flop $inst $iterm]
      }
      if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> chain]} {
        return [list end $chain $iterm]
      }
      if {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set next [chain_next [$output getNet]]
            if {[llength $next] > 0} {
              return [lreplace $next 2 2 $iterm]
            }
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> chain]} {
        return [list end $chain $bterm]
      }
    }
    return {}
  }

  # The new flops join one chain behind the band flop nearest to them whose output feeds
  # the next flop of its chain directly.
  proc direct_link {inst} {
    set next [chain_next [[$inst findITerm QN] getNet]]
    return [expr {[lindex $next 0] eq "flop" && [[[lindex $next 2] getMTerm] getName] eq "SI"}]
  }

  set xs {}
  set ys {}
  foreach inst $registers {
    lassign [dict get $target [$inst getName]] x y
    lappend xs $x
    lappend ys $y
  }
  set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set anchor [nearest_flop $centre_x $centre_y direct_link]
  set successor [lindex [chain_next [[$anchor findITerm QN] getNet]] 2]

  set chain ""
  set inst $anchor
  for {set step 0} {$step < 100000} {incr step} {
    set next [chain_next [[$inst findITerm QN] getNet]]
    if {[llength $next] == 0} {
      error "eco: the chain behind [$anchor getName] stops at [$inst getName]"
    }
    if {[lindex $next 0] eq "end"} {
      set chain [lindex $next 1]
      break
    }
    set inst [lindex $next 1]
  }
  if {$chain eq ""} {
    error "eco: no chain end found behind [$anchor getName]"
  }

  # new flops in order of distance along the band from the anchor
  set order [lsort -real -index 1 [lmap inst $registers {
    lassign [dict get $target [$inst getName]] x y
    lassign [$anchor getLocation] ax ay
    list $inst [expr {abs($x - $ax) + abs($y - $ay)}]
  }]]
  # Each new scan link gets a buffer, since flops placed side by side leave the shift path
  # too short for hold at FF.
  set link_index 0
  proc scan_link {from to_iterm place_x place_y} {
    global block db added target link_index
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "eco_scan_hold_$link_index"]
    incr link_index
    lappend added $buffer
    dict set target [$buffer getName] [list $place_x $place_y]
    [$buffer findITerm A] connect $from
    set net [new_net]
    [$buffer findITerm Y] connect $net
    $to_iterm connect $net
  }

  $successor disconnect
  set previous [[$anchor findITerm QN] getNet]
  touch $previous
  foreach entry $order {
    set inst [lindex $entry 0]
    lassign [dict get $target [$inst getName]] x y
    scan_link $previous [$inst findITerm SI] $x $y
    set previous [[$inst findITerm QN] getNet]
  }
  lassign [pin_centre $successor] x y
  scan_link $previous $successor $x $y
  touch $previous
  puts "eco: [llength $registers] scan flops join chain $chain behind [$anchor getName]"

  # chain report of the patched layout
  set stream [open [file join $::env(ECO_START_REPORTS) scan_chains.rpt] r]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  set stream [open [file join $report_dir scan_chains.rpt] w]
  foreach line $lines {
    if {[regexp {^(chain ([0-9]+) \S+ )([0-9]+)( .*)$} $line -> head number count tail] && $number == $chain} {
      set line "$head[expr {$count + [llength $registers]}]$tail"
    }
    puts $stream $line
  }
  close $stream
} else {
  file copy -force [file join $::env(ECO_START_REPORTS) scan_chains.rpt] [file join $report_dir scan_chains.rpt]
}

# Only the fillers under the new cells go: every filler is taken out for the placer and put
# back where no new cell landed, and the gaps left beside new cells are filled under new names.
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
    lappend fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}

set statuses [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0} {
    continue
  }
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
foreach inst $added {
  lassign [dict get $target [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}

set taken {}
foreach filler $fillers {
  lassign $filler name master x y orient
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  set box [$inst getBBox]
  set overlap 0
  foreach cell $added {
    set cell_box [$cell getBBox]
    if {[$box xMin] < [$cell_box xMax] && [$box xMax] > [$cell_box xMin] && [$box yMin] < [$cell_box yMax] && [$box yMax] > [$cell_box yMin]} {
      set overlap 1
      break
    }
  }
  if {$overlap} {
    odb::dbInst_destroy $inst
    lappend taken "$name $master"
  } else {
    $inst setPlacementStatus PLACED
  }
}
filler_placement -prefix ECO_FILL_ $filler_masters
global_connect
check_placement -verbose

foreach inst $added {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set stream [open [file join $out_dir eco_nets.txt] w]
puts $stream [join [lsort [dict keys $touched]] \n]
close $stream
set stream [open [file join $out_dir eco_removed_nets.txt] w]
puts $stream [join [lsort $removed_nets] \n]
close $stream
set stream [open [file join $out_dir eco_cells.txt] w]
foreach inst $added {
  puts $stream "added [$inst getName] [[$inst getMaster] getName]"
}
foreach line $removed {
  puts $stream "removed $line"
}
foreach line $taken {
  puts $stream "filler $line"
}
foreach inst [$block getInsts] {
  if {[string match ECO_FILL_* [$inst getName]]} {
    puts $stream "filled [$inst getName] [[$inst getMaster] getName]"
  }
}
close $stream
puts "eco: [dict size $touched] nets to route, [llength $taken] fillers under new cells"
save_stage 1_patch 1
