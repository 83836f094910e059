set recover_root [file dirname [file dirname [file normalize [info script]]]]
source [file join $recover_root tools repair_hook.tcl]

foreach {name value} {
  recover_sync_modules {iqc_sync iqc_reset_sync}
  recover_clock_tolerance 0.5
  recover_min_set 8
  recover_trial_limit 400
  recover_time_limit 900
  recover_set_size 400
  recover_drive_bins {80 40 20 10}
  recover_threshold_bins {{L 60} {L 30} {L 15} {R 120} {R 60}}
} {
  if {![info exists $name]} {
    set $name $value
  }
}

proc recover_say {step text} {
  puts "recover $step: $text"
}

# layout names escape brackets and the timer's do not, so cells are kept by their layout name
proc recover_cell {name} {
  return [sta::db_inst_to_sta [[ord::get_db_block] findInst $name]]
}

proc recover_name {cell} {
  return [[sta::sta_to_db_inst $cell] getName]
}

# modes and scenes
# Where the level's settings already time more than one mode, their scenes and their budget
# reader serve as they are. Otherwise each mode gets the slow and the fast scene here, and
# the function mode takes the session's first scenes, so set_mode drops the constraints
# read so far and they are read again.
proc recover_modes {step} {
  global corners macro_libs budget_constraints
  if {[info exists ::recover_scenes]} {
    return
  }
  set budgets ""
  if {[info exists budget_constraints] && $budget_constraints ne ""} {
    if {[file readable $budget_constraints]} {
      set budgets $budget_constraints
    } else {
      recover_say $step "budget constraints not loaded, no file $budget_constraints"
    }
  } else {
    recover_say $step "budget constraints not loaded, budget_constraints is not set"
  }
  set ::recover_budgets ""

  set modes [lsort -unique [lmap scene [sta::get_scenes] {sta::scene_mode_name $scene}]]
  if {[llength $modes] > 1} {
    if {$budgets ne ""} {
      if {[info commands read_budgets] eq ""} {
        error "recover: the settings time [llength $modes] modes but have no read_budgets"
      }
      read_budgets
      set ::recover_budgets $budgets
      recover_say $step "budget constraints $budgets loaded by the settings' read_budgets in every scene"
    }
    set ::recover_scenes [lmap scene [sta::get_scenes] {$scene name}]
    recover_say $step "scenes of the settings: [join $::recover_scenes {, }]"
    return
  }

  set func $::env(FLOW_SDC)
  set shift [string map {_func.sdc _shift.sdc} $func]
  if {$shift eq $func || ![file readable $shift]} {
    error "recover: no shift-mode constraints beside $func"
  }
  set ::recover_budgets $budgets
  set_mode func
  recover_constraints $func
  set_mode shift
  foreach corner $corners {
    define_scene shift_$corner -mode shift -liberty [concat [cell_libraries $corner] [dict get $macro_libs $corner]]
  }
  recover_constraints $shift
  set_mode func
  set ::recover_scenes [concat $corners [lmap corner $corners {string cat shift_ $corner}]]
  if {$budgets ne ""} {
    recover_say $step "budget constraints $budgets loaded after the constraints of func and shift"
  }
}

proc recover_constraints {sdc} {
  read_constraints $sdc
  set_propagated_clock [all_clocks]
  if {$::recover_budgets ne ""} {
    read_constraints $::recover_budgets
  }
}

