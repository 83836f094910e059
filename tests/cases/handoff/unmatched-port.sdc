# expect: warnings or errors while reading
create_clock -name clk -period 813.8 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_input_delay 747.3798 -clock [get_clocks clk] -max -add_delay [get_ports {tone_in_date[0]}]
