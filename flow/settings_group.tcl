set design iqc_group

set macro_masters {fakeram_256x128 fakeram_256x64}
set macro_lefs {}
set macro_libs {ss {} ff {} tt {}}
foreach master $macro_masters {
  lappend macro_lefs [file join $lef_dir $master.lef]
  foreach corner {ss ff tt} {
    dict lappend macro_libs $corner [file join $lib_dir $master.lib]
  }
}

# outline
set die_side 126.9
set core_margin 1.08
set utilization_range {0.45 0.62}

# macros
set correlation_master fakeram_256x128
set coefficient_master fakeram_256x64
set rmw_channel 14.0
set coefficient_channel 8.0
set coefficient_west 28.0
set macro_halo 2.0
set facing_pairs [list correlation $correlation_master coefficient $coefficient_master]
set macro_edges {correlation east 0.5 coefficient north 0.5}

# rows and taps
set tap_distance 25

# pins by edge
set pin_sides {
  west {tone_in_* clk ring_clk rst_n ring_rst_n scan_en test_mode ring_in_* ring_out_* scan_in* scan_out*}
  east {tone_out_* corr_* coef_*}
}
set pin_rules {
  clk {mid_height 1.0}
  {corr_* coef_*} {north_of tone_out_*}
}
# Signal pins stay on M4 alone, one per track. The M4 and M6 track offsets differ
# by 4 nm, so no mirrored placement can put pins of both layers on the top's tracks.
set pin_layers_horizontal {M4}
set pin_spacing_tracks 1
set pin_layers_vertical {M5}
set pin_corner_keepout 4.0
set tone_out_span 10.0

# power grid
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set sram_strap_m5 {width 0.12 spacing 0.072 pitch 2.16 offset 0.5}
set sram_grid_halo 1.0

# scan
set scan_chains {clk 8 ring_clk 1}
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 24

# placement
set place_density 0.62
set signal_layers M2-M6
set clock_layers M4-M6

# clock tree
set cts_options {
  buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
  root_buf BUFx12f_ASAP7_75t_SL
  sink_clustering_size 24
  sink_clustering_max_diameter 40
  max_skew 30
}
set macro_clock_buffer BUFx12f_ASAP7_75t_SL
# edges (ps) at the partition's clock pins in the top, for the latency that it writes
set clock_pin_slew {
  ss {clk 50 ring_clk 16}
  ff {clk 40 ring_clk 12}
  tt {clk 45 ring_clk 14}
}
set max_wire_length 100
set setup_margin 5
set hold_margin 10
# Input ports get hold margins of their own, from how much their hold slack changed
# between the global routes and extraction: up to 17 ps at the west edge and up to 6 ps
# at the east edge, against 8 ps on register paths.
set port_hold_margins {tone_in_* 20 ring_in_* 20 scan_in* 20 coef_* 6 corr_* 6 tone_out_ready 6}

# The hold repair aims at one margin, so the difference is added to the minimum input
# delay of each matching port for the repair that follows. Reading the constraints again
# restores it. The port's own minimum is read back as the slack that the port loses when
# its minimum is set to zero.
proc shift_port_hold {margins common} {
  foreach {pattern margin} $margins {
    set owns {}
    foreach port [all_inputs -no_clocks] {
      if {![string match $pattern [get_name $port]]} {
        continue
      }
      set path [find_timing_paths -from $port -path_delay min]
      if {$path eq ""} {
        continue
      }
      set clock [get_name [get_property $path startpoint_clock]]
      set edge [at_mean_arrival $clock]
      set slack [get_property $path slack]
      set_input_delay {*}$edge -min 0 $port
      set own [expr {$slack - [get_property [find_timing_paths -from $port -path_delay min] slack]}]
      set_input_delay {*}$edge -min [expr {$own + $common - $margin}] $port
      lappend owns [format %.1f $own]
    }
    puts "port hold: $pattern margin $margin, [llength $owns] ports, own minimum [lsort -unique -real $owns]"
  }
}

# routing
set routing_adjustments {M2 0.3 M3 0.2}
