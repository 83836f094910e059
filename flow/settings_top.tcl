set design iqc_top
set partition_master iqc_group
set partition_dir $::env(FLOW_PARTITION)

set macro_masters {fakeram7_64x256 fakeram7_128x64}

# Timing scenes: the function and the shift mode at SS and at FF. The partitions' budgets
# count from each copy's mean register clock, which differs by corner, so each scene has a
# mode of its own. Scene ss and ff are the function mode, as the shared scripts expect.
set scene_sdc [dict create shift [file join [file dirname [file normalize [info script]]] .. constraints iqc_top_shift.sdc]]
set budget_constraints [file join [file dirname [file normalize [info script]]] .. constraints iqc_top_budgets.tcl]
# as the top's SDC sets them
set budget_uncertainty {setup 25 hold 8}
# A minimum budget states the earliest change at FF and a maximum one the latest at SS,
# so each is timed in the scenes of its corner; an output changes far later at SS.
set budget_corner_sides {ss max ff min tt {max min}}
# The tone outputs and tone_in_ready run straight to the top's ports, so the FFT's and the
# detector's budgets in the top's SDC time them. On the release 1.2 layout the flow read
# these pins 38 ps to 53 ps stricter than the port budget check, from the reference that
# the top's port constraints take in the flow.
set budget_left_out {tone_out_data* tone_out_antenna* tone_out_tone* tone_out_pilot tone_out_last tone_out_valid
  tone_in_ready}

rename read_timing read_timing_corners
proc read_timing {corner_list macro_libs} {
  global scene_libraries
  set scene_libraries {}
  foreach corner $corner_list {
    set files [concat [cell_libraries $corner] [dict get $macro_libs $corner]]
    foreach lib $files {
      read_liberty $lib
    }
    dict set scene_libraries $corner $files
  }
}

proc scene_name {mode corner} {
  expr {$mode eq "func" ? $corner : "${corner}_$mode"}
}

# A mode that has a scene is timed as it is read, so every SDC is read before the first
# scene is made, and the clocks are propagated in each mode once the tree stands.
rename read_constraints read_constraints_checked
proc read_constraints {sdc} {
  global scene_libraries scene_sdc
  set files [dict merge [dict create func $sdc] $scene_sdc]
  foreach corner [dict keys $scene_libraries] {
    dict for {mode file} $files {
      set_mode ${mode}_$corner
      read_constraints_checked $file
    }
  }
  set defined [lmap scene [get_scenes] {get_name $scene}]
  foreach corner [dict keys $scene_libraries] {
    dict for {mode file} $files {
      set scene [scene_name $mode $corner]
      if {$scene ni $defined} {
        define_scene $scene -mode ${mode}_$corner -liberty [dict get $scene_libraries $corner]
      }
    }
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach corner [dict keys $scene_libraries] {
      dict for {mode file} $files {
        set_mode ${mode}_$corner
        set_propagated_clock [all_clocks]
      }
    }
  }
  set_mode func_[lindex [dict keys $scene_libraries] 0]
}

# the partitions' budgets in every scene, from the clock pin arrivals of the parasitics
# in hand, so it is called again whenever those change
proc read_budgets {} {
  global scene_libraries scene_sdc budget_constraints partition_dir partition_master budget_scene budget_latency
  global budget_corner_sides budget_sides budget_left_out
  set modes [concat func [dict keys $scene_sdc]]
  foreach corner [dict keys $scene_libraries] {
    set file [file join $partition_dir ${partition_master}_latency_[string toupper $corner].txt]
    if {![file readable $file]} {
      error "budgets: no partition latency $file"
    }
    set latencies {}
    set stream [open $file r]
    foreach line [split [read $stream] \n] {
      if {[llength $line] == 3} {
        dict set latencies {*}$line
      }
    }
    close $stream
    foreach mode $modes {
      if {![dict exists $latencies $mode]} {
        error "budgets: no $mode latency in $file"
      }
      set budget_scene [scene_name $mode $corner]
      set budget_sides [dict get $budget_corner_sides $corner]
      set budget_latency [dict get $latencies $mode]
      set_mode ${mode}_$corner
      read_budget_file $budget_constraints
    }
  }
  set_mode func_[lindex [dict keys $scene_libraries] 0]
}