# cells left out
proc recover_rtl_sync_paths {} {
  global recover_root recover_sync_modules design partition_master
  set modules {}
  set bodies {}
  foreach file [lsort [glob -directory [file join $recover_root rtl] *.sv]] {
    set stream [open $file r]
    set text [read $stream]
    close $stream
    regsub -all {//[^\n]*} $text "" text
    regsub -all {/\*([^*]|\*+[^*/])*\*+/} $text "" text
    foreach chunk [split [string map {endmodule \x01} $text] \x01] {
      if {[regexp {\mmodule\s+([A-Za-z_]\w*)} $chunk -> name]} {
        lappend modules $name
        dict set bodies $name $chunk
      }
    }
  }
  foreach module $recover_sync_modules {
    if {$module ni $modules} {
      error "recover: no synchronizer module $module in the RTL"
    }
  }
  set children {}
  dict for {name body} $bodies {
    dict set children $name {}
    foreach {match child parameters inner instance} [regexp -all -inline \
        {\m([A-Za-z_]\w*)\s*(#\s*\(([^()]|\([^()]*\))*\))?\s*([A-Za-z_]\w*)\s*\(} $body] {
      if {$child in $modules && $child ne $name} {
        dict lappend children $name [list $child $instance]
      }
    }
  }
  set found {}
  set queue [list [list $design ""]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] module path
    set queue [lrange $queue 1 end]
    foreach item [dict get $children $module] {
      lassign $item child instance
      set full [expr {$path eq "" ? $instance : "$path.$instance"}]
      if {$child in $recover_sync_modules} {
        lappend found $full
      } elseif {![info exists partition_master] || $child ne $partition_master} {
        lappend queue [list $child $full]
      }
    }
  }
  return $found
}

proc recover_excluded {step} {
  global recover_root
  set block [ord::get_db_block]
  set excluded {}
  set counts {clock 0 synchronizer 0 dont_touch 0}

  foreach pin [get_fanout -from [get_ports {clk ring_clk}] -flat] {
    if {[get_property $pin direction] eq "output"} {
      dict set excluded [recover_name [get_cells -of_objects $pin]] clock
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clk_* $name] || [string match clkbuf_* $name]} {
      dict set excluded $name clock
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        dict set excluded $name clock
      }
    }
  }

  set prefixes [recover_rtl_sync_paths]
  set matched [dict create]
  foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set name [$inst getName]
    foreach prefix $prefixes {
      if {[string first $prefix. [string map {\\ {}} $name]] == 0} {
        dict set excluded $name synchronizer
        dict incr matched $prefix
      }
    }
  }
  foreach prefix $prefixes {
    if {![dict exists $matched $prefix]} {
      error "recover: no flop of synchronizer $prefix in the layout"
    }
  }
  # registers behind the asynchronous reset pins that the crossing constraints name
  set stream [open [file join $recover_root constraints iqc_crossings.tcl] r]
  set text [read $stream]
  close $stream
  set reset_ports {}
  foreach {line ports} [regexp -all -inline -line {^set_false_path -hold -from \[get_ports \{([^\}]*)\}\]} $text] {
    lappend reset_ports {*}$ports
  }
  if {[llength $reset_ports] == 0} {
    error "recover: no reset ports in the crossing constraints"
  }
  set outside {}
  foreach pin [get_fanout -from [get_ports $reset_ports] -endpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    set name [recover_name $cell]
    if {![dict exists $excluded $name] || [dict get $excluded $name] ne "synchronizer"} {
      lappend outside $name
      dict set excluded $name synchronizer
    }
  }

  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && ![dict exists $excluded [$inst getName]]} {
      dict set excluded [$inst getName] dont_touch
    }
  }
  foreach reason [dict values $excluded] {
    dict incr counts $reason
  }
  recover_say $step [format "left out %d clock tree cells, %d synchronizer flops (%s%s) and %d other dont_touch cells" \
    [dict get $counts clock] [dict get $counts synchronizer] [join $prefixes {, }] \
    [expr {[llength $outside] ? ", and [llength $outside] reset-pin registers outside them" : ""}] [dict get $counts dont_touch]]
  return $excluded
}

proc recover_is_logic {master} {
  set name [$master getName]
  return [expr {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} $name] && [regexp {_ASAP7_75t_(R|L|SL)$} $name]}]
}

# worst slack of a cell's pins, over every scene
proc recover_cell_slack {name} {
  set worst inf
  foreach pin [get_pins -of_objects [recover_cell $name]] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < 1e20} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# guard
