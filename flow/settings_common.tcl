set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set lef_dir [file join $platform_dir lef]
set lib_dir [file join $platform_dir lib NLDM]

set out_dir $::env(FLOW_OUT)
set report_dir [file join $out_dir reports]
file mkdir $report_dir

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# libraries
set tech_lef [file join $lef_dir asap7_tech_1x_201209.lef]
set vt_flavors {R L SL}
set cell_lefs {}
foreach flavor $vt_flavors {
  lappend cell_lefs [file join $lef_dir asap7sc7p5t_28_${flavor}_1x_220121a.lef]
}

# slow corner for setup, fast corner for hold
set corners {ss ff}
set corner_lib_tag {ss SS ff FF tt TT}

set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_*}

proc cell_libraries {corner} {
  global lib_dir corner_lib_tag
  set tag [dict get $corner_lib_tag $corner]
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach {kind release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files [file join $lib_dir asap7sc7p5t_${kind}_${vt}_${tag}_nldm_${release}.lib.gz]
    }
    lappend files [file join $lib_dir asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib]
  }
  return $files
}

# macros are read by LEF and Liberty in every corner; a hardened block brings its own views
proc read_physical {macro_lefs} {
  global tech_lef cell_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

proc read_timing {corner_list macro_libs} {
  define_corners {*}$corner_list
  foreach corner $corner_list {
    foreach lib [cell_libraries $corner] {
      read_liberty -corner $corner $lib
    }
    foreach lib [dict get $macro_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# any warning while reading constraints stops the flow, so that a name that matches
# nothing or a command that the timer refuses cannot pass unnoticed
proc read_constraints {sdc} {
  global report_dir
  set log [file join $report_dir sdc_read.log]
  log_begin $log
  set failed [catch {read_sdc $sdc} message]
  log_end
  set stream [open $log r]
  set text [read $stream]
  close $stream
  if {$failed} {
    error "constraints: $message"
  }
  # Once the tree is built the constraints time the design while they are read, and the
  # libraries' own notes come out then: arcs passed by (STA-1122) and a partition view's
  # pins that switch together (STA-3792). A mode read before its scene is made is not yet
  # timed (STA-3373). They say nothing about the constraints.
  set problems [regexp -all -inline -line {^\[(WARNING (?!STA-1122|STA-3792|STA-3373)|ERROR)[^\n]*} $text]
  if {[llength $problems] > 0} {
    foreach {line kind} $problems {
      puts $line
    }
    error "constraints: [expr {[llength $problems] / 2}] warnings or errors in $sdc"
  }
}

proc set_parasitic_model {} {
  global platform_dir
  source [file join $platform_dir setRC.tcl]
  set_wire_rc -clock -layer M5
}

proc save_stage {name {def 0}} {
  global out_dir
  write_db [file join $out_dir $name.odb]
  if {$def} {
    write_def [file join $out_dir $name.def]
  }
}

proc supply_check {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    puts "unconnected supply pins: [llength $open], first [lrange $open 0 9]"
    error "supply check failed"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

proc dict_args {values} {
  set words {}
  dict for {key value} $values {
    lappend words -$key $value
  }
  return $words
}

proc fail_on_lines {file pattern what} {
  set stream [open $file r]
  set lines [regexp -all -inline -line $pattern [read $stream]]
  close $stream
  if {[llength $lines] > 0} {
    error "$what: [llength $lines] problems, see $file"
  }
}

# cells by threshold flavour, macros and physical cells aside
proc threshold_mix {} {
  set counts {R 0 L 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
      dict incr counts $flavor
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  dict for {flavor count} $counts {
    puts [format "cells %-3s %7d  %5.1f%%" $flavor $count [expr {100.0 * $count / max($total, 1)}]]
  }
}

# SRAM clock pins, taken off before the tree and hung on the register tree after it
proc detach_macro_clocks {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend held [list $iterm [$net getName]]
    $iterm disconnect
  }
  return $held
}

# nets of the tree below a source net, through the buffers that the tree builder added
proc clock_tree_nets {source_net} {
  set block [ord::get_db_block]
  set found [list $source_net]
  set queue [list [$block findNet $source_net]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set next [$output getNet]
          if {[lsearch -exact $found [$next getName]] < 0} {
            lappend found [$next getName]
            lappend queue $next
          }
        }
      }
    }
  }
  return $found
}

# An SRAM clock pin loads as much as 50 registers, so each SRAM gets a buffer of its own,
# driven from the net above the nearest register leaf, which keeps it at the leaves' arrival.
proc attach_macro_clocks {held} {
  set block [ord::get_db_block]
  foreach item $held {
    lassign $item iterm source_net
    set macro [$iterm getInst]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance inf
    foreach name [clock_tree_nets $source_net] {
      set net [$block findNet $name]
      foreach sink [$net getITerms] {
        if {[[$sink getMTerm] getName] ne "CLK" || [regexp {^(BUF|ICG)} [[[$sink getInst] getMaster] getName]]} {
          continue
        }
        lassign [[$sink getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      error "no register clock net below $source_net for [$macro getName]"
    }

    set leaf_driver [[$best getFirstOutput] getInst]
    set parent [[$leaf_driver findITerm A] getNet]
    set name [string map {. _ \\ {} [ _ ] _} [$macro getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::macro_clock_buffer] clkbuf_macro_$name]
    set net [odb::dbNet_create $block clknet_macro_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net

    # beside the pin, outside the keep-out, so that legalizing moves it little
    set macro_box [$macro getBBox]
    set step [expr {3 * [$block getDbUnitsPerMicron]}]
    if {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax])} {
      set x [expr {[$macro_box xMin] - $step}]
    } else {
      set x [expr {[$macro_box xMax] + $step}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    puts "[$macro getName]/clk on [$net getName], from [$parent getName] above [$best getName]"
  }
}

# insertion delay and skew of every clock, at each corner
proc report_clock_tree_summary {report} {
  global corners
  set stream [open $report.clock.rpt w]
  close $stream
  foreach corner $corners {
    report_clock_latency -corner $corner -digits 1 >> $report.clock.rpt
    report_clock_skew -setup -corner $corner -digits 1 >> $report.clock.rpt
    report_clock_skew -hold -corner $corner -digits 1 >> $report.clock.rpt
  }
}

# options of the hold repair that a level adds to its margin
set hold_repair_options {}

set filler_masters {DECAPx10_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# the scenes of a corner: the corner itself and, where a level times more modes, theirs
proc corner_scenes {corner} {
  lsearch -all -inline -regexp [lmap scene [get_scenes] {get_name $scene}] "^${corner}(_|\$)"
}

# worst slack of one corner, from the first path that the timer reports
proc corner_slack {corner kind} {
  with_output_to_variable text {report_checks -path_delay $kind -corner $corner -group_path_count 1 -digits 1}
  set slacks [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack} $text]
  set worst inf
  foreach {line slack} $slacks {
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

proc report_routed_timing {report} {
  global corners
  report_checks -path_delay max -corner ss -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report.setup_ss.rpt
  report_checks -path_delay min -corner ff -group_path_count 20 -sort_by_slack -digits 1 > $report.hold_ff.rpt
  report_checks -path_delay min -corner ss -group_path_count 10 -sort_by_slack -digits 1 > $report.hold_ss.rpt
  foreach corner $corners {
    puts [format "slack %s setup %s hold %s" $corner [corner_slack $corner max] [corner_slack $corner min]]
  }
  report_tns -max -digits 1
  report_tns -min -digits 1
  report_clock_tree_summary $report
  report_design_area
  threshold_mix
}