# The timer warns that a delay set on a partition pin takes over the checks of the paths
# that it ends (STA-3442), which is the intent here, so that note alone is let through.
proc read_budget_file {file} {
  global report_dir
  set log [file join $report_dir budgets_read.log]
  log_begin $log
  set failed [catch {uplevel #0 [list source $file]} message]
  log_end
  set stream [open $log r]
  set text [read $stream]
  close $stream
  if {$failed} {
    error "budgets: $message"
  }
  set problems [regexp -all -inline -line {^\[(WARNING (?!STA-1122|STA-3792|STA-3442)|ERROR)[^\n]*} $text]
  if {[llength $problems] > 0} {
    foreach {line kind} $problems {
      puts $line
    }
    error "budgets: [expr {[llength $problems] / 2}] warnings or errors in $file"
  }
  puts [lindex [regexp -all -inline -line {^budgets: .*$} $text] end]
}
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
# shift-mode hold of the scan links, padded with delay cells alone
set shift_sdc [file join [file dirname [file normalize [info script]]] .. constraints iqc_top_shift.sdc]
set scan_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# placement
set place_density 0.6
set place_routability 1
set signal_layers M2-M7
set clock_layers M4-M7

# spare cells: one fixed mix in every group
set spare_masters {
  SDFH SDFHx1_ASAP7_75t_R
  INV INVx1_ASAP7_75t_R
  BUF BUFx2_ASAP7_75t_R
  AO32 AO32x1_ASAP7_75t_R
  AND2 AND2x2_ASAP7_75t_R
  OA21 OA21x2_ASAP7_75t_R
  AO21 AO21x1_ASAP7_75t_R
  AO22 AO22x1_ASAP7_75t_R
  NAND2 NAND2x1_ASAP7_75t_R
  NOR2 NOR2x1_ASAP7_75t_R
}
set spare_mix {SDFH 2 INV 3 BUF 3 AO32 3 AND2 2 OA21 2 AO21 1 AO22 1 NAND2 1 NOR2 1}
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_tie_low TIELOx1_ASAP7_75t_R
# Inputs of the inverting spares are tied high and all others low, so that every open
# output rests at 0. The flops' D, SI and SE are low.
set spare_inverting {INV NAND2 NOR2}

# grid over the band: every second lattice point, and every point in a dense window
set spare_pitch 14.0
set spare_dense_windows {
  crossbar {u_crossbar.*}
  solver_control {u_solver.state* u_solver.sequence_* u_solver.settle_count* u_solver.pending_address*
    u_solver.corr_read_* u_solver.matrix_sram_address* u_solver.matrix_ce* u_solver.frame_*}
}
# a window spans the 10th to 90th percentile of its unit's cells, widened on each side
set spare_window_quantile 0.1
set spare_window_margin 8.0
set spare_group_row_width 2.8
set spare_group_clearance {3.0 1.2}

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
set setup_margin 5
# The flow's routed hold slack at FF read at most 7.06 ps more than the sign-off's on the
# release 1.2 layout (Solleret-IQC specification, Release 1.3 targets), so the repairs aim
# 8 ps past each hold check, and the routed database is repaired again below that.
set hold_margin 8
set routed_hold_aim 8
# On the global routes and the routed database the hold repair pads only the ends below
# the margin (hold_repair_options of the tool's hook); padding ends that meet it, for the
# wires to come, took 2,672 buffers on 136 ends on the global routes and 2,064 on 5 ends on
# the extracted routes. The margin already covers the step to sign-off, and the routed
# database is repaired again below it. The clock tree stage keeps that padding, since
# without it the routing stage's setup repair cost hold slack and was taken back whole.
source [file join [file dirname [file normalize [info script]]] .. tools repair_hook.tcl]
# routing
set routing_adjustments {M2 0.3 M3 0.2}