proc recover_band_clock_pins {} {
  set pins {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    lappend pins $pin
  }
  if {[llength $pins] == 0} {
    error "recover: no band register on clk"
  }
  return $pins
}

proc recover_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "recover: no clk arrival at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

proc recover_measure {} {
  global corners partition_master
  set result [dict create]
  foreach scene $::recover_scenes {
    dict set result slack "setup $scene" [worst_slack -max -scene $scene]
    dict set result slack "hold $scene" [worst_slack -min -scene $scene]
  }

  if {![info exists ::recover_clock_pins]} {
    set ::recover_clock_pins [recover_band_clock_pins]
    set ::recover_partitions {}
    if {[info exists partition_master]} {
      set ::recover_partitions [lsort [lmap cell [get_cells -filter "ref_name == $partition_master"] {get_full_name $cell}]]
    }
  }
  foreach corner $corners {
    set total 0.0
    foreach pin $::recover_clock_pins {
      set total [expr {$total + [recover_arrival $pin $corner]}]
    }
    dict set result clock "band $corner" [expr {$total / [llength $::recover_clock_pins]}]
    foreach partition $::recover_partitions {
      dict set result clock "$partition/clk $corner" [recover_arrival [get_pins $partition/clk] $corner]
    }
  }

  if {$::recover_budgets ne ""} {
    foreach partition $::recover_partitions {
      foreach pin [get_pins $partition/*] {
        set name [get_full_name $pin]
        if {[sta::is_clock $pin]} {
          continue
        }
        foreach side {max min} {
          set slack [get_property $pin slack_$side]
          if {[string is double -strict $slack] && abs($slack) < 1e20} {
            dict set result pins "$name $side" $slack
          }
        }
      }
    }
    if {![dict exists $result pins]} {
      error "recover: the budget constraints time no partition pin"
    }
  }
  return $result
}

# Returns the first rule that the measure breaks, or nothing. Slacks may not fall under the
# flow's margin, or under their value at the start where that was already lower. A pin's
# budget slack may not go below zero, or below its value before the set where it was
# negative, and the worst pin may not get worse. Clock arrivals stay within the tolerance
# of their value at the start, so that small moves do not add up over many sets.
proc recover_guard {start before after} {
  global setup_margin hold_margin recover_clock_tolerance
  dict for {key slack} [dict get $after slack] {
    set margin [expr {[string match setup* $key] ? $setup_margin : $hold_margin}]
    set floor [expr {min($margin, [dict get $start slack $key])}]
    if {$slack < $floor - 1e-3} {
      return [format "%s slack %.2f ps under %.2f ps" $key $slack $floor]
    }
  }
  if {[dict exists $after pins]} {
    set worst_before inf
    set worst_after inf
    dict for {key slack} [dict get $after pins] {
      set was [expr {[dict exists $before pins $key] ? [dict get $before pins $key] : inf}]
      if {$slack < min(0.0, $was) - 1e-3} {
        return [format "budget of %s %.2f ps, was %.2f ps" $key $slack $was]
      }
      set worst_before [expr {min($worst_before, $was)}]
      set worst_after [expr {min($worst_after, $slack)}]
    }
    if {$worst_after < $worst_before - 1e-3} {
      return [format "worst partition pin budget %.2f ps, was %.2f ps" $worst_after $worst_before]
    }
  }
  dict for {key time} [dict get $after clock] {
    set moved [expr {$time - [dict get $start clock $key]}]
    if {abs($moved) > $recover_clock_tolerance} {
      return [format "clock arrival of %s moved %+.2f ps" $key $moved]
    }
  }
  return ""
}

proc recover_brief {measure} {
  set slack [dict get $measure slack]
  set words [list [format "setup %.1f ps, hold %.1f ps" \
    [tcl::mathfunc::min {*}[lmap {key value} $slack {expr {[string match setup* $key] ? $value : inf}}]] \
    [tcl::mathfunc::min {*}[lmap {key value} $slack {expr {[string match hold* $key] ? $value : inf}}]]]]
  if {[dict exists $measure pins]} {
    lappend words [format "worst pin budget %.1f ps" [tcl::mathfunc::min {*}[dict values [dict get $measure pins]]]]
  }
  return [join $words ", "]
}

# sets
proc recover_apply {changes} {
  foreach {name master} $changes {
    replace_cell [recover_cell $name] $master
  }
}

# Tries one set and, when the guard refuses it, its two halves, down to recover_min_set
# cells. The cells come sorted by slack, so the half with the least slack is the one that
# fails again. Cells of a refused set that is not split are dropped.
proc recover_try {step label changes} {
  global recover_min_set recover_trial_limit recover_time_limit
  upvar #0 recover_state state
  set count [expr {[llength $changes] / 2}]
  if {$count == 0} {
    return
  }
  if {[recover_spent]} {
    recover_say $step "set $label ($count cells) refused: trial or time limit reached"
    foreach {name master} $changes {
      dict set state dropped $name 1
    }
    return
  }
  dict incr state trials
  set undo {}
  foreach {name master} $changes {
    lappend undo $name [[[[ord::get_db_block] findInst $name] getMaster] getName]
  }
  recover_apply $changes
  set after [recover_measure]
  set reason [recover_guard [dict get $state start] [dict get $state last] $after]
  if {$reason eq ""} {
    dict set state last $after
    foreach {name master} $changes {
      dict set state changed $name $master
    }
    recover_say $step "set $label ($count cells) kept: [recover_brief $after]"
    return
  }
  recover_apply $undo
  recover_say $step "set $label ($count cells) refused: $reason"
  if {$count >= 2 * $recover_min_set} {
    set half [expr {2 * ($count / 2)}]
    recover_try $step $label.1 [lrange $changes 0 [expr {$half - 1}]]
    recover_try $step $label.2 [lrange $changes $half end]
  } else {
    foreach {name master} $changes {
      dict set state dropped $name 1
    }
  }
}

proc recover_spent {} {
  global recover_trial_limit recover_time_limit
  upvar #0 recover_state state
  return [expr {[dict get $state trials] >= $recover_trial_limit || [clock seconds] - [dict get $state began] > $recover_time_limit}]
}

# One pass of a step: the cells whose target command names a master and whose slack is at
# least the bound are tried in sets of at most recover_set_size, registers apart from other
# cells. Slacks are read again before each set, so that a set sees what the kept ones took.
proc recover_pass {step what bound target pool} {
  global recover_set_size
  upvar #0 recover_state state
  set block [ord::get_db_block]
  while {![recover_spent]} {
    set items {}
    foreach name $pool {
      if {[dict exists $state dropped $name]} {
        continue
      }
      set master [{*}$target $name]
      if {$master eq ""} {
        continue
      }
      set slack [recover_cell_slack $name]
      if {$slack >= $bound} {
        set kind [expr {[[$block findInst $name] findITerm CLK] ne "NULL" ? "registers" : "cells"}]
        dict lappend items $kind [list $slack $name $master]
      }
    }
    if {[dict size $items] == 0} {
      return
    }
    dict for {kind list} $items {
      set changes {}
      foreach item [lrange [lsort -real -decreasing -index 0 $list] 0 [expr {$recover_set_size - 1}]] {
        lappend changes [lindex $item 1] [lindex $item 2]
      }
      dict incr state sets
      recover_try $step "[dict get $state sets] ($kind $what, slack from $bound ps)" $changes
      foreach {name master} $changes {
        if {![dict exists $state changed $name] || [dict get $state changed $name] ne $master} {
          dict set state dropped $name 1
        }
      }
    }
  }
}

proc recover_begin {step excluded} {
  global recover_state
  set start [recover_measure]
  set before {}
  set places {}
  set pool {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    dict set before $name [[$inst getMaster] getName]
    dict set places $name [list {*}[$inst getLocation] [$inst getOrient]]
    if {[recover_is_logic [$inst getMaster]] && ![dict exists $excluded $name]} {
      lappend pool $name
    }
  }
  set recover_state [dict create began [clock seconds] trials 0 sets 0 start $start last $start \
    changed {} dropped {} original $before places $places]
  set clock [dict get $start clock]
  recover_say $step "start: [recover_brief $start], band registers at [format {%.1f ps (SS), %.1f ps (FF)} \
    [dict get $clock {band ss}] [dict get $clock {band ff}]]"
  return $pool
}

# leakage of the level's own cells from the typical Liberty, in nW
proc recover_leakage {} {
  global lib_dir
  if {![info exists ::recover_cell_leakage]} {
    set ::recover_cell_leakage {}
    foreach file [glob -directory $lib_dir asap7sc7p5t_*_TT_nldm_*.lib*] {
      if {![regexp {_(RVT|LVT|SLVT)_TT_} $file] || [string match *FAKE* $file]} {
        continue
      }
      set stream [open $file rb]
      if {[string match *.gz $file]} {
        zlib push gunzip $stream
      }
      set text [read $stream]
      close $stream
      if {![regexp {leakage_power_unit : "1(p|n|u)W"} $text -> prefix]} {
        error "recover: no leakage unit in $file"
      }
      set scale [dict get {p 0.001 n 1.0 u 1000.0} $prefix]
      set starts {}
      set names {}
      foreach {whole name} [regexp -all -inline -indices {\n\s*cell \(([A-Za-z0-9_]+)\)} $text] {
        lappend starts [lindex $whole 1]
        lappend names [string range $text {*}$name]
      }
      lappend starts [string length $text]
      foreach cell $names start [lrange $starts 0 end-1] end [lrange $starts 1 end] {
        set body [string range $text $start $end]
        set values [regexp -all -inline {leakage_power \(\) \{\s*value : ([-0-9.eE+]+);\s*related_pg_pin : VDD;} $body]
        if {[llength $values] == 0} {
          continue
        }
        dict set ::recover_cell_leakage $cell [expr {[lindex $values 1] * $scale}]
      }
    }
  }
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![recover_is_logic $master]} {
      continue
    }
    if {![dict exists $::recover_cell_leakage [$master getName]]} {
      error "recover: no typical leakage of [$master getName]"
    }
    set total [expr {$total + [dict get $::recover_cell_leakage [$master getName]]}]
  }
  return $total
}

proc recover_leakage_text {step} {
  global corners
  if {"tt" in $corners} {
    with_output_to_variable text {report_power -corner tt}
    if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $text -> watts]} {
      error "recover: no total in report_power -corner tt"
    }
    return [format "%.1f uW (report_power, TT)" [expr {$watts * 1e6}]]
  }
  return [format "%.1f uW (typical Liberty leakage of the level's cells; the flow reads no TT corner)" [expr {[recover_leakage] / 1000.0}]]
}

proc recover_summary {step began leakage_before area_before} {
  upvar #0 recover_state state
  set by_change {}
  dict for {name master} [dict get $state changed] {
    dict incr by_change "[dict get $state original $name] > $master"
  }
  recover_say $step "[dict size [dict get $state changed]] cells changed in [dict get $state sets] sets and [dict get $state trials] trials, [dict size [dict get $state dropped]] dropped"
  foreach {change count} [lsort -stride 2 -index 1 -integer -decreasing $by_change] {
    recover_say $step [format "  %6d  %s" $count $change]
  }
  set final [recover_measure]
  recover_say $step "end: [recover_brief $final]"
  foreach {key slack} [dict get $final slack] {
    recover_say $step [format "  %-16s %8.1f ps (was %.1f ps)" $key $slack [dict get $state start slack $key]]
  }
  dict for {key time} [dict get $final clock] {
    recover_say $step [format "  clock %-18s %8.2f ps (%+.2f ps)" $key $time [expr {$time - [dict get $state start clock $key]}]]
  }
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict get $state places [$inst getName]] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      incr moved
    }
  }
  recover_say $step "$moved cells moved"
  recover_say $step "leakage before $leakage_before"
  recover_say $step "leakage after  [recover_leakage_text $step]"
  recover_say $step [format "cell area %.1f um2 before, %.1f um2 after" $area_before [recover_area]]
  threshold_mix
  recover_say $step "[expr {[clock seconds] - $began}] s"
}

proc recover_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set total 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[recover_is_logic $master]} {
      set total [expr {$total + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $total
}

# next narrower master of the same function, flavour and pins
proc recover_narrower {name} {
  global dont_use_cells
  upvar #0 recover_state state
  set from [[[[ord::get_db_block] findInst $name] getMaster] getName]
  if {$from ne [dict get $state original $name]} {
    return ""
  }
  if {![info exists ::recover_narrower_of($from)]} {
    set found ""
    if {[regexp {^([A-Z0-9]+?)x[0-9p]+(f|DC)?_ASAP7_75t_(R|L|SL)$} $from -> function suffix flavor]} {
      set master [[ord::get_db] findMaster $from]
      set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
      set best_width -1
      foreach lib [[ord::get_db] getLibs] {
        foreach other [$lib getMasters] {
          set other_name [$other getName]
          if {![regexp "^${function}x\[0-9p\]+${suffix}_ASAP7_75t_${flavor}\$" $other_name]} {
            continue
          }
          if {[$other getWidth] >= [$master getWidth] || [$other getWidth] <= $best_width} {
            continue
          }
          if {[lsort [lmap mterm [$other getMTerms] {$mterm getName}]] ne $pins || [get_lib_cells -quiet */$other_name] eq ""} {
            continue
          }
          set usable 1
          foreach pattern $dont_use_cells {
            if {[string match $pattern $other_name]} {
              set usable 0
            }
          }
          if {$usable} {
            set found $other_name
            set best_width [$other getWidth]
          }
        }
      }
    }
    set ::recover_narrower_of($from) $found
  }
  return $::recover_narrower_of($from)
}

