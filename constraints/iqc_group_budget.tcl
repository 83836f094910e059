# Every partition port gets 70% of its clock's period outside the partition,
# and the partition keeps 30% less uncertainty (219 ps of clk in function
# mode) for its pin-to-register and register-to-pin paths.
#
# The minimum budgets count from the mean clock arrival at the partition's
# registers and state what each side guarantees at FF after derate. A
# registered clk output changes no earlier than 30 ps after that mean edge,
# and a ring_clk output no earlier than 55 ps, which with the 8 ps of hold
# uncertainty gives minimum output delays of -22 ps and -47 ps. The crossbar's
# inputs come from band registers, which change them no earlier than 10 ps
# after the mean edge (Solleret-IQC specification, Minimum port budgets). Tone, ring and scan inputs can come straight from the
# top's pins, and the ready input drives the FIFO pop without a register, so
# their minimum is 0 ps. One rule covers all four placements.
set clk_outside [expr {0.7 * [get_property [get_clocks clk] period]}]
set ring_outside [expr {0.7 * [get_property [get_clocks ring_clk] period]}]
set clk_output_hold -22
set ring_output_hold -47
set band_input_hold 10

# drivers and loads
# a flow that writes the partition's timing views sets IQC_MODEL_VIEWS, because a driver on a clock port would be counted into every arc of the views
if {[info exists ::env(IQC_MODEL_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# tone ingress, west edge
set tone_in [get_ports {tone_in_data* tone_in_antenna* tone_in_tone* tone_in_pilot tone_in_last tone_in_valid}]
set_input_delay {*}$clk_edge -max $clk_outside $tone_in
set_input_delay {*}$clk_edge -min 0 $tone_in
set_output_delay {*}$clk_edge -max $clk_outside [get_ports tone_in_ready]
set_output_delay {*}$clk_edge -min $clk_output_hold [get_ports tone_in_ready]

# tone egress, east edge
set tone_out [get_ports {tone_out_data* tone_out_antenna* tone_out_tone* tone_out_pilot tone_out_last tone_out_valid}]
set_output_delay {*}$clk_edge -max $clk_outside $tone_out
set_output_delay {*}$clk_edge -min $clk_output_hold $tone_out
# tone_out_ready drives the FIFO pop without a port register, so its 219 ps inside cover the pop logic too
set_input_delay {*}$clk_edge -max $clk_outside [get_ports tone_out_ready]
set_input_delay {*}$clk_edge -min 0 [get_ports tone_out_ready]

# crossbar, north end of the east edge
set from_band [get_ports {corr_read corr_address* corr_release coef_write coef_address* coef_data* coef_commit}]
set_input_delay {*}$clk_edge -max $clk_outside $from_band
set_input_delay {*}$clk_edge -min $band_input_hold $from_band
set to_band [get_ports {corr_data* corr_done corr_enabled}]
set_output_delay {*}$clk_edge -max $clk_outside $to_band
set_output_delay {*}$clk_edge -min $clk_output_hold $to_band

# ring, west edge
set_input_delay {*}$ring_edge -max $ring_outside [get_ports {ring_in_data* ring_in_start ring_in_valid}]
set_input_delay {*}$ring_edge -min 0 [get_ports {ring_in_data* ring_in_start ring_in_valid}]
set_output_delay {*}$ring_edge -max $ring_outside [get_ports {ring_out_data* ring_out_start ring_out_valid}]
set_output_delay {*}$ring_edge -min $ring_output_hold [get_ports {ring_out_data* ring_out_start ring_out_valid}]

# scan, west edge
set clk_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_en test_mode}]
set_input_delay {*}$clk_edge -max $clk_outside $clk_scan
set_input_delay {*}$clk_edge -min 0 $clk_scan
set_input_delay {*}$ring_edge -max $ring_outside [get_ports {scan_in[8]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[8]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$clk_edge -max $clk_outside $clk_scan_out
set_output_delay {*}$clk_edge -min $clk_output_hold $clk_scan_out
set_output_delay {*}$ring_edge -max $ring_outside [get_ports {scan_out[8]}]
set_output_delay {*}$ring_edge -min $ring_output_hold [get_ports {scan_out[8]}]
