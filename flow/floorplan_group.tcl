set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings_common.tcl]
source [file join $flow_dir settings_group.tcl]

read_physical $macro_lefs
read_timing $corners $macro_libs
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_constraints $::env(FLOW_SDC)

# outline
set core_top [expr {$die_side - $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_margin $core_margin $core_top $core_top]
source [file join $platform_dir openRoad make_tracks.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

proc macros_of {master} {
  set names {}
  foreach cell [get_cells -hierarchical -filter "ref_name == $master"] {
    lappend names [get_full_name $cell]
  }
  return [lsort $names]
}

proc macro_size {master} {
  set db_master [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$db_master getWidth]) / $dbu}] [expr {double([$db_master getHeight]) / $dbu}]]
}

# correlation SRAMs in the south-east corner, the west one mirrored so that both pin
# edges face the channel that holds the read-modify-write registers
set correlation [macros_of $correlation_master]
if {[llength $correlation] != 2} {
  error "expected two $correlation_master, found [llength $correlation]"
}
lassign [macro_size $correlation_master] sram_width sram_height
set east_x [expr {$core_x1 - $sram_width}]
set west_x [expr {$east_x - $rmw_channel - $sram_width}]
place_macro -macro_name [lindex $correlation 0] -location [list $west_x $core_y0] -orientation MY
place_macro -macro_name [lindex $correlation 1] -location [list $east_x $core_y0] -orientation R0
set correlation_top [expr {$core_y0 + $sram_height}]

# receive coefficient SRAMs on the north edge above the compensator, paired the same way
set coefficient [macros_of $coefficient_master]
if {[llength $coefficient] != 2} {
  error "expected two $coefficient_master, found [llength $coefficient]"
}
lassign [macro_size $coefficient_master] sram_width sram_height
# place_macro rounds to the M4 tracks, which may lift a macro flush with the top past the core
set coefficient_y [expr {$core_y1 - $sram_height - 0.1}]
place_macro -macro_name [lindex $coefficient 0] -location [list $coefficient_west $coefficient_y] -orientation MY
place_macro -macro_name [lindex $coefficient 1] \
  -location [list [expr {$coefficient_west + $sram_width + $coefficient_channel}] $coefficient_y] -orientation R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# rows, end caps and taps; the halo keeps rows off the macros
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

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

set middle [expr {$die_side / 2.0}]
place_pin -pin_name clk -layer M4 -location [list 0 $middle] -force_to_die_boundary

set west_low $pin_corner_keepout
set west_high [expr {$die_side - $pin_corner_keepout}]
set_io_pin_constraint -pin_names [port_names tone_in_*] \
  -region left:$west_low-[expr {$middle - 2.0}]
set_io_pin_constraint -pin_names [port_names ring_clk rst_n ring_rst_n scan_en test_mode ring_in_* ring_out_* scan_in* scan_out*] \
  -region left:[expr {$middle + 2.0}]-$west_high

set tone_out_low [expr {$correlation_top + $macro_halo + 1.0}]
set tone_out_high [expr {$tone_out_low + $tone_out_span}]
set_io_pin_constraint -pin_names [port_names tone_out_*] \
  -region right:$tone_out_low-$tone_out_high
set_io_pin_constraint -pin_names [port_names corr_* coef_*] \
  -region right:$tone_out_high-[expr {$die_side - 1.0}]

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -min_distance $pin_spacing_tracks -min_distance_in_tracks

report_design_area
save_stage 1_floorplan
