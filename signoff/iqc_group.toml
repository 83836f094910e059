include = ["signoff/iqc_group.limits.toml", "signoff/iqc_crossings.toml"]
design = "designs/iqc_group.json"
patience = 3

[files]
synth = "build/flow/iqc_group/synth.v"
def = "build/flow/iqc_group/final.def"
gds = "build/flow/iqc_group/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

# the top's SRAMs, for the testbench that runs the partition inside the top
[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.sv"]

# the partition's own testbench, for the crossbar pins that the top's testbench cannot see
[[extra_bench]]
top = "iqc_group_tb"
files = ["build/src/tb/iqc_tb_pkg.sv", "build/src/tb/iqc_group_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=reset_core +verilator+rand+reset+2",
  "+test=reset_ring +verilator+rand+reset+2",
  "+test=reset_both +verilator+rand+reset+2",
  "+test=release_in_symbol",
  "+test=release_window",
  "+test=open_sums",
  "+test=enable_window",
]

[[mode]]
name = "func"
sdc = ["constraints/iqc_group_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iqc_group_shift.sdc"]

# scan flops are swapped in and stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# partition budgets: the top and the outside take 70% of the period. The crossbar's inputs
# come from band registers and change no earlier than 10 ps (1.23% of clk) after the mean
# clock edge; every input that can come straight from a pin of the top changes at 0 ps.
[[timing.port]]
name = "tone_in*"
input_pct = [0.0, 70.0]

[[timing.port]]
name = "tone_out_ready"
input_pct = [0.0, 70.0]

[[timing.port]]
name = "ring_in*"
input_pct = [0.0, 70.0]

[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 70.0]

[[timing.port]]
name = "scan_en"
input_pct = [0.0, 70.0]

[[timing.port]]
name = "test_mode"
input_pct = [0.0, 70.0]

[[timing.port]]
name = "*"
input_pct = [1.23, 70.0]
output_pct = [0.0, 70.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
