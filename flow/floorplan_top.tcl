set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings_common.tcl]
source [file join $flow_dir settings_top.tcl]

read_physical $macro_lefs
read_timing $corners $macro_libs
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_constraints $::env(FLOW_SDC)

set db [ord::get_db]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
proc master_size {name} {
  global db dbu
  set master [$db findMaster $name]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# outline
lassign [master_size $partition_master] side
set die_width [expr {$west_strip + $side + $east_strip}]
set die_height [expr {$south_strip + 4 * $side + 2 * $row_channel + $band_height + $north_strip}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source [file join $platform_dir openRoad make_tracks.tcl]
puts [format "die %.2f x %.2f um" $die_width $die_height]

# partitions in one column from the south, rows 2 and 3 mirrored so that their
# crossbar pins face the band
set partitions [lsort [lmap cell [get_cells -filter "ref_name == $partition_master"] {get_full_name $cell}]]
if {[llength $partitions] != 4} {
  error "expected four $partition_master, found [llength $partitions]"
}
set row_y [list $south_strip \
  [expr {$south_strip + $side + $row_channel}] \
  [expr {$south_strip + 2 * $side + $row_channel + $band_height}] \
  [expr {$south_strip + 3 * $side + 2 * $row_channel + $band_height}]]
foreach name $partitions y $row_y orientation $row_orientations {
  place_macro -macro_name $name -location [list $west_strip $y] -orientation $orientation
}
set band_bottom [expr {[lindex $row_y 1] + $side}]
set band_top [lindex $row_y 2]

# matrix SRAMs stacked at the west end of the band, pins facing the band's logic
set matrix [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == $matrix_master"] {get_full_name $cell}]]
lassign [master_size $matrix_master] width height
place_macro -macro_name [lindex $matrix 0] \
  -location [list $west_strip [expr {$band_bottom + $partition_halo + $macro_halo}]] -orientation MY
place_macro -macro_name [lindex $matrix 1] \
  -location [list $west_strip [expr {$band_top - $partition_halo - $macro_halo - $height}]] -orientation MY

# transmit coefficient SRAMs stacked at the east edge of the band, beside the tx_coef pins
set transmit [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == $transmit_master"] {get_full_name $cell}]]
lassign [master_size $transmit_master] width height
set transmit_x [expr {$die_width - $core_margin - $macro_halo - $width}]
set middle [expr {($band_bottom + $band_top) / 2.0}]
place_macro -macro_name [lindex $transmit 0] \
  -location [list $transmit_x [expr {$middle - $transmit_gap / 2.0 - $height}]] -orientation R0
place_macro -macro_name [lindex $transmit 1] \
  -location [list $transmit_x [expr {$middle + $transmit_gap / 2.0}]] -orientation R0

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# rows, end caps and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# The strips and channels beside the partitions carry the clock trunk, the links
# between rows and the buses of rows 0 and 3. Soft blockages keep the band's logic
# out of them and still let the repair buffers of those long nets land there. The
# east strip is left open for strip_opening um beside the band.
set strip_x [expr {$west_strip + $side + $partition_halo}]
set lower_edge [expr {$band_bottom - $strip_opening}]
set upper_edge [expr {$band_top + $strip_opening}]
create_blockage -region [list 0 0 $die_width $lower_edge] -soft
create_blockage -region [list 0 $upper_edge $die_width $die_height] -soft
if {$strip_opening > 0} {
  create_blockage -region [list 0 $lower_edge $strip_x $band_bottom] -soft
  create_blockage -region [list 0 $band_top $strip_x $upper_edge] -soft
}

# pins
proc port_names {args} {
  set names {}
  foreach pattern $args {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# the span of a partition's own pins, so that each link meets its partition squarely
proc pin_span {instance pattern} {
  set low 1e9
  set high -1e9
  foreach iterm [[[ord::get_db_block] findInst $instance] getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set low [expr {min($low, [$box yMin])}]
      set high [expr {max($high, [$box yMax])}]
    }
  }
  global dbu
  return [list [expr {$low / $dbu - 1.0}] [expr {$high / $dbu + 1.0}]]
}

place_pin -pin_name clk -layer M5 -location [list [expr {$core_margin + 2.0}] 0] -force_to_die_boundary

foreach name $partitions link {0 1 2 3} {
  lassign [pin_span $name tone_in_*] low high
  set_io_pin_constraint -pin_names [port_names tone_in${link}_*] -region left:$low-$high
  lassign [pin_span $name tone_out_*] low high
  set_io_pin_constraint -pin_names [port_names tone_out${link}_*] -region right:$low-$high
}
set_io_pin_constraint -pin_names [port_names tx_coef_*] -region right:$band_bottom-$band_top
set_io_pin_constraint -pin_names [port_names ring_clk rst_n ring_rst_n scan_en test_mode ring_in_* ring_out_* scan_in* scan_out*] \
  -region bottom:[expr {$core_margin + 4.0}]-[expr {$west_strip + $side}]

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

report_design_area
save_stage 1_floorplan
