set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings_common.tcl]
source [file join $flow_dir settings_top.tcl]
source [file join $flow_dir scan_order.tcl]

read_physical $macro_lefs
read_timing $corners $macro_libs
read_db [file join $out_dir 5_place.odb]
source [file join $flow_dir spares.tcl]
read_constraints $::env(FLOW_SDC)
set_parasitic_model
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set held_clock_pins [detach_macro_clocks]

# trunk geometry from the floorplan
set partitions [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  $inst getName
}]]
set partition_pins {}
foreach name $partitions {
  set iterm [[$block findInst $name] findITerm clk]
  set box [$iterm getBBox]
  lappend partition_pins $iterm [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set row1_top [expr {[[[$block findInst [lindex $partitions 1]] getBBox] yMax] / $dbu}]
set row2_bottom [expr {[[[$block findInst [lindex $partitions 2]] getBBox] yMin] / $dbu}]
set root_y [expr {($row1_top + $row2_bottom) / 2.0}]
set lower_tap_y [expr {([dict get $partition_pins [lindex $partition_pins 0]] + [dict get $partition_pins [lindex $partition_pins 2]]) / 2.0}]
set upper_tap_y [expr {([dict get $partition_pins [lindex $partition_pins 4]] + [dict get $partition_pins [lindex $partition_pins 6]]) / 2.0}]
puts [format "trunk root at %.2f um, taps at %.2f and %.2f um" $root_y $lower_tap_y $upper_tap_y]

proc trunk_buffer {name y} {
  global block dbu trunk_x trunk_buffer_master
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_buffer_master] $name]
  $inst setLocation [expr {round($trunk_x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc trunk_net {name driver} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  return $net
}

# a chain of buffers from a net to a place, one at every trunk_spacing and one at the end
proc trunk_chain {prefix from_net from_y to_y} {
  global trunk_spacing
  set steps [expr {max(1, int(ceil(abs($to_y - $from_y) / $trunk_spacing)))}]
  set net $from_net
  for {set i 1} {$i <= $steps} {incr i} {
    set y [expr {$from_y + ($to_y - $from_y) * $i / double($steps)}]
    set buffer [trunk_buffer ${prefix}_$i $y]
    [$buffer findITerm A] connect $net
    set net [trunk_net ${prefix}_net_$i $buffer]
  }
  return $net
}

# The band's own tree comes first, so that the tree builder balances the band's gated
# branches against its plain ones, which it does not do below a net that it is given.
# For that run the partitions are taken off the clock and the clock pin stands on the
# west edge at the root, so that the tree starts where the trunk will end. The pin goes
# back to the south edge afterwards.
set clock_term [$block findBTerm clk]
set clock_net [$clock_term getNet]
set partition_clock_pins {}
foreach name $partitions {
  set iterm [[$block findInst $name] findITerm clk]
  lappend partition_clock_pins $iterm
  $iterm disconnect
}

set south_pin {}
foreach bpin [$clock_term getBPins] {
  foreach box [$bpin getBoxes] {
    lappend south_pin [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bpin getPlacementStatus]]
  }
  odb::dbBPin_destroy $bpin
}
proc pin_shape {term layer x0 y0 x1 y1 status} {
  set bpin [odb::dbBPin_create $term]
  odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
  $bpin setPlacementStatus $status
}
set root_dbu [expr {round($root_y * $dbu)}]
set west_layer [[ord::get_db_tech] findLayer [lindex $pin_layers_horizontal 0]]
pin_shape $clock_term $west_layer 0 [expr {$root_dbu - 12}] 100 [expr {$root_dbu + 12}] PLACED

clock_tree_synthesis {*}[dict_args $cts_options]

foreach bpin [$clock_term getBPins] {
  odb::dbBPin_destroy $bpin
}
foreach shape $south_pin {
  pin_shape $clock_term {*}$shape
}

# the band's tree hangs on a tap of the root
set band_loads [lmap iterm [$clock_net getITerms] {set iterm}]
foreach iterm $band_loads {
  $iterm disconnect
}

# trunk up the west strip to the root, then down and up to the two row taps
set root_net [trunk_chain clk_trunk $clock_net 0.0 $root_y]
set lower_net [trunk_chain clk_lower $root_net $root_y $lower_tap_y]
set upper_net [trunk_chain clk_upper $root_net $root_y $upper_tap_y]
set band_tap [trunk_buffer clk_band_tap [expr {$root_y + $band_tap_offset}]]
[$band_tap findITerm A] connect $root_net
set band_net [trunk_net clk_band $band_tap]
foreach iterm $band_loads {
  $iterm connect $band_net
}
foreach iterm $partition_clock_pins index {0 1 2 3} {
  $iterm connect [expr {$index < 2 ? $lower_net : $upper_net}]
}
attach_macro_clocks $held_clock_pins
global_connect

set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay the band's branch until its registers arrive at the partitions' mean register
# arrival, which is the arrival at a partition's clock pin plus its own mean latency.
set stream [open [file join $partition_dir ${partition_master}_latency_SS.txt] r]
set partition_latency ""
foreach line [split [read $stream] \n] {
  if {[lrange $line 0 1] eq {func clk}} {
    set partition_latency [lindex $line 2]
  }
}
close $stream
if {![string is double -strict $partition_latency]} {
  error "no function-mode clk latency from the partition"
}
proc pin_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}
proc partition_mean {} {
  global partitions partition_latency
  set total 0.0
  foreach name $partitions {
    set total [expr {$total + [pin_arrival $name/clk ss]}]
  }
  return [expr {$total / [llength $partitions] + $partition_latency}]
}
set first_band_buffer $band_tap
for {set i 1} {$i <= $band_delay_limit} {incr i} {
  set gap [expr {[partition_mean] - [mean_clock_arrival clk ss]}]
  puts [format "band branch %.1f ps ahead of the partitions' registers" $gap]
  if {$gap < $band_delay_step / 2.0} {
    break
  }
  insert_buffer -buffer_cell $band_delay_master -load_pins [get_pins [$first_band_buffer getName]/A] \
    -location [list $trunk_x [expr {$root_y + $band_tap_offset}]] -buffer_name clk_band_delay -net_name clk_band_delay
  set first_band_buffer [[[[$first_band_buffer findITerm A] getNet] getFirstOutput] getInst]
  estimate_parasitics -placement
}

# the band's scan segments follow the clock leaves, so that a link rarely needs padding
order_scan_by_leaf
estimate_parasitics -placement

foreach inst [$block getInsts] {
  if {[string match clk_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
# The scan enable tree is kept from repairs, but its last group gathers the clock gates'
# test enables and the partitions' scan_en pins from all over the die. Its nets are
# freed here so that repair_design can buffer them for slew, and its cells stay kept.
foreach net [$block getNets] {
  if {[string match scan_enable_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
# Every partition pin is timed against its budget from here on, in all four scenes.
read_budgets

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_shift_hold $shift_sdc $::env(FLOW_SDC) $scan_delay_cells $hold_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set report [file join $report_dir cts]
report_clock_tree_summary $report
foreach name $partitions {
  puts [format "%s/clk arrives at %.1f ps" $name [pin_arrival $name/clk ss]]
}
puts [format "partition registers %.1f ps, band registers %.1f ps" [partition_mean] [mean_clock_arrival clk ss]]
report_checks -path_delay max -corner ss -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report.setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 20 -sort_by_slack -digits 1 > $report.hold_ff.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_design_area
threshold_mix

save_stage 6_cts
