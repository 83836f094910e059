set lef_dir [file join $::env(FLOW_HOME) platforms asap7 lef]
set level $::env(LEVEL_NAME)
set def $::env(LEVEL_DEF)
set limit $::env(SLVT_LIMIT_PCT)

# layout of the level
set lefs [list [file join $lef_dir asap7_tech_1x_201209.lef]]
foreach flavor {R L SL} {
  lappend lefs [file join $lef_dir asap7sc7p5t_28_${flavor}_1x_220121a.lef]
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_128x64} {
  lappend lefs [file join $lef_dir $macro.lef]
}
lappend lefs {*}$::env(LEVEL_LEFS)
foreach file [concat $lefs [list $def]] {
  if {![file readable $file]} {
    puts "FAIL inputs: no file $file"
    exit 1
  }
}
foreach lef $lefs {
  read_lef $lef
}
read_def $def

# cells by threshold flavour
# taps, fillers and decaps carry no logic and are left out, as are macros and partitions
set counts {R 0 L 0 SL 0}
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} {
    lappend unknown $name
    continue
  }
  dict incr counts $flavor
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {[llength $unknown] > 0} {
  puts "FAIL vt_share $level: [llength $unknown] cells of no known flavour, such as [lindex $unknown 0]"
  exit 1
}
if {$total == 0} {
  puts "FAIL vt_share $level: no standard cells in $def"
  exit 1
}

foreach flavor {R L SL} {
  set count [dict get $counts $flavor]
  puts [format "%-3s %7d cells %5.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
set ok [expr {$share <= $limit}]
puts [format "%s vt_share %s: SLVT %.1f%% of %d cells, limit %s%%" [expr {$ok ? "PASS" : "FAIL"}] $level $share $total $limit]
exit [expr {!$ok}]
