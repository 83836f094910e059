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
  set problems [regexp -all -inline -line {^\[(WARNING|ERROR)[^\n]*} $text]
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
