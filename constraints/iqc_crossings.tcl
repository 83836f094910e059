# clock-domain crossings
# bound only the data path between clk and ring_clk and skip hold, because the clocks are
# asynchronous and every crossing ends at an iqc_sync first stage or at data that the ring
# node's four-phase handshake holds still
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# asynchronous resets
# bound the reset pins' paths and skip removal, because rst_n and ring_rst_n reach only the
# clearing stages of iqc_reset_sync, which absorb a release that lands near the clock edge
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
