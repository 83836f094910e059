# Every partition port gets 70% of its clock's period outside the partition,
# and the partition keeps 30% less uncertainty (219 ps of clk in function
# mode) for its pin-to-register and register-to-pin paths. The minimum is the
# fastest arrival that the top can produce, counted from the mean clock
# arrival at the partition's registers. Tone inputs come from the FFT through
# the top without a register, at 0 ps on the top's pins. Band registers clock
# at most 15 ps ahead of the mean, and their fastest clock-to-output is 25 ps
# at the fast corner after derate, which leaves 10 ps. Every input minimum is
# taken as 0 ps, so one rule covers all four placements, and every output
# holds its data until the mean edge (minimum 0 ps).
set clk_outside [expr {0.7 * [get_property [get_clocks clk] period]}]
set ring_outside [expr {0.7 * [get_property [get_clocks ring_clk] period]}]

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
set_output_delay {*}$clk_edge -min 0 [get_ports tone_in_ready]

# tone egress, east edge
set tone_out [get_ports {tone_out_data* tone_out_antenna* tone_out_tone* tone_out_pilot tone_out_last tone_out_valid}]
set_output_delay {*}$clk_edge -max $clk_outside $tone_out
set_output_delay {*}$clk_edge -min 0 $tone_out
# tone_out_ready drives the FIFO pop without a port register, so its 219 ps inside cover the pop logic too
set_input_delay {*}$clk_edge -max $clk_outside [get_ports tone_out_ready]
set_input_delay {*}$clk_edge -min 0 [get_ports tone_out_ready]

# crossbar, north end of the east edge
set from_band [get_ports {corr_read corr_address* corr_release coef_write coef_address* coef_data* coef_commit}]
set_input_delay {*}$clk_edge -max $clk_outside $from_band
set_input_delay {*}$clk_edge -min 0 $from_band
set to_band [get_ports {corr_data* corr_done corr_enabled}]
set_output_delay {*}$clk_edge -max $clk_outside $to_band
set_output_delay {*}$clk_edge -min 0 $to_band

# ring, west edge
set_input_delay {*}$ring_edge -max $ring_outside [get_ports {ring_in_data* ring_in_start ring_in_valid}]
set_input_delay {*}$ring_edge -min 0 [get_ports {ring_in_data* ring_in_start ring_in_valid}]
set_output_delay {*}$ring_edge -max $ring_outside [get_ports {ring_out_data* ring_out_start ring_out_valid}]
set_output_delay {*}$ring_edge -min 0 [get_ports {ring_out_data* ring_out_start ring_out_valid}]

# scan, west edge
set clk_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_en test_mode}]
set_input_delay {*}$clk_edge -max $clk_outside $clk_scan
set_input_delay {*}$clk_edge -min 0 $clk_scan
set_input_delay {*}$ring_edge -max $ring_outside [get_ports {scan_in[8]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[8]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$clk_edge -max $clk_outside $clk_scan_out
set_output_delay {*}$clk_edge -min 0 $clk_scan_out
set_output_delay {*}$ring_edge -max $ring_outside [get_ports {scan_out[8]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[8]}]
