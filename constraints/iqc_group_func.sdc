set constraints_dir [file dirname [info script]]

# clocks
create_clock -name clk -period 813.8 [get_ports clk]
create_clock -name ring_clk -period 6510.4 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the fakeram views are typical only, so their cells carry 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# function mode
# scan_en low keeps the scan muxes and the clock gates' test enable out of the functional paths
set_case_analysis 0 [get_ports scan_en]
# test_mode low lets rst_n and ring_rst_n through the reset synchronizers
set_case_analysis 0 [get_ports test_mode]

source [file join $constraints_dir iqc_group_budget.tcl]
source [file join $constraints_dir iqc_crossings.tcl]
