set constraints_dir [file dirname [info script]]

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the fakeram views are typical only, so their cells carry 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64}]

# scan shift
# scan_en high selects the shift path through every scan flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# test_mode high holds every reset synchronizer released, so shift cannot reset a flop
set_case_analysis 1 [get_ports test_mode]

source [file join $constraints_dir iqc_top_ports.tcl]
source [file join $constraints_dir iqc_crossings.tcl]
