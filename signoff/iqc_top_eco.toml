include = ["signoff/iqc_top.limits.toml", "signoff/iqc_crossings.toml"]
design = "designs/iqc_top_eco.json"
patience = 4

[files]
synth = "build/flow/iqc_top/synth.v"
def = "build/flow/iqc_top/final.def"
gds = "build/flow/iqc_top_eco/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name = "iqc_group"
lef = "build/flow/iqc_group_eco/iqc_group.lef"
gds = "build/flow/iqc_group_eco/final.gds"
lib = { slow = "build/flow/iqc_group_eco/iqc_group_SS.lib", typical = "build/flow/iqc_group_eco/iqc_group_TT.lib", fast = "build/flow/iqc_group_eco/iqc_group_FF.lib" }
# the partition's own whole run, where make signoff-group leaves it
report = "build/signoff/iqc_group_eco/report.json"

[[mode]]
name = "func"
sdc = ["constraints/iqc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iqc_top_shift.sdc"]

# scan flops are swapped in and stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_group2/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement, and the band's segment of each chain is cut in ahead of u_group2"

# scan ports: the chains end about 600 um from the south edge, so the strobe takes 10%
[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 10.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# shift mode: every other port keeps at least 40% of the 10 ns period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# the partitions' own reset pins
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_group*.rst_n", "u_group*.ring_rst_n"]
modes = ["func"]
reason = "each partition releases its resets through its own iqc_reset_sync, whose structure the partition's sign-off checks"
