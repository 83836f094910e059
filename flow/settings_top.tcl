set design iqc_top
set partition_master iqc_group
set partition_dir $::env(FLOW_PARTITION)

set macro_masters {fakeram7_64x256 fakeram7_128x64}
set macro_lefs [list [file join $partition_dir $partition_master.lef]]
set macro_libs {}
foreach corner {ss ff tt} {
  dict set macro_libs $corner [list [file join $partition_dir ${partition_master}_[string toupper $corner].lib]]
}
foreach master $macro_masters {
  lappend macro_lefs [file join $lef_dir $master.lef]
  foreach corner {ss ff tt} {
    dict lappend macro_libs $corner [file join $lib_dir $master.lib]
  }
}

# outline: one column of partitions with the band between rows 1 and 2
set core_margin 1.08
set west_strip 8.0
set east_strip 25.0
set south_strip 3.8
set north_strip 3.08
set row_channel 4.0
set channel_limit 12.0
set band_height 103.68
set row_orientations {R0 R0 MX MX}
set utilization_range {0.60 0.80}

# band macros
set matrix_master fakeram7_64x256
set transmit_master fakeram7_128x64
set transmit_gap 2.0
set macro_halo 2.0
set partition_halo 2.0
set facing_pairs {}
set facing_sides [list matrix $matrix_master east transmit $transmit_master west]
set macro_edges {}
set strip_opening 0.0

# A region for the reduction unit's flops is closed to every other cell, and with one the
# band's global route overflowed, so the unit is placed by wire length between the array
# and the crossbar. A region name turns it on.
set reduction_region ""
set reduction_pattern {u_solver.u_reduce.*}
set reduction_density 0.75
set reduction_center 0.6

# rows and taps
set tap_distance 25

# pins by edge
set pin_sides {
  west {tone_in*}
  east {tone_out* tx_coef_*}
  south {clk ring_clk rst_n ring_rst_n scan_en test_mode ring_in_* ring_out_* scan_in* scan_out*}
}
set pin_rules {
  clk {near_origin 10.0}
}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_corner_keepout 2.0

# power grid
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
# the drop analysis loads each partition at the middle of its M6 pins, so M7 straps
# every 5.4 um keep that current short on M6, and M8 every 10.8 um feeds them
set strap_m7 {width 0.544 spacing 0.256 pitch 5.4 offset 2.0}
set strap_m8 {width 1.6 spacing 1.0 pitch 10.8 offset 4.0}
set strap_m9 {width 1.6 spacing 1.0 pitch 21.6 offset 4.0}
set sram_strap_m5 {width 0.12 spacing 0.072 pitch 2.16 offset 0.5}
set sram_grid_halo 1.0
set cut_pitch_m6_m7 {0.34 0.08}
set cut_pitch_m8_m9 {0.114 0.114}

# scan: the band's own segment of each chain enters ahead of the row-2 partition
set scan_chains {clk 8 ring_clk 1}
set scan_splice_row 2
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 24

# placement
set place_density 0.6
set place_routability 1
set signal_layers M2-M7
set clock_layers M4-M7

# clock trunk in the west strip, placed by script
set trunk_x 3.0
set trunk_spacing 60.0
set trunk_buffer_master BUFx12f_ASAP7_75t_SL
set band_tap_offset 1.0
set band_delay_master BUFx2_ASAP7_75t_SL
set band_delay_step 15.0
set band_delay_limit 20

# tree below the band tap
set cts_options {
  buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
  root_buf BUFx12f_ASAP7_75t_SL
  sink_clustering_size 24
  sink_clustering_max_diameter 40
  max_skew 30
}
set macro_clock_buffer BUFx12f_ASAP7_75t_SL
set scan_input_buffer BUFx6f_ASAP7_75t_SL
set setup_margin 5
set hold_margin 10
# The partitions' output budgets leave the top no hold time past a partition's mean register
# clock, but a partition output changes 38 to 48 ps after that clock at FF (10th to 90th
# percentile in flat timing: clock to output and the wire to the pin), which the top's own hold
# check counts, in the view's 150 ps from the clk pin. So the hold repair of the routing stage
# first runs with the partitions' arcs scaled from the SDC's early 0.95 to 0.62, about 50 ps
# earlier, which holds every path from a partition output to its budget. The top's output
# ports are left out, since their budget is the detector's and a padded tone_out path would
# lose setup.
set port_hold_margins {partition_output_derate 0.62 left_out {tone_out_* tone_in_ready}}

proc shift_port_hold {margins common} {
  global partition_master
  set partitions [get_cells -filter "ref_name == $partition_master"]
  set kept {}
  foreach partition $partitions {
    foreach pattern [dict get $margins left_out] {
      foreach pin [get_pins -quiet [get_full_name $partition]/$pattern] {
        foreach net [get_nets -quiet -of_objects $pin] {
          lappend kept $net
        }
      }
    }
  }
  foreach port [all_outputs] {
    foreach net [get_nets -quiet -of_objects $port] {
      lappend kept $net
    }
  }
  set_dont_touch $kept
  set_timing_derate -early -cell_delay [dict get $margins partition_output_derate] $partitions
  repair_timing -hold -hold_margin $common
  unset_dont_touch $kept
  unset_timing_derate
  read_constraints $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}

# routing
set routing_adjustments {M2 0.3 M3 0.2}
