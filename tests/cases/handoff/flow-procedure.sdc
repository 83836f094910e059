# expect: invalid command name "at_mean_arrival"
create_clock -name clk -period 813.8 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_input_delay {*}[at_mean_arrival clk] -max 569.66 [get_ports tone_in_valid]
