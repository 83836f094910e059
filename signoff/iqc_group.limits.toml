kind = "block"
kit = "asap7"

# twice the planned 22,000 cells
cells = 44000

[limits]
# the 3% per rail is shared with the top's 2.0%
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# estimates on abstract models
[power.macro_mw]
fakeram_256x128 = 8.0
fakeram_256x64 = 5.0

# one tone per clock
[[goal]]
figure = "bench_tones_per_kcycle"
min = 1000

# outline fixed at RTL freeze: 126.9 um square, 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 16104