proc recover_proposed {name} {
  upvar #0 recover_proposals proposals
  upvar #0 recover_state state
  set now [[[[ord::get_db_block] findInst $name] getMaster] getName]
  if {![dict exists $proposals $name] || $now ne [dict get $state original $name]} {
    return ""
  }
  return [dict get $proposals $name]
}

# drive recovery
# Before fill and detailed routing only, on global-route parasitics: a narrower master
# after fill leaves a row gap, and after routing its wires end on the old pin shapes.
proc recover_drive {} {
  global setup_margin recover_drive_bins recover_proposals
  set step drive
  set began [clock seconds]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER" || [string match DECAP* [[$inst getMaster] getName]]} {
      error "recover: drive recovery after fill ([$inst getName])"
    }
  }
  estimate_parasitics -global_routing
  recover_modes $step
  estimate_parasitics -global_routing
  set excluded [recover_excluded $step]
  set leakage_before [recover_leakage_text $step]
  set area_before [recover_area]

  # The repair proposes sizes and is taken back whole. Its sizes come back in sets, each
  # kept only after the guard. Where it proposes none, the next narrower master is tried.
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  set held {}
  dict for {name reason} $excluded {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
      lappend held [sta::db_inst_to_sta $inst]
    }
  }
  if {[llength $held] > 0} {
    set_dont_touch $held
  }
  propose_power_recovery $setup_margin
  set recover_proposals {}
  set other 0
  set kept 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![dict exists $before $name]} {
      incr other
      continue
    }
    incr kept
    set old [dict get $before $name]
    if {[$master getName] eq $old} {
      continue
    }
    regexp {_(R|L|SL)$} $old -> old_flavor
    regexp {_(R|L|SL)$} [$master getName] -> new_flavor
    if {[dict exists $excluded $name] || $old_flavor ne $new_flavor || [$master getWidth] >= [[[ord::get_db] findMaster $old] getWidth]} {
      incr other
      continue
    }
    dict set recover_proposals $name [$master getName]
  }
  incr other [expr {[dict size $before] - $kept}]
  undo_trial
  if {[llength $held] > 0} {
    unset_dont_touch $held
  }
  foreach inst [$block getInsts] {
    if {[dict get $before [$inst getName]] ne [[$inst getMaster] getName]} {
      error "recover: [$inst getName] not restored after the trial"
    }
  }
  recover_say $step "the repair proposed [dict size $recover_proposals] narrower cells, $other other changes left out"

  set pool [recover_begin $step $excluded]
  set target [expr {[dict size $recover_proposals] > 0 ? "recover_proposed" : "recover_narrower"}]
  foreach bound $recover_drive_bins {
    recover_pass $step narrower $bound $target $pool
  }
  recover_summary $step $began $leakage_before $area_before
}

