kind = "block"
kit = "asap7"

# twice the planned 17,000 cells of the top's own logic
cells = 34000

[limits]
# the 3% per rail is shared with each partition's 1.0%
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
# crossings and asynchronous inputs
max_delay_ns = 0.8

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 6.5104
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# west edge, FFT abuts
[[timing.port]]
name = "tone_in*"
modes = ["func"]
input_ns = [0.0, 0.325]
output_ns = [0.0, 0.325]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# east edge, detector across a channel
[[timing.port]]
name = "tone_out*"
modes = ["func"]
input_ns = [0.0, 0.405]
output_ns = [0.0, 0.405]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "tx_coef_*"
modes = ["func"]
input_ns = [0.0, 0.405]
output_ns = [0.0, 0.405]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

# south edge
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# estimates on abstract models
[power.macro_mw]
fakeram7_64x256 = 8.0
fakeram7_128x64 = 4.0

# 4,096 solves within one 35.7 us symbol
[[goal]]
figure = "bench_solve_cycles"
max = 43868

# one tone per clock on every link
[[goal]]
figure = "bench_tones_per_kcycle"
min = 1000

# west pin to east pin without contention
[[goal]]
figure = "bench_tone_latency_cycles"
max = 14

# outline fixed at RTL freeze: 159.9 by 626.16 um, four partitions in one column
[[goal]]
figure = "die_area_um2"
max = 100123

# area and power recovery: no more than release 1.1, with the K6 logic and the spare cells in
[[goal]]
figure = "cell_area_um2"
max = 9669

[[goal]]
figure = "power_mw"
max = 237.9
