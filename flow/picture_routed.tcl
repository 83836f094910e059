set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach flavor {R L SL} {
  read_lef [file join $platform_dir lef asap7sc7p5t_28_${flavor}_1x_220121a.lef]
}
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# layers shown
# Signal wires and filler are left out. M1 keeps the rails, which mark the cell rows, and
# M4 keeps the SRAM and partition obstructions, which show each block as a solid area.
set options {}
foreach {control visible} {
  Layers/* false
  Layers/M1 true
  Layers/M4 true
  Layers/M8 true
  Layers/M9 true
  Nets/* false
  Nets/Power true
  Nets/Ground true
  Instances/Physical/* false
} {
  lappend options -display_option [list $control $visible]
}

# whole top
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
save_image -resolution [expr {$die_height / $::env(PICTURE_FULL_HEIGHT)}] {*}$options $::env(PICTURE_FULL)

# band: the top's own SRAMs and the partition rows just below and above them
set partition_master iqc_group
set partitions {}
set macro_bottom {}
set macro_top {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$master getName] eq $partition_master} {
    lappend partitions $box
    continue
  }
  if {$macro_bottom eq "" || [$box yMin] < $macro_bottom} {
    set macro_bottom [$box yMin]
  }
  if {$macro_top eq "" || [$box yMax] > $macro_top} {
    set macro_top [$box yMax]
  }
}
if {$macro_bottom eq ""} {
  error "no macro of the top in $::env(PICTURE_DEF)"
}

set band_bottom [$die yMin]
set band_top [$die yMax]
foreach box $partitions {
  if {[$box yMax] <= $macro_bottom && [$box yMax] > $band_bottom} {
    set band_bottom [$box yMax]
  }
  if {[$box yMin] >= $macro_top && [$box yMin] < $band_top} {
    set band_top [$box yMin]
  }
}

# A strip of each neighbouring partition is kept in view to show the channel beside it.
set margin [expr {$::env(PICTURE_BAND_MARGIN) * $dbu}]
set band_area [list \
  [expr {double([$die xMin]) / $dbu}] \
  [expr {double($band_bottom - $margin) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] \
  [expr {double($band_top + $margin) / $dbu}]]
puts "band area $band_area um"
save_image -resolution $::env(PICTURE_BAND_RESOLUTION) -area $band_area {*}$options $::env(PICTURE_BAND)
