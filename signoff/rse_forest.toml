include = "signoff/rse_forest.limits.toml"
design = "designs/rse_forest.json"

[files]
synth = "build/rse_forest/results/asap7/rse_forest/base/1_2_yosys.v"
odb = "build/rse_forest/results/asap7/rse_forest/base/6_final.odb"
gds = "build/rse_forest/results/asap7/rse_forest/base/6_final.gds"

# port budgets, as the SDC sets them after the revision from flat timing
[[timing.port]]
name = "feat_*"
modes = ["func"]
input_ns = [-0.03, 0.3]

[[timing.port]]
name = "score_*"
modes = ["func"]
output_ns = [-0.03, 0.4]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [-0.3, 30]
output_pct = [0, 40]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8
against = "mean"

[[mode]]
name = "func"
sdc = ["constraints/rse_forest.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rse_forest.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops after the floorplan and stitches the chains after global placement"
