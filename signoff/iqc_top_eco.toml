include = ["signoff/iqc_top.limits.toml", "signoff/iqc_crossings.toml"]
design = "designs/iqc_top_eco.json"
patience = 4

# the release top as built, and its GDS merged with the changed partition's
[files]
synth = "build/flow/iqc_top/synth.v"
def = "build/flow/iqc_top/final.def"
gds = "build/flow/iqc_top_eco/final.gds"

# The start is the release top as its own sign-off run read it. The router's database has a
# schema that the sign-off command cannot read, and the release DEF is the final layout itself.
[frozen]
start = "build/signoff/iqc_top/layout/final.odb"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the change is inside the partition, whose abstract and budgets are release 1.3's, so the top's database is used as released"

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
# the partition ECO's own whole run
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

# the top takes no change at all
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
