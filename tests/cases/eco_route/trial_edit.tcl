# trial start for the ECO route: 30 crossbar nets lose their wires, and three longer ones
# each get a buffer in filler sites
set flow_dir [file normalize [file join [file dirname [info script]] .. .. .. flow]]
source [file join $flow_dir settings_common.tcl]
source [file join $flow_dir settings_$::env(FLOW_LEVEL).tcl]

read_physical $macro_lefs
read_timing ss $macro_libs
set start $::env(ECO_TRIAL_START)
if {[file extension $start] eq ".odb"} {
  read_db $start
} else {
  read_def $start
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# nets of the crossbar's cells and their buffers, nearest to its centre first
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
  if {[string match u_crossbar* [$inst getName]]} {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
}
set center_x [expr {$sum_x / $count}]
set center_y [expr {$sum_y / $count}]
set candidates {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength $iterms] > 4} {
    continue
  }
  set inside 1
  set crossbar 0
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set inside 0
      break
    }
    if {[string match u_crossbar* [$inst getName]]} {
      set crossbar 1
    }
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {!$inside || !$crossbar} {
    continue
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
  lappend candidates [list [$net getName] [expr {abs($x - $center_x) + abs($y - $center_y)}] $span $x $y]
}
set candidates [lsort -real -index 1 $candidates]
set rerouted {}
foreach candidate [lrange $candidates 0 29] {
  lappend rerouted [lindex $candidate 0]
}

# the three nearest nets of 15 um or more, each split by a buffer at its middle
set buffered {}
foreach candidate [lrange $candidates 30 end] {
  if {[lindex $candidate 2] >= 15.0 && [llength $buffered] < 3} {
    lappend buffered $candidate
  }
}
if {[llength $buffered] < 3} {
  error "trial: too few long crossbar nets"
}

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffer_width [$buffer_master getWidth]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set added {}
set removed_fillers {}
set index 0
foreach candidate $buffered {
  lassign $candidate name distance span x y

  # nearest run of filler sites wide enough for the buffer
  set best {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_y [$row_box yMin]
    if {abs($row_y - $y) > 10 * $units} {
      continue
    }
    set cells {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box yMin] < [$row_box yMax] && [$box yMax] > $row_y && [$box xMax] > $x - 20 * $units && [$box xMin] < $x + 20 * $units} {
        lappend cells [list [$box xMin] [$box xMax] [string match {FILLER*} [[$inst getMaster] getName]] [string match {DECAP*} [[$inst getMaster] getName]] $inst]
      }
    }
    set run_start ""
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell left right filler decap
      if {!$filler && !$decap} {
        set run_start ""
        continue
      }
      if {$run_start eq "" || $left != $run_end} {
        set run_start $left
      }
      set run_end $right
      if {$run_end - $run_start >= $buffer_width} {
        set spot [expr {max($run_start, min($run_end - $buffer_width, int($x) - $buffer_width / 2))}]
        set spot [expr {$run_start + (($spot - $run_start) / $site_width) * $site_width}]
        set cost [expr {abs($spot - $x) + abs($row_y - $y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $row $spot]
        }
      }
    }
  }
  if {$best eq ""} {
    error "trial: no free sites beside $name"
  }
  lassign $best cost row spot
  set row_box [$row getBBox]

  # fillers under the new cell go, every other filler stays where and as it is
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match FILLER* $master] && ![string match DECAP* $master]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin] && [$box xMax] > $spot && [$box xMin] < $spot + $buffer_width} {
      lappend removed_fillers "[$inst getName] $master"
      odb::dbInst_destroy $inst
    }
  }

  set net [$block findNet $name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [$iterm getName /]]
    }
  }
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads \
    -buffer_name eco_trial_buf$index -net_name eco_trial_net$index]
  set buffer [$block findInst [get_full_name $buffer]]
  $buffer setOrient [$row getOrient]
  $buffer setLocation $spot [$row_box yMin]
  $buffer setPlacementStatus PLACED
  lappend added [$buffer getName]
  foreach iterm [$buffer getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $rerouted [$net getName]] < 0} {
      lappend rerouted [$net getName]
    }
  }
  incr index
}

# refill the gaps beside the new cells under names of their own
filler_placement -prefix ECO_TRIAL_FILL_ $filler_masters
global_connect
check_placement -verbose

foreach name $rerouted {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set out $::env(ECO_TRIAL_OUT)
file mkdir $out
set stream [open [file join $out nets.txt] w]
puts $stream [join $rerouted \n]
close $stream
set stream [open [file join $out cells.txt] w]
puts $stream "added [join $added { }]"
foreach filler $removed_fillers {
  puts $stream "removed $filler"
}
foreach inst [$block getInsts] {
  if {[string match ECO_TRIAL_FILL_* [$inst getName]]} {
    puts $stream "filled [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
  }
}
close $stream
puts "trial: [llength $rerouted] nets unrouted, [llength $added] buffers, [llength $removed_fillers] fillers taken out"
write_def [file join $out start.def]
write_db [file join $out start.odb]
