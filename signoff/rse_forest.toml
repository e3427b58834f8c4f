include = "signoff/rse_forest.limits.toml"
design = "designs/rse_forest.json"

[files]
synth = "build/rse_forest/results/asap7/rse_forest/base/1_2_yosys.v"
odb = "build/rse_forest/results/asap7/rse_forest/base/8_vt.odb"
gds = "build/rse_forest/results/asap7/rse_forest/base/8_vt.gds"

# port budgets, as the partition's SDC and the plan give them
# feature inputs
[[timing.port]]
name = ["feat_valid", "feat_load", "feat_data*"]
modes = ["func", "shift"]
input_ns = [-0.01, 0.32]

# core reset
[[timing.port]]
name = ["rst_n"]
modes = ["func", "shift"]
input_ns = [0.0, 0.18]

# results
[[timing.port]]
name = ["feat_credit", "score_valid", "score_data*", "model_error"]
modes = ["func", "shift"]
output_ns = [-0.04, 0.16]

# scan inputs, half the period
[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func", "shift"]
input_pct = [0, 50]

# scan outputs, half the period and a 70 ps minimum in both modes
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.07, 0.44445]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.07, 5.0]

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
