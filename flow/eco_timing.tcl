set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings_common.tcl]
source [file join $flow_dir settings_$::env(FLOW_LEVEL).tcl]
source [file join $flow_dir recover.tcl]

# Both modes are timed at SS and FF in one session on the routed ECO. Only the patch's own
# cells may change, and every released cell is kept from the repair and locked in place.
read_physical $macro_lefs
read_timing $corners $macro_libs
set start [expr {[info exists ::env(ECO_TIMING_START)] ? $::env(ECO_TIMING_START) : [file join $out_dir 2_route.odb]}]
read_db $start
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_parasitic_model
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
recover_modes eco
set rc_rules [file join $platform_dir rcx_patterns.rules]
extract_parasitics -for_timing -ext_model_file $rc_rules
set block [ord::get_db_block]

# the release's aims
set setup_aim 0
set hold_aim [expr {[info exists routed_hold_aim] ? $routed_hold_aim : 0}]

proc worst_slacks {} {
  set setup inf
  set hold inf
  foreach scene $::recover_scenes {
    set setup [expr {min($setup, [worst_slack -max -scene $scene])}]
    set hold [expr {min($hold, [worst_slack -min -scene $scene])}]
  }
  return [list $setup $hold]
}

proc report_scenes {label} {
  global report_dir
  foreach scene $::recover_scenes {
    puts [format "eco timing: %s %s setup %.1f ps, hold %.1f ps" $label $scene \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    report_checks -path_delay max -scene $scene -group_path_count 5 -sort_by_slack -digits 1 > \
      [file join $report_dir eco_timing_${label}_$scene.setup.rpt]
    report_checks -path_delay min -scene $scene -group_path_count 5 -sort_by_slack -digits 1 > \
      [file join $report_dir eco_timing_${label}_$scene.hold.rpt]
  }
}

# Check of a layout that the repair has finished: a miss stops the stage. ECO_SETUP_TARGET
# and ECO_HOLD_TARGET (ps) raise the floor, as for the release's timing stage.
if {[info exists ::env(ECO_TIMING_CHECK)] || [info exists ::env(ECO_TIMING_MODE)]} {
  report_scenes check
  lassign [worst_slacks] setup hold
  set setup_floor [expr {[info exists ::env(ECO_SETUP_TARGET)] ? $::env(ECO_SETUP_TARGET) : 0}]
  set hold_floor [expr {[info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : 0}]
  if {$setup < $setup_floor || $hold < $hold_floor} {
    error [format "eco timing: setup %.1f ps, hold %.1f ps after the repair, under %s ps and %s ps" \
      $setup $hold $setup_floor $hold_floor]
  }
  if {[info exists ::env(ECO_TIMING_MODE)] && $::env(ECO_TIMING_MODE) eq "func"} {
    file copy -force $start [file join $out_dir 9_eco.odb]
    file mtime [file join $out_dir 9_eco.odb] [clock seconds]
  }
} else {

  # the patch's own cells
  set own [dict create]
  set stream [open [file join $out_dir eco_cells.txt] r]
  foreach line [split [read $stream] \n] {
    if {[lindex $line 0] eq "added"} {
      dict set own [lindex $line 1] 1
    }
  }
  close $stream
  if {[dict size $own] == 0} {
    error "eco timing: no added cell in [file join $out_dir eco_cells.txt]"
  }
  report_scenes routed
  lassign [worst_slacks] setup_start hold_start

  # Own cells in LVT or SLVT go to RVT of the same footprint where the worst slacks stay at
  # the aims, or at their start where that was lower, since the change adds to the top's power.
  set swapped 0
  dict for {name _} $own {
    set inst [$block findInst $name]
    set from [[$inst getMaster] getName]
    if {![regsub {_(L|SL)$} $from _R to] || [recover_vt_match $from $to] ne ""} {
      continue
    }
    replace_cell [recover_cell $name] $to
    lassign [worst_slacks] setup hold
    if {$setup < min($setup_aim, $setup_start) || $hold < min($hold_aim, $hold_start)} {
      replace_cell [recover_cell $name] $from
    } else {
      incr swapped
    }
  }
  lassign [worst_slacks] setup hold
  puts [format "eco timing: %d own cells to RVT, setup %.1f ps, hold %.1f ps" $swapped $setup $hold]

  if {$setup >= $setup_aim && $hold >= $hold_aim} {
    puts "eco timing: every scene meets the aims, no repair"
    save_stage 3_repair
  } else {

    # cells before the repair, fillers aside
    proc is_filler {inst} {
      set master [$inst getMaster]
      return [expr {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]}]
    }
    set before [dict create]
    foreach inst [$block getInsts] {
      if {![is_filler $inst]} {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      }
    }

    # Released cells are kept from the repair and locked, so it may size the own cells and
    # add buffers. Note that a buffer can still take over loads of a released net.
    set kept_cells {}
    set statuses [dict create]
    foreach inst [$block getInsts] {
      if {![dict exists $own [$inst getName]] && ![is_filler $inst]} {
        lappend kept_cells [sta::db_inst_to_sta $inst]
        dict set statuses [$inst getName] [$inst getPlacementStatus]
      }
    }
    set_dont_touch $kept_cells

    # fillers out for the repair, and back where the own cells leave room
    set fillers {}
    foreach inst [$block getInsts] {
      if {[is_filler $inst]} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
      }
    }

    # the repair sees the global routes of the held wiring
    global_route -start_incremental
    if {$setup < $setup_aim} {
      repair_timing -setup -setup_margin $setup_aim -skip_pin_swap -skip_gate_cloning
    }
    if {$hold < $hold_aim} {
      repair_timing -hold -hold_margin $hold_aim {*}$hold_repair_options
    }
    dict for {name status} $statuses {
      [$block findInst $name] setPlacementStatus LOCKED
    }
    detailed_placement
    dict for {name status} $statuses {
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        $inst setPlacementStatus $status
      }
    }
    global_route -end_incremental
    unset_dont_touch $kept_cells

    # A released cell that the repair moved, resized or removed would break the frozen placement.
    set changed {}
    set touched [dict create]
    foreach inst [$block getInsts] {
      set name [$inst getName]
      set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      if {[dict exists $before $name] && [dict get $before $name] eq $state} {
        continue
      }
      if {[dict exists $before $name] && ![dict exists $own $name]} {
        error "eco timing: the repair changed the released cell $name"
      }
      lappend changed $inst
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] 1
        }
      }
    }
    dict for {name state} $before {
      if {![dict exists $own $name] && [$block findInst $name] eq "NULL"} {
        error "eco timing: the repair removed the released cell $name"
      }
    }

    set kept_fillers 0
    foreach filler $fillers {
      lassign $filler name master x y orient
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      set box [$inst getBBox]
      set overlap 0
      foreach cell $changed {
        set cell_box [$cell getBBox]
        if {[$box xMin] < [$cell_box xMax] && [$box xMax] > [$cell_box xMin] && [$box yMin] < [$cell_box yMax] && [$box yMax] > [$cell_box yMin]} {
          set overlap 1
          break
        }
      }
      if {$overlap} {
        odb::dbInst_destroy $inst
      } else {
        $inst setPlacementStatus PLACED
        incr kept_fillers
      }
    }
    filler_placement -prefix ECO_REPAIR_FILL_ $filler_masters
    global_connect
    check_placement -verbose

    set stream [open [file join $out_dir repair_cells.txt] w]
    foreach inst $changed {
      puts $stream "added [$inst getName] [[$inst getMaster] getName]"
    }
    close $stream
    set stream [open [file join $out_dir repair_nets.txt] w]
    puts $stream [join [lsort [dict keys $touched]] \n]
    close $stream
    puts "eco timing: [llength $changed] own cells changed or added, [dict size $touched] nets to route again, [expr {[llength $fillers] - $kept_fillers}] fillers under them"
    save_stage 3_repair 1
  }
}