# threshold-voltage recovery
# SLVT cells go to LVT, and those with slack to spare on to RVT, of the same function and
# drive. The LEF footprint and pin shapes of each pair are compared first, so that the
# routed wires still end on the pins.
proc recover_vt_match {from to} {
  set db [ord::get_db]
  set a [$db findMaster $from]
  set b [$db findMaster $to]
  if {$a eq "NULL" || $b eq "NULL"} {
    return "no master"
  }
  if {[$a getWidth] != [$b getWidth] || [$a getHeight] != [$b getHeight] || [[$a getSite] getName] ne [[$b getSite] getName]} {
    return "footprint"
  }
  set shapes {}
  foreach master [list $a $b] {
    set pins {}
    foreach mterm [$master getMTerms] {
      set boxes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      lappend pins [list [$mterm getName] [$mterm getIoType] [lsort $boxes]]
    }
    lappend shapes [lsort -index 0 $pins]
  }
  if {[lindex $shapes 0] ne [lindex $shapes 1]} {
    return "pin shapes"
  }
  if {[get_lib_cells -quiet */$to] eq ""} {
    return "no Liberty cell"
  }
  return ""
}

proc recover_vt_target {flavor name} {
  upvar #0 recover_state state
  set original [dict get $state original $name]
  if {![string match *_SL $original] || ![dict exists $::recover_vt_pairs $original $flavor]} {
    return ""
  }
  set now [[[[ord::get_db_block] findInst $name] getMaster] getName]
  set to [dict get $::recover_vt_pairs $original $flavor]
  return [expr {$now eq $to || ($flavor eq "L" && $now ne $original) ? "" : $to}]
}

