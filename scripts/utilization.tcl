set root [file normalize [file join [file dirname [info script]] ..]]
set lef_dir [file join $::env(FLOW_HOME) platforms asap7 lef]
set level $::env(LEVEL_NAME)
set def $::env(LEVEL_DEF)
set settings [file join $root flow settings_[string map {iqc_ ""} $level].tcl]

# layout of the level
set lefs [list [file join $lef_dir asap7_tech_1x_201209.lef]]
foreach flavor {R L SL} {
  lappend lefs [file join $lef_dir asap7sc7p5t_28_${flavor}_1x_220121a.lef]
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_128x64} {
  lappend lefs [file join $lef_dir $macro.lef]
}
lappend lefs {*}$::env(LEVEL_LEFS)
set netlist [expr {[info exists ::env(LEVEL_SYNTH)] ? $::env(LEVEL_SYNTH) : ""}]
foreach file [concat $lefs [list $def $settings] $netlist] {
  if {![file readable $file]} {
    puts "FAIL inputs: no file $file"
    exit 1
  }
}
foreach lef $lefs {
  read_lef $lef
}
read_def $def

# the range that the floorplan was drawn for
set stream [open $settings r]
set text [read $stream]
close $stream
if {![regexp -line {^set utilization_range \{([0-9.]+) ([0-9.]+)\}} $text -> low high]} {
  puts "FAIL inputs: no utilization_range in $settings"
  exit 1
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# areas by kind
# fillers and decaps only fill gaps and are left out, taps count as cells
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $master]}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + [area $master]}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$cells == 0 || $core_area <= 0} {
  puts "FAIL utilization $level: no cells or no core in $def"
  exit 1
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "core %.0f um2, %d cells %.0f um2, %d macros %.0f um2" $core_area $cells $cell_area $macros $macro_area]

# the synthesized netlist in the same core gives the starting figure
if {$netlist ne ""} {
  set stream [open $netlist r]
  set synth_area 0.0
  set missing {}
  while {[gets $stream line] >= 0} {
    if {![regexp {^\s*(\S+)\s+\S+\s*\($} $line -> name]} {
      continue
    }
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      lappend missing $name
      continue
    }
    if {[$master isBlock]} {
      continue
    }
    set synth_area [expr {$synth_area + [area $master]}]
  }
  close $stream
  if {[llength $missing] > 0} {
    puts "FAIL utilization $level: [llength $missing] cells of $netlist have no LEF, such as [lindex $missing 0]"
    exit 1
  }
  set die [$block getDieArea]
  set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
  puts [format "note start %s: %.1f%% of the core and %.1f%% of the outline, with %.0f um2 of synthesized cells" \
    $level [expr {100 * ($synth_area + $macro_area) / $core_area}] [expr {100 * ($synth_area + $macro_area) / $die_area}] $synth_area]
}

set ok [expr {$utilization >= $low && $utilization <= $high}]
puts [format "%s utilization %s: %.2f%% of the core, allowed %.0f%% to %.0f%%" [expr {$ok ? "PASS" : "FAIL"}] $level \
  [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
exit [expr {!$ok}]
