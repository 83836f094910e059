set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# band between rows 1 and 2, across the core
set partition_boxes [lsort -real -index 1 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  set box [$inst getBBox]
  list [$inst getName] [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}]]
set core [$block getCoreArea]
set band_x0 [expr {[$core xMin] / double($dbu)}]
set band_x1 [expr {[$core xMax] / double($dbu)}]
set band_y0 [expr {[lindex $partition_boxes 1 2] + $partition_halo}]
set band_y1 [expr {[lindex $partition_boxes 2 1] - $partition_halo}]
puts [format "spares: band %.2f to %.2f um" $band_y0 $band_y1]

set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
    [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
}

# dense windows from where the units were placed
proc quantile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}
set windows {}
foreach {unit patterns} $spare_dense_windows {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lassign [$inst getLocation] x y
        lappend xs [expr {$x / double($dbu)}]
        lappend ys [expr {$y / double($dbu)}]
        break
      }
    }
  }
  if {[llength $xs] == 0} {
    error "spares: no cell of $unit matches $patterns"
  }
  set low $spare_window_quantile
  set high [expr {1.0 - $spare_window_quantile}]
  set window [list [expr {[quantile $xs $low] - $spare_window_margin}] [expr {[quantile $ys $low] - $spare_window_margin}] \
    [expr {[quantile $xs $high] + $spare_window_margin}] [expr {[quantile $ys $high] + $spare_window_margin}]]
  lappend windows $window
  puts [format "spares: %s window %.1f %.1f %.1f %.1f (%d cells)" $unit {*}$window [llength $xs]]
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc clear {x y} {
  global band_x0 band_x1 band_y0 band_y1 keepouts spare_group_clearance
  lassign $spare_group_clearance half_x half_y
  if {$x - $half_x < $band_x0 || $x + $half_x > $band_x1 || $y - $half_y < $band_y0 || $y + $half_y > $band_y1} {
    return 0
  }
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x + $half_x > $x0 && $x - $half_x < $x1 && $y + $half_y > $y0 && $y - $half_y < $y1} {
      return 0
    }
  }
  return 1
}

# lattice over the band
set columns [expr {int(($band_x1 - $band_x0) / $spare_pitch)}]
set lattice_rows [expr {int(($band_y1 - $band_y0) / $spare_pitch)}]
set step_x [expr {($band_x1 - $band_x0) / $columns}]
set step_y [expr {($band_y1 - $band_y0) / $lattice_rows}]
set centres {}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $lattice_rows} {incr j} {
    set x [expr {$band_x0 + $step_x * ($i + 0.5)}]
    set y [expr {$band_y0 + $step_y * ($j + 0.5)}]
    if {![clear $x $y]} {
      continue
    }
    set dense 0
    foreach window $windows {
      if {[inside $x $y $window]} {
        set dense 1
      }
    }
    if {$dense || ($i % 2 == 0 && $j % 2 == 0)} {
      lappend centres [list $x $y]
    }
  }
}

# groups, each in a few short rows around its centre
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_origin [[lindex [$block getRows] 0] getOrigin]
set clock_net [[$block findBTerm clk] getNet]
set spares {}
set ties {}
set tie_nets {}
set group 0
foreach centre $centres {
  lassign $centre centre_x centre_y
  set prefix [format spare_%02d $group]
  set cells {}
  foreach {function count} $spare_mix {
    for {set k 0} {$k < $count} {incr k} {
      lappend cells [list ${prefix}_[string tolower $function]_$k [dict get $spare_masters $function] $function]
    }
  }
  lappend cells [list ${prefix}_tiehi $spare_tie_high TIEHI] [list ${prefix}_tielo $spare_tie_low TIELO]

  set high_net [odb::dbNet_create $block ${prefix}_tiehi]
  set low_net [odb::dbNet_create $block ${prefix}_tielo]
  lappend tie_nets $high_net $low_net

  set row [expr {int(round(($centre_y * $dbu - [lindex $row_origin 1]) / $row_height)) - 1}]
  set x [expr {$centre_x * $dbu - $spare_group_row_width * $dbu / 2}]
  set row_start $x
  foreach cell $cells {
    lassign $cell name master_name function
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    if {$x + [$master getWidth] > $row_start + $spare_group_row_width * $dbu} {
      incr row
      set x $row_start
    }
    set inst [odb::dbInst_create $block $master $name]
    set site_x [expr {[lindex $row_origin 0] + round(($x - [lindex $row_origin 0]) / $site_width) * $site_width}]
    $inst setLocation $site_x [expr {[lindex $row_origin 1] + $row * $row_height}]
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setPlacementStatus PLACED
    set x [expr {$x + [$master getWidth]}]

    switch $function {
      TIEHI {
        [$inst findITerm H] connect $high_net
        lappend ties $inst
        continue
      }
      TIELO {
        [$inst findITerm L] connect $low_net
        lappend ties $inst
        continue
      }
    }
    set input_net [expr {[lsearch -exact $spare_inverting $function] >= 0 ? $high_net : $low_net}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$mterm getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect $input_net
      }
    }
    lappend spares [list $inst $function $group]
  }
  incr group
}
global_connect

# legalize with the design around them, then hold every spare in place
detailed_placement
foreach inst [concat [lmap spare $spares {lindex $spare 0}] $ties] {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
check_placement -verbose

# flops only in the band, where the band's tree reaches them
set area 0.0
set counts {}
set stream [open [file join $report_dir spares.txt] w]
foreach spare $spares {
  lassign $spare inst function spare_group
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  if {$function eq "SDFH" && ([$box yMin] < $band_y0 * $dbu || [$box yMax] > $band_y1 * $dbu)} {
    error "spares: [$inst getName] left the band"
  }
  puts $stream [format "%s %s %d %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $spare_group [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  dict incr counts $function
  set area [expr {$area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
close $stream
foreach inst $ties {
  set box [$inst getBBox]
  set area [expr {$area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
puts "spares: $group groups, [llength $spares] spares and [llength $ties] tie cells, $counts"
puts [format "spares: %.2f um2 with the tie cells" $area]