proc recover_threshold {} {
  global platform_dir recover_threshold_bins dont_use_cells
  set step threshold
  set began [clock seconds]
  set block [ord::get_db_block]
  extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
  recover_modes $step
  extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
  set excluded [recover_excluded $step]
  set leakage_before [recover_leakage_text $step]
  set area_before [recover_area]

  set ::recover_vt_pairs {}
  set mismatched {}
  foreach inst [$block getInsts] {
    set from [[$inst getMaster] getName]
    if {![recover_is_logic [$inst getMaster]] || ![string match *_SL $from] || [dict exists $::recover_vt_pairs $from]} {
      continue
    }
    dict set ::recover_vt_pairs $from {}
    foreach flavor {L R} {
      set to [regsub {_SL$} $from _$flavor]
      set problem [recover_vt_match $from $to]
      foreach pattern $dont_use_cells {
        if {$problem eq "" && [string match $pattern $to]} {
          set problem "dont_use"
        }
      }
      if {$problem eq ""} {
        dict set ::recover_vt_pairs $from $flavor $to
      } else {
        lappend mismatched "$from > $to ($problem)"
      }
    }
  }
  recover_say $step "[dict size $::recover_vt_pairs] SLVT masters compared with their LVT and RVT twins in the LEFs, [llength $mismatched] pairs refused[expr {[llength $mismatched] ? ": [join $mismatched {, }]" : ""}]"

  set pool [recover_begin $step $excluded]
  foreach bin $recover_threshold_bins {
    lassign $bin flavor bound
    recover_pass $step "to $flavor" $bound [list recover_vt_target $flavor] $pool
  }
  recover_summary $step $began $leakage_before $area_before
}
