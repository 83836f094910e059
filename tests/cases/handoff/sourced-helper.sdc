# expect: invalid command name "source"
create_clock -name clk -period 813.8 [get_ports clk]
create_clock -name ring_clk -period 6510.4 [get_ports ring_clk]
source constraints/iqc_crossings.tcl
