set clk_period [get_property [get_clocks clk] period]
set ring_period [get_property [get_clocks ring_clk] period]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
# the FFT's ready input is 3 fF, but every mode but function asks 4 fF of each port, so 4 fF serves both
set_load 4 [get_ports tone_in?_ready]
set_load 8 [get_ports {tone_out?_data* tone_out?_antenna* tone_out?_tone* tone_out?_pilot tone_out?_last tone_out?_valid}]
set_load 8 [get_ports {tx_coef_data* tx_coef_index* tx_coef_valid}]
set_load 4 [get_ports {ring_out_data* ring_out_start ring_out_valid scan_out*}]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# tone ingress, west edge, where the FFT abuts
set tone_in [get_ports {tone_in?_data* tone_in?_antenna* tone_in?_tone* tone_in?_pilot tone_in?_last tone_in?_valid}]
set_input_delay {*}$clk_edge -max [expr {0.4 * $clk_period}] $tone_in
set_input_delay {*}$clk_edge -min 0 $tone_in
set_output_delay {*}$clk_edge -max [expr {0.4 * $clk_period}] [get_ports tone_in?_ready]
set_output_delay {*}$clk_edge -min 0 [get_ports tone_in?_ready]

# tone egress, east edge, with the detector across a channel
set tone_out [get_ports {tone_out?_data* tone_out?_antenna* tone_out?_tone* tone_out?_pilot tone_out?_last tone_out?_valid}]
set_output_delay {*}$clk_edge -max [expr {0.5 * $clk_period}] $tone_out
set_output_delay {*}$clk_edge -min 0 $tone_out
set_input_delay {*}$clk_edge -max [expr {0.5 * $clk_period}] [get_ports tone_out?_ready]
set_input_delay {*}$clk_edge -min 0 [get_ports tone_out?_ready]

# transmit coefficients, east edge
set tx_coef [get_ports {tx_coef_data* tx_coef_index* tx_coef_valid}]
set_output_delay {*}$clk_edge -max [expr {0.5 * $clk_period}] $tx_coef
set_output_delay {*}$clk_edge -min 0 $tx_coef
set_input_delay {*}$clk_edge -max [expr {0.5 * $clk_period}] [get_ports tx_coef_ready]
set_input_delay {*}$clk_edge -min 0 [get_ports tx_coef_ready]

# ring, south edge
set_input_delay {*}$ring_edge -max [expr {0.45 * $ring_period}] [get_ports {ring_in_data* ring_in_start ring_in_valid}]
set_input_delay {*}$ring_edge -min 0 [get_ports {ring_in_data* ring_in_start ring_in_valid}]
set_output_delay {*}$ring_edge -max [expr {0.45 * $ring_period}] [get_ports {ring_out_data* ring_out_start ring_out_valid}]
set_output_delay {*}$ring_edge -min 0 [get_ports {ring_out_data* ring_out_start ring_out_valid}]

# scan, south edge
set clk_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_en test_mode}]
set_input_delay {*}$clk_edge -max [expr {0.5 * $clk_period}] $clk_scan
set_input_delay {*}$clk_edge -min 0 $clk_scan
set_input_delay {*}$ring_edge -max [expr {0.5 * $ring_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[8]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
# the chains end in the far partition, about 600 um from the south edge, so the tester's
# strobe is taken at 10% of the period in every mode
set_output_delay {*}$clk_edge -max [expr {0.1 * $clk_period}] $clk_scan_out
set_output_delay {*}$clk_edge -min 0 $clk_scan_out
set_output_delay {*}$ring_edge -max [expr {0.5 * $ring_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[8]}]

# partition reset pins
# the partitions' timing views carry no check on their reset pins, which reach only each
# partition's own reset synchronizers, so the same bound as at the top's synchronizers ends there
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] -to [get_pins {u_group*/rst_n u_group*/ring_rst_n}]
