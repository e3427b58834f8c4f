include = "signoff/rse_cluster.limits.toml"
design = "design.json"

# The top's final database is that of its flavour swap (8_vt) on the ECO
# stage's (7_eco); stage=7_eco or stage=6_final reads an earlier one.
[vars]
forest = "build/rse_forest/abstract"
partition_gds = "$forest/rse_forest.gds"
variant = "base"
stage = "8_vt"

[files]
synth = "build/rse_cluster/results/asap7/rse_cluster/$variant/1_2_yosys.v"
odb = "build/rse_cluster/results/asap7/rse_cluster/$variant/$stage.odb"
gds = "build/rse_cluster/results/asap7/rse_cluster/$variant/$stage.gds"

[[mode]]
name = "func"
sdc = ["constraints/rse_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rse_cluster.shift.sdc"]

# Port drivers and loads in both modes, and the functional budgets again for
# shift. The fetch unit and the APB bridge are adjacent, the merge unit is a
# quadrant away, and every input comes from a kit buffer.
[[timing.port]]
name = ["doc_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["res_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["apb_*"]
modes = ["func", "shift"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# scan ports take a fifth of their clock's period from the tester
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["clk", "pclk", "rst_n", "presetn"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

# SRAMs of the top
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# SRAMs inside the partition
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# the hardened partition, placed four times
# An early run can take a stand-in abstract with -D forest=FOLDER.
[[macro]]
name = "rse_forest"
lef = "$forest/rse_forest.lef"
gds = "$partition_gds"
lib = { slow = "$forest/rse_forest_WC.lib", typical = "$forest/rse_forest_TC.lib", fast = "$forest/rse_forest_BC.lib" }

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "Asynchronous reset inputs. Each is sampled by a two-stage synchronizer in its own clock domain (u_core_reset, u_apb_reset) and registered once more before it fans out. presetn also passes a second such synchronizer in the clk domain (u_apb_reset_core), whose output lets the core take a parameter request only after the APB side has left its reset."

# parameter and snapshot handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_param_sync.acknowledge", "u_param_sync.needs_set"]
gated_by = ["u_core_reset.rst_n", "u_apb_reset.rst_n"]
reason = "Request (pclk to clk), acknowledge and needs-set (clk to pclk) of the parameter handshake. Each is a level held until the other side answers, and passes a two-stage rse_sync (u_param_sync.u_request_sync, u_apb_regs.u_ack_sync, u_apb_regs.u_needs_sync) whose stages take the registered reset of their domain as a synchronous clear."

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.op_*", "u_apb_regs.g_param*"]
reason = "Operation bits and shadow parameter set, held in pclk while the request is up. The core copies them only in cycles that see the synchronized request (apply_q and the clock gate u_set_gate)."

[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot_*"]
reason = "Counter, peak and model-error snapshot, held in clk from the snapshot request until the acknowledge falls. The APB side copies it through the clock gate u_copy_gate only in the cycle that sees the synchronized acknowledge."

# scan, stitched by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[16]", "scan_in[17]", "scan_in[18]", "scan_in[19]", "scan_in[20]", "scan_in[21]", "scan_in[22]", "scan_in[23]", "scan_out[16]", "scan_out[17]", "scan_out[18]", "scan_out[19]", "scan_out[20]", "scan_out[21]", "scan_out[22]", "scan_out[23]"]
stage = "layout"
reason = "The flow swaps the top's flops for scan flops and stitches chains 16 to 23, whose outputs the RTL ties to 0."

# Bumps at 36 um per rail, VSS offset by half a pitch in x and y from VDD,
# each feeding three points on every M9 strap of its rail under its 12 um
# pad. The list is written by flow/rse_cluster/ir.tcl (make cluster-ir).
[power]
sources.VDD = [
  ["M9", 14.420, 5.000], ["M9", 14.420, 9.000], ["M9", 14.420, 13.000],
  ["M9", 9.020, 5.000], ["M9", 9.020, 9.000], ["M9", 9.020, 13.000],
  ["M9", 14.420, 41.000], ["M9", 14.420, 45.000], ["M9", 14.420, 49.000],
  ["M9", 9.020, 41.000], ["M9", 9.020, 45.000], ["M9", 9.020, 49.000],
  ["M9", 14.420, 77.000], ["M9", 14.420, 81.000], ["M9", 14.420, 85.000],
  ["M9", 9.020, 77.000], ["M9", 9.020, 81.000], ["M9", 9.020, 85.000],
  ["M9", 14.420, 113.000], ["M9", 14.420, 117.000], ["M9", 14.420, 121.000],
  ["M9", 9.020, 113.000], ["M9", 9.020, 117.000], ["M9", 9.020, 121.000],
  ["M9", 14.420, 149.000], ["M9", 14.420, 153.000], ["M9", 14.420, 157.000],
  ["M9", 9.020, 149.000], ["M9", 9.020, 153.000], ["M9", 9.020, 157.000],
  ["M9", 14.420, 185.000], ["M9", 14.420, 189.000], ["M9", 14.420, 193.000],
  ["M9", 9.020, 185.000], ["M9", 9.020, 189.000], ["M9", 9.020, 193.000],
  ["M9", 14.420, 221.000], ["M9", 14.420, 225.000], ["M9", 14.420, 229.000],
  ["M9", 9.020, 221.000], ["M9", 9.020, 225.000], ["M9", 9.020, 229.000],
  ["M9", 14.420, 257.000], ["M9", 14.420, 261.000], ["M9", 14.420, 265.000],
  ["M9", 9.020, 257.000], ["M9", 9.020, 261.000], ["M9", 9.020, 265.000],
  ["M9", 14.420, 293.000], ["M9", 14.420, 297.000], ["M9", 14.420, 301.000],
  ["M9", 9.020, 293.000], ["M9", 9.020, 297.000], ["M9", 9.020, 301.000],
  ["M9", 14.420, 329.000], ["M9", 14.420, 333.000], ["M9", 14.420, 337.000],
  ["M9", 9.020, 329.000], ["M9", 9.020, 333.000], ["M9", 9.020, 337.000],
  ["M9", 14.420, 364.549], ["M9", 14.420, 364.549], ["M9", 14.420, 364.549],
  ["M9", 9.020, 364.549], ["M9", 9.020, 364.549], ["M9", 9.020, 364.549],
  ["M9", 46.820, 5.000], ["M9", 46.820, 9.000], ["M9", 46.820, 13.000],
  ["M9", 41.420, 5.000], ["M9", 41.420, 9.000], ["M9", 41.420, 13.000],
  ["M9", 46.820, 41.000], ["M9", 46.820, 45.000], ["M9", 46.820, 49.000],
  ["M9", 41.420, 41.000], ["M9", 41.420, 45.000], ["M9", 41.420, 49.000],
  ["M9", 46.820, 77.000], ["M9", 46.820, 81.000], ["M9", 46.820, 85.000],
  ["M9", 41.420, 77.000], ["M9", 41.420, 81.000], ["M9", 41.420, 85.000],
  ["M9", 46.820, 113.000], ["M9", 46.820, 117.000], ["M9", 46.820, 121.000],
  ["M9", 41.420, 113.000], ["M9", 41.420, 117.000], ["M9", 41.420, 121.000],
  ["M9", 46.820, 149.000], ["M9", 46.820, 153.000], ["M9", 46.820, 157.000],
  ["M9", 41.420, 149.000], ["M9", 41.420, 153.000], ["M9", 41.420, 157.000],
  ["M9", 46.820, 185.000], ["M9", 46.820, 189.000], ["M9", 46.820, 193.000],
  ["M9", 41.420, 185.000], ["M9", 41.420, 189.000], ["M9", 41.420, 193.000],
  ["M9", 46.820, 221.000], ["M9", 46.820, 225.000], ["M9", 46.820, 229.000],
  ["M9", 41.420, 221.000], ["M9", 41.420, 225.000], ["M9", 41.420, 229.000],
  ["M9", 46.820, 257.000], ["M9", 46.820, 261.000], ["M9", 46.820, 265.000],
  ["M9", 41.420, 257.000], ["M9", 41.420, 261.000], ["M9", 41.420, 265.000],
  ["M9", 46.820, 293.000], ["M9", 46.820, 297.000], ["M9", 46.820, 301.000],
  ["M9", 41.420, 293.000], ["M9", 41.420, 297.000], ["M9", 41.420, 301.000],
  ["M9", 46.820, 329.000], ["M9", 46.820, 333.000], ["M9", 46.820, 337.000],
  ["M9", 41.420, 329.000], ["M9", 41.420, 333.000], ["M9", 41.420, 337.000],
  ["M9", 46.820, 364.549], ["M9", 46.820, 364.549], ["M9", 46.820, 364.549],
  ["M9", 41.420, 364.549], ["M9", 41.420, 364.549], ["M9", 41.420, 364.549],
  ["M9", 84.620, 5.000], ["M9", 84.620, 9.000], ["M9", 84.620, 13.000],
  ["M9", 79.220, 5.000], ["M9", 79.220, 9.000], ["M9", 79.220, 13.000],
  ["M9", 84.620, 41.000], ["M9", 84.620, 45.000], ["M9", 84.620, 49.000],
  ["M9", 79.220, 41.000], ["M9", 79.220, 45.000], ["M9", 79.220, 49.000],
  ["M9", 84.620, 77.000], ["M9", 84.620, 81.000], ["M9", 84.620, 85.000],
  ["M9", 79.220, 77.000], ["M9", 79.220, 81.000], ["M9", 79.220, 85.000],
  ["M9", 84.620, 113.000], ["M9", 84.620, 117.000], ["M9", 84.620, 121.000],
  ["M9", 79.220, 113.000], ["M9", 79.220, 117.000], ["M9", 79.220, 121.000],
  ["M9", 84.620, 149.000], ["M9", 84.620, 153.000], ["M9", 84.620, 157.000],
  ["M9", 79.220, 149.000], ["M9", 79.220, 153.000], ["M9", 79.220, 157.000],
  ["M9", 84.620, 185.000], ["M9", 84.620, 189.000], ["M9", 84.620, 193.000],
  ["M9", 79.220, 185.000], ["M9", 79.220, 189.000], ["M9", 79.220, 193.000],
  ["M9", 84.620, 221.000], ["M9", 84.620, 225.000], ["M9", 84.620, 229.000],
  ["M9", 79.220, 221.000], ["M9", 79.220, 225.000], ["M9", 79.220, 229.000],
  ["M9", 84.620, 257.000], ["M9", 84.620, 261.000], ["M9", 84.620, 265.000],
  ["M9", 79.220, 257.000], ["M9", 79.220, 261.000], ["M9", 79.220, 265.000],
  ["M9", 84.620, 293.000], ["M9", 84.620, 297.000], ["M9", 84.620, 301.000],
  ["M9", 79.220, 293.000], ["M9", 79.220, 297.000], ["M9", 79.220, 301.000],
  ["M9", 84.620, 329.000], ["M9", 84.620, 333.000], ["M9", 84.620, 337.000],
  ["M9", 79.220, 329.000], ["M9", 79.220, 333.000], ["M9", 79.220, 337.000],
  ["M9", 84.620, 364.549], ["M9", 84.620, 364.549], ["M9", 84.620, 364.549],
  ["M9", 79.220, 364.549], ["M9", 79.220, 364.549], ["M9", 79.220, 364.549],
  ["M9", 122.420, 5.000], ["M9", 122.420, 9.000], ["M9", 122.420, 13.000],
  ["M9", 117.020, 5.000], ["M9", 117.020, 9.000], ["M9", 117.020, 13.000],
  ["M9", 111.620, 5.000], ["M9", 111.620, 9.000], ["M9", 111.620, 13.000],
  ["M9", 122.420, 41.000], ["M9", 122.420, 45.000], ["M9", 122.420, 49.000],
  ["M9", 117.020, 41.000], ["M9", 117.020, 45.000], ["M9", 117.020, 49.000],
  ["M9", 111.620, 41.000], ["M9", 111.620, 45.000], ["M9", 111.620, 49.000],
  ["M9", 122.420, 77.000], ["M9", 122.420, 81.000], ["M9", 122.420, 85.000],
  ["M9", 117.020, 77.000], ["M9", 117.020, 81.000], ["M9", 117.020, 85.000],
  ["M9", 111.620, 77.000], ["M9", 111.620, 81.000], ["M9", 111.620, 85.000],
  ["M9", 122.420, 113.000], ["M9", 122.420, 117.000], ["M9", 122.420, 121.000],
  ["M9", 117.020, 113.000], ["M9", 117.020, 117.000], ["M9", 117.020, 121.000],
  ["M9", 111.620, 113.000], ["M9", 111.620, 117.000], ["M9", 111.620, 121.000],
  ["M9", 122.420, 149.000], ["M9", 122.420, 153.000], ["M9", 122.420, 157.000],
  ["M9", 117.020, 149.000], ["M9", 117.020, 153.000], ["M9", 117.020, 157.000],
  ["M9", 111.620, 149.000], ["M9", 111.620, 153.000], ["M9", 111.620, 157.000],
  ["M9", 122.420, 185.000], ["M9", 122.420, 189.000], ["M9", 122.420, 193.000],
  ["M9", 117.020, 185.000], ["M9", 117.020, 189.000], ["M9", 117.020, 193.000],
  ["M9", 111.620, 185.000], ["M9", 111.620, 189.000], ["M9", 111.620, 193.000],
  ["M9", 122.420, 221.000], ["M9", 122.420, 225.000], ["M9", 122.420, 229.000],
  ["M9", 117.020, 221.000], ["M9", 117.020, 225.000], ["M9", 117.020, 229.000],
  ["M9", 111.620, 221.000], ["M9", 111.620, 225.000], ["M9", 111.620, 229.000],
  ["M9", 122.420, 257.000], ["M9", 122.420, 261.000], ["M9", 122.420, 265.000],
  ["M9", 117.020, 257.000], ["M9", 117.020, 261.000], ["M9", 117.020, 265.000],
  ["M9", 111.620, 257.000], ["M9", 111.620, 261.000], ["M9", 111.620, 265.000],
  ["M9", 122.420, 293.000], ["M9", 122.420, 297.000], ["M9", 122.420, 301.000],
  ["M9", 117.020, 293.000], ["M9", 117.020, 297.000], ["M9", 117.020, 301.000],
  ["M9", 111.620, 293.000], ["M9", 111.620, 297.000], ["M9", 111.620, 301.000],
  ["M9", 122.420, 329.000], ["M9", 122.420, 333.000], ["M9", 122.420, 337.000],
  ["M9", 117.020, 329.000], ["M9", 117.020, 333.000], ["M9", 117.020, 337.000],
  ["M9", 111.620, 329.000], ["M9", 111.620, 333.000], ["M9", 111.620, 337.000],
  ["M9", 122.420, 364.549], ["M9", 122.420, 364.549], ["M9", 122.420, 364.549],
  ["M9", 117.020, 364.549], ["M9", 117.020, 364.549], ["M9", 117.020, 364.549],
  ["M9", 111.620, 364.549], ["M9", 111.620, 364.549], ["M9", 111.620, 364.549],
  ["M9", 154.820, 5.000], ["M9", 154.820, 9.000], ["M9", 154.820, 13.000],
  ["M9", 149.420, 5.000], ["M9", 149.420, 9.000], ["M9", 149.420, 13.000],
  ["M9", 154.820, 41.000], ["M9", 154.820, 45.000], ["M9", 154.820, 49.000],
  ["M9", 149.420, 41.000], ["M9", 149.420, 45.000], ["M9", 149.420, 49.000],
  ["M9", 154.820, 77.000], ["M9", 154.820, 81.000], ["M9", 154.820, 85.000],
  ["M9", 149.420, 77.000], ["M9", 149.420, 81.000], ["M9", 149.420, 85.000],
  ["M9", 154.820, 113.000], ["M9", 154.820, 117.000], ["M9", 154.820, 121.000],
  ["M9", 149.420, 113.000], ["M9", 149.420, 117.000], ["M9", 149.420, 121.000],
  ["M9", 154.820, 149.000], ["M9", 154.820, 153.000], ["M9", 154.820, 157.000],
  ["M9", 149.420, 149.000], ["M9", 149.420, 153.000], ["M9", 149.420, 157.000],
  ["M9", 154.820, 185.000], ["M9", 154.820, 189.000], ["M9", 154.820, 193.000],
  ["M9", 149.420, 185.000], ["M9", 149.420, 189.000], ["M9", 149.420, 193.000],
  ["M9", 154.820, 221.000], ["M9", 154.820, 225.000], ["M9", 154.820, 229.000],
  ["M9", 149.420, 221.000], ["M9", 149.420, 225.000], ["M9", 149.420, 229.000],
  ["M9", 154.820, 257.000], ["M9", 154.820, 261.000], ["M9", 154.820, 265.000],
  ["M9", 149.420, 257.000], ["M9", 149.420, 261.000], ["M9", 149.420, 265.000],
  ["M9", 154.820, 293.000], ["M9", 154.820, 297.000], ["M9", 154.820, 301.000],
  ["M9", 149.420, 293.000], ["M9", 149.420, 297.000], ["M9", 149.420, 301.000],
  ["M9", 154.820, 329.000], ["M9", 154.820, 333.000], ["M9", 154.820, 337.000],
  ["M9", 149.420, 329.000], ["M9", 149.420, 333.000], ["M9", 149.420, 337.000],
  ["M9", 154.820, 364.549], ["M9", 154.820, 364.549], ["M9", 154.820, 364.549],
  ["M9", 149.420, 364.549], ["M9", 149.420, 364.549], ["M9", 149.420, 364.549],
  ["M9", 192.620, 5.000], ["M9", 192.620, 9.000], ["M9", 192.620, 13.000],
  ["M9", 187.220, 5.000], ["M9", 187.220, 9.000], ["M9", 187.220, 13.000],
  ["M9", 192.620, 41.000], ["M9", 192.620, 45.000], ["M9", 192.620, 49.000],
  ["M9", 187.220, 41.000], ["M9", 187.220, 45.000], ["M9", 187.220, 49.000],
  ["M9", 192.620, 77.000], ["M9", 192.620, 81.000], ["M9", 192.620, 85.000],
  ["M9", 187.220, 77.000], ["M9", 187.220, 81.000], ["M9", 187.220, 85.000],
  ["M9", 192.620, 113.000], ["M9", 192.620, 117.000], ["M9", 192.620, 121.000],
  ["M9", 187.220, 113.000], ["M9", 187.220, 117.000], ["M9", 187.220, 121.000],
  ["M9", 192.620, 149.000], ["M9", 192.620, 153.000], ["M9", 192.620, 157.000],
  ["M9", 187.220, 149.000], ["M9", 187.220, 153.000], ["M9", 187.220, 157.000],
  ["M9", 192.620, 185.000], ["M9", 192.620, 189.000], ["M9", 192.620, 193.000],
  ["M9", 187.220, 185.000], ["M9", 187.220, 189.000], ["M9", 187.220, 193.000],
  ["M9", 192.620, 221.000], ["M9", 192.620, 225.000], ["M9", 192.620, 229.000],
  ["M9", 187.220, 221.000], ["M9", 187.220, 225.000], ["M9", 187.220, 229.000],
  ["M9", 192.620, 257.000], ["M9", 192.620, 261.000], ["M9", 192.620, 265.000],
  ["M9", 187.220, 257.000], ["M9", 187.220, 261.000], ["M9", 187.220, 265.000],
  ["M9", 192.620, 293.000], ["M9", 192.620, 297.000], ["M9", 192.620, 301.000],
  ["M9", 187.220, 293.000], ["M9", 187.220, 297.000], ["M9", 187.220, 301.000],
  ["M9", 192.620, 329.000], ["M9", 192.620, 333.000], ["M9", 192.620, 337.000],
  ["M9", 187.220, 329.000], ["M9", 187.220, 333.000], ["M9", 187.220, 337.000],
  ["M9", 192.620, 364.549], ["M9", 192.620, 364.549], ["M9", 192.620, 364.549],
  ["M9", 187.220, 364.549], ["M9", 187.220, 364.549], ["M9", 187.220, 364.549],
  ["M9", 230.420, 5.000], ["M9", 230.420, 9.000], ["M9", 230.420, 13.000],
  ["M9", 225.020, 5.000], ["M9", 225.020, 9.000], ["M9", 225.020, 13.000],
  ["M9", 219.620, 5.000], ["M9", 219.620, 9.000], ["M9", 219.620, 13.000],
  ["M9", 230.420, 41.000], ["M9", 230.420, 45.000], ["M9", 230.420, 49.000],
  ["M9", 225.020, 41.000], ["M9", 225.020, 45.000], ["M9", 225.020, 49.000],
  ["M9", 219.620, 41.000], ["M9", 219.620, 45.000], ["M9", 219.620, 49.000],
  ["M9", 230.420, 77.000], ["M9", 230.420, 81.000], ["M9", 230.420, 85.000],
  ["M9", 225.020, 77.000], ["M9", 225.020, 81.000], ["M9", 225.020, 85.000],
  ["M9", 219.620, 77.000], ["M9", 219.620, 81.000], ["M9", 219.620, 85.000],
  ["M9", 230.420, 113.000], ["M9", 230.420, 117.000], ["M9", 230.420, 121.000],
  ["M9", 225.020, 113.000], ["M9", 225.020, 117.000], ["M9", 225.020, 121.000],
  ["M9", 219.620, 113.000], ["M9", 219.620, 117.000], ["M9", 219.620, 121.000],
  ["M9", 230.420, 149.000], ["M9", 230.420, 153.000], ["M9", 230.420, 157.000],
  ["M9", 225.020, 149.000], ["M9", 225.020, 153.000], ["M9", 225.020, 157.000],
  ["M9", 219.620, 149.000], ["M9", 219.620, 153.000], ["M9", 219.620, 157.000],
  ["M9", 230.420, 185.000], ["M9", 230.420, 189.000], ["M9", 230.420, 193.000],
  ["M9", 225.020, 185.000], ["M9", 225.020, 189.000], ["M9", 225.020, 193.000],
  ["M9", 219.620, 185.000], ["M9", 219.620, 189.000], ["M9", 219.620, 193.000],
  ["M9", 230.420, 221.000], ["M9", 230.420, 225.000], ["M9", 230.420, 229.000],
  ["M9", 225.020, 221.000], ["M9", 225.020, 225.000], ["M9", 225.020, 229.000],
  ["M9", 219.620, 221.000], ["M9", 219.620, 225.000], ["M9", 219.620, 229.000],
  ["M9", 230.420, 257.000], ["M9", 230.420, 261.000], ["M9", 230.420, 265.000],
  ["M9", 225.020, 257.000], ["M9", 225.020, 261.000], ["M9", 225.020, 265.000],
  ["M9", 219.620, 257.000], ["M9", 219.620, 261.000], ["M9", 219.620, 265.000],
  ["M9", 230.420, 293.000], ["M9", 230.420, 297.000], ["M9", 230.420, 301.000],
  ["M9", 225.020, 293.000], ["M9", 225.020, 297.000], ["M9", 225.020, 301.000],
  ["M9", 219.620, 293.000], ["M9", 219.620, 297.000], ["M9", 219.620, 301.000],
  ["M9", 230.420, 329.000], ["M9", 230.420, 333.000], ["M9", 230.420, 337.000],
  ["M9", 225.020, 329.000], ["M9", 225.020, 333.000], ["M9", 225.020, 337.000],
  ["M9", 219.620, 329.000], ["M9", 219.620, 333.000], ["M9", 219.620, 337.000],
  ["M9", 230.420, 364.549], ["M9", 230.420, 364.549], ["M9", 230.420, 364.549],
  ["M9", 225.020, 364.549], ["M9", 225.020, 364.549], ["M9", 225.020, 364.549],
  ["M9", 219.620, 364.549], ["M9", 219.620, 364.549], ["M9", 219.620, 364.549],
  ["M9", 262.820, 5.000], ["M9", 262.820, 9.000], ["M9", 262.820, 13.000],
  ["M9", 257.420, 5.000], ["M9", 257.420, 9.000], ["M9", 257.420, 13.000],
  ["M9", 262.820, 41.000], ["M9", 262.820, 45.000], ["M9", 262.820, 49.000],
  ["M9", 257.420, 41.000], ["M9", 257.420, 45.000], ["M9", 257.420, 49.000],
  ["M9", 262.820, 77.000], ["M9", 262.820, 81.000], ["M9", 262.820, 85.000],
  ["M9", 257.420, 77.000], ["M9", 257.420, 81.000], ["M9", 257.420, 85.000],
  ["M9", 262.820, 113.000], ["M9", 262.820, 117.000], ["M9", 262.820, 121.000],
  ["M9", 257.420, 113.000], ["M9", 257.420, 117.000], ["M9", 257.420, 121.000],
  ["M9", 262.820, 149.000], ["M9", 262.820, 153.000], ["M9", 262.820, 157.000],
  ["M9", 257.420, 149.000], ["M9", 257.420, 153.000], ["M9", 257.420, 157.000],
  ["M9", 262.820, 185.000], ["M9", 262.820, 189.000], ["M9", 262.820, 193.000],
  ["M9", 257.420, 185.000], ["M9", 257.420, 189.000], ["M9", 257.420, 193.000],
  ["M9", 262.820, 221.000], ["M9", 262.820, 225.000], ["M9", 262.820, 229.000],
  ["M9", 257.420, 221.000], ["M9", 257.420, 225.000], ["M9", 257.420, 229.000],
  ["M9", 262.820, 257.000], ["M9", 262.820, 261.000], ["M9", 262.820, 265.000],
  ["M9", 257.420, 257.000], ["M9", 257.420, 261.000], ["M9", 257.420, 265.000],
  ["M9", 262.820, 293.000], ["M9", 262.820, 297.000], ["M9", 262.820, 301.000],
  ["M9", 257.420, 293.000], ["M9", 257.420, 297.000], ["M9", 257.420, 301.000],
  ["M9", 262.820, 329.000], ["M9", 262.820, 333.000], ["M9", 262.820, 337.000],
  ["M9", 257.420, 329.000], ["M9", 257.420, 333.000], ["M9", 257.420, 337.000],
  ["M9", 262.820, 364.549], ["M9", 262.820, 364.549], ["M9", 262.820, 364.549],
  ["M9", 257.420, 364.549], ["M9", 257.420, 364.549], ["M9", 257.420, 364.549],
]
sources.VSS = [
  ["M9", 27.920, 23.000], ["M9", 27.920, 27.000], ["M9", 27.920, 31.000],
  ["M9", 22.520, 23.000], ["M9", 22.520, 27.000], ["M9", 22.520, 31.000],
  ["M9", 27.920, 59.000], ["M9", 27.920, 63.000], ["M9", 27.920, 67.000],
  ["M9", 22.520, 59.000], ["M9", 22.520, 63.000], ["M9", 22.520, 67.000],
  ["M9", 27.920, 95.000], ["M9", 27.920, 99.000], ["M9", 27.920, 103.000],
  ["M9", 22.520, 95.000], ["M9", 22.520, 99.000], ["M9", 22.520, 103.000],
  ["M9", 27.920, 131.000], ["M9", 27.920, 135.000], ["M9", 27.920, 139.000],
  ["M9", 22.520, 131.000], ["M9", 22.520, 135.000], ["M9", 22.520, 139.000],
  ["M9", 27.920, 167.000], ["M9", 27.920, 171.000], ["M9", 27.920, 175.000],
  ["M9", 22.520, 167.000], ["M9", 22.520, 171.000], ["M9", 22.520, 175.000],
  ["M9", 27.920, 203.000], ["M9", 27.920, 207.000], ["M9", 27.920, 211.000],
  ["M9", 22.520, 203.000], ["M9", 22.520, 207.000], ["M9", 22.520, 211.000],
  ["M9", 27.920, 239.000], ["M9", 27.920, 243.000], ["M9", 27.920, 247.000],
  ["M9", 22.520, 239.000], ["M9", 22.520, 243.000], ["M9", 22.520, 247.000],
  ["M9", 27.920, 275.000], ["M9", 27.920, 279.000], ["M9", 27.920, 283.000],
  ["M9", 22.520, 275.000], ["M9", 22.520, 279.000], ["M9", 22.520, 283.000],
  ["M9", 27.920, 311.000], ["M9", 27.920, 315.000], ["M9", 27.920, 319.000],
  ["M9", 22.520, 311.000], ["M9", 22.520, 315.000], ["M9", 22.520, 319.000],
  ["M9", 27.920, 347.000], ["M9", 27.920, 351.000], ["M9", 27.920, 355.000],
  ["M9", 22.520, 347.000], ["M9", 22.520, 351.000], ["M9", 22.520, 355.000],
  ["M9", 65.720, 23.000], ["M9", 65.720, 27.000], ["M9", 65.720, 31.000],
  ["M9", 60.320, 23.000], ["M9", 60.320, 27.000], ["M9", 60.320, 31.000],
  ["M9", 65.720, 59.000], ["M9", 65.720, 63.000], ["M9", 65.720, 67.000],
  ["M9", 60.320, 59.000], ["M9", 60.320, 63.000], ["M9", 60.320, 67.000],
  ["M9", 65.720, 95.000], ["M9", 65.720, 99.000], ["M9", 65.720, 103.000],
  ["M9", 60.320, 95.000], ["M9", 60.320, 99.000], ["M9", 60.320, 103.000],
  ["M9", 65.720, 131.000], ["M9", 65.720, 135.000], ["M9", 65.720, 139.000],
  ["M9", 60.320, 131.000], ["M9", 60.320, 135.000], ["M9", 60.320, 139.000],
  ["M9", 65.720, 167.000], ["M9", 65.720, 171.000], ["M9", 65.720, 175.000],
  ["M9", 60.320, 167.000], ["M9", 60.320, 171.000], ["M9", 60.320, 175.000],
  ["M9", 65.720, 203.000], ["M9", 65.720, 207.000], ["M9", 65.720, 211.000],
  ["M9", 60.320, 203.000], ["M9", 60.320, 207.000], ["M9", 60.320, 211.000],
  ["M9", 65.720, 239.000], ["M9", 65.720, 243.000], ["M9", 65.720, 247.000],
  ["M9", 60.320, 239.000], ["M9", 60.320, 243.000], ["M9", 60.320, 247.000],
  ["M9", 65.720, 275.000], ["M9", 65.720, 279.000], ["M9", 65.720, 283.000],
  ["M9", 60.320, 275.000], ["M9", 60.320, 279.000], ["M9", 60.320, 283.000],
  ["M9", 65.720, 311.000], ["M9", 65.720, 315.000], ["M9", 65.720, 319.000],
  ["M9", 60.320, 311.000], ["M9", 60.320, 315.000], ["M9", 60.320, 319.000],
  ["M9", 65.720, 347.000], ["M9", 65.720, 351.000], ["M9", 65.720, 355.000],
  ["M9", 60.320, 347.000], ["M9", 60.320, 351.000], ["M9", 60.320, 355.000],
  ["M9", 103.520, 23.000], ["M9", 103.520, 27.000], ["M9", 103.520, 31.000],
  ["M9", 98.120, 23.000], ["M9", 98.120, 27.000], ["M9", 98.120, 31.000],
  ["M9", 103.520, 59.000], ["M9", 103.520, 63.000], ["M9", 103.520, 67.000],
  ["M9", 98.120, 59.000], ["M9", 98.120, 63.000], ["M9", 98.120, 67.000],
  ["M9", 103.520, 95.000], ["M9", 103.520, 99.000], ["M9", 103.520, 103.000],
  ["M9", 98.120, 95.000], ["M9", 98.120, 99.000], ["M9", 98.120, 103.000],
  ["M9", 103.520, 131.000], ["M9", 103.520, 135.000], ["M9", 103.520, 139.000],
  ["M9", 98.120, 131.000], ["M9", 98.120, 135.000], ["M9", 98.120, 139.000],
  ["M9", 103.520, 167.000], ["M9", 103.520, 171.000], ["M9", 103.520, 175.000],
  ["M9", 98.120, 167.000], ["M9", 98.120, 171.000], ["M9", 98.120, 175.000],
  ["M9", 103.520, 203.000], ["M9", 103.520, 207.000], ["M9", 103.520, 211.000],
  ["M9", 98.120, 203.000], ["M9", 98.120, 207.000], ["M9", 98.120, 211.000],
  ["M9", 103.520, 239.000], ["M9", 103.520, 243.000], ["M9", 103.520, 247.000],
  ["M9", 98.120, 239.000], ["M9", 98.120, 243.000], ["M9", 98.120, 247.000],
  ["M9", 103.520, 275.000], ["M9", 103.520, 279.000], ["M9", 103.520, 283.000],
  ["M9", 98.120, 275.000], ["M9", 98.120, 279.000], ["M9", 98.120, 283.000],
  ["M9", 103.520, 311.000], ["M9", 103.520, 315.000], ["M9", 103.520, 319.000],
  ["M9", 98.120, 311.000], ["M9", 98.120, 315.000], ["M9", 98.120, 319.000],
  ["M9", 103.520, 347.000], ["M9", 103.520, 351.000], ["M9", 103.520, 355.000],
  ["M9", 98.120, 347.000], ["M9", 98.120, 351.000], ["M9", 98.120, 355.000],
  ["M9", 135.920, 23.000], ["M9", 135.920, 27.000], ["M9", 135.920, 31.000],
  ["M9", 130.520, 23.000], ["M9", 130.520, 27.000], ["M9", 130.520, 31.000],
  ["M9", 135.920, 59.000], ["M9", 135.920, 63.000], ["M9", 135.920, 67.000],
  ["M9", 130.520, 59.000], ["M9", 130.520, 63.000], ["M9", 130.520, 67.000],
  ["M9", 135.920, 95.000], ["M9", 135.920, 99.000], ["M9", 135.920, 103.000],
  ["M9", 130.520, 95.000], ["M9", 130.520, 99.000], ["M9", 130.520, 103.000],
  ["M9", 135.920, 131.000], ["M9", 135.920, 135.000], ["M9", 135.920, 139.000],
  ["M9", 130.520, 131.000], ["M9", 130.520, 135.000], ["M9", 130.520, 139.000],
  ["M9", 135.920, 167.000], ["M9", 135.920, 171.000], ["M9", 135.920, 175.000],
  ["M9", 130.520, 167.000], ["M9", 130.520, 171.000], ["M9", 130.520, 175.000],
  ["M9", 135.920, 203.000], ["M9", 135.920, 207.000], ["M9", 135.920, 211.000],
  ["M9", 130.520, 203.000], ["M9", 130.520, 207.000], ["M9", 130.520, 211.000],
  ["M9", 135.920, 239.000], ["M9", 135.920, 243.000], ["M9", 135.920, 247.000],
  ["M9", 130.520, 239.000], ["M9", 130.520, 243.000], ["M9", 130.520, 247.000],
  ["M9", 135.920, 275.000], ["M9", 135.920, 279.000], ["M9", 135.920, 283.000],
  ["M9", 130.520, 275.000], ["M9", 130.520, 279.000], ["M9", 130.520, 283.000],
  ["M9", 135.920, 311.000], ["M9", 135.920, 315.000], ["M9", 135.920, 319.000],
  ["M9", 130.520, 311.000], ["M9", 130.520, 315.000], ["M9", 130.520, 319.000],
  ["M9", 135.920, 347.000], ["M9", 135.920, 351.000], ["M9", 135.920, 355.000],
  ["M9", 130.520, 347.000], ["M9", 130.520, 351.000], ["M9", 130.520, 355.000],
  ["M9", 173.720, 23.000], ["M9", 173.720, 27.000], ["M9", 173.720, 31.000],
  ["M9", 168.320, 23.000], ["M9", 168.320, 27.000], ["M9", 168.320, 31.000],
  ["M9", 173.720, 59.000], ["M9", 173.720, 63.000], ["M9", 173.720, 67.000],
  ["M9", 168.320, 59.000], ["M9", 168.320, 63.000], ["M9", 168.320, 67.000],
  ["M9", 173.720, 95.000], ["M9", 173.720, 99.000], ["M9", 173.720, 103.000],
  ["M9", 168.320, 95.000], ["M9", 168.320, 99.000], ["M9", 168.320, 103.000],
  ["M9", 173.720, 131.000], ["M9", 173.720, 135.000], ["M9", 173.720, 139.000],
  ["M9", 168.320, 131.000], ["M9", 168.320, 135.000], ["M9", 168.320, 139.000],
  ["M9", 173.720, 167.000], ["M9", 173.720, 171.000], ["M9", 173.720, 175.000],
  ["M9", 168.320, 167.000], ["M9", 168.320, 171.000], ["M9", 168.320, 175.000],
  ["M9", 173.720, 203.000], ["M9", 173.720, 207.000], ["M9", 173.720, 211.000],
  ["M9", 168.320, 203.000], ["M9", 168.320, 207.000], ["M9", 168.320, 211.000],
  ["M9", 173.720, 239.000], ["M9", 173.720, 243.000], ["M9", 173.720, 247.000],
  ["M9", 168.320, 239.000], ["M9", 168.320, 243.000], ["M9", 168.320, 247.000],
  ["M9", 173.720, 275.000], ["M9", 173.720, 279.000], ["M9", 173.720, 283.000],
  ["M9", 168.320, 275.000], ["M9", 168.320, 279.000], ["M9", 168.320, 283.000],
  ["M9", 173.720, 311.000], ["M9", 173.720, 315.000], ["M9", 173.720, 319.000],
  ["M9", 168.320, 311.000], ["M9", 168.320, 315.000], ["M9", 168.320, 319.000],
  ["M9", 173.720, 347.000], ["M9", 173.720, 351.000], ["M9", 173.720, 355.000],
  ["M9", 168.320, 347.000], ["M9", 168.320, 351.000], ["M9", 168.320, 355.000],
  ["M9", 211.520, 23.000], ["M9", 211.520, 27.000], ["M9", 211.520, 31.000],
  ["M9", 206.120, 23.000], ["M9", 206.120, 27.000], ["M9", 206.120, 31.000],
  ["M9", 211.520, 59.000], ["M9", 211.520, 63.000], ["M9", 211.520, 67.000],
  ["M9", 206.120, 59.000], ["M9", 206.120, 63.000], ["M9", 206.120, 67.000],
  ["M9", 211.520, 95.000], ["M9", 211.520, 99.000], ["M9", 211.520, 103.000],
  ["M9", 206.120, 95.000], ["M9", 206.120, 99.000], ["M9", 206.120, 103.000],
  ["M9", 211.520, 131.000], ["M9", 211.520, 135.000], ["M9", 211.520, 139.000],
  ["M9", 206.120, 131.000], ["M9", 206.120, 135.000], ["M9", 206.120, 139.000],
  ["M9", 211.520, 167.000], ["M9", 211.520, 171.000], ["M9", 211.520, 175.000],
  ["M9", 206.120, 167.000], ["M9", 206.120, 171.000], ["M9", 206.120, 175.000],
  ["M9", 211.520, 203.000], ["M9", 211.520, 207.000], ["M9", 211.520, 211.000],
  ["M9", 206.120, 203.000], ["M9", 206.120, 207.000], ["M9", 206.120, 211.000],
  ["M9", 211.520, 239.000], ["M9", 211.520, 243.000], ["M9", 211.520, 247.000],
  ["M9", 206.120, 239.000], ["M9", 206.120, 243.000], ["M9", 206.120, 247.000],
  ["M9", 211.520, 275.000], ["M9", 211.520, 279.000], ["M9", 211.520, 283.000],
  ["M9", 206.120, 275.000], ["M9", 206.120, 279.000], ["M9", 206.120, 283.000],
  ["M9", 211.520, 311.000], ["M9", 211.520, 315.000], ["M9", 211.520, 319.000],
  ["M9", 206.120, 311.000], ["M9", 206.120, 315.000], ["M9", 206.120, 319.000],
  ["M9", 211.520, 347.000], ["M9", 211.520, 351.000], ["M9", 211.520, 355.000],
  ["M9", 206.120, 347.000], ["M9", 206.120, 351.000], ["M9", 206.120, 355.000],
  ["M9", 243.920, 23.000], ["M9", 243.920, 27.000], ["M9", 243.920, 31.000],
  ["M9", 238.520, 23.000], ["M9", 238.520, 27.000], ["M9", 238.520, 31.000],
  ["M9", 243.920, 59.000], ["M9", 243.920, 63.000], ["M9", 243.920, 67.000],
  ["M9", 238.520, 59.000], ["M9", 238.520, 63.000], ["M9", 238.520, 67.000],
  ["M9", 243.920, 95.000], ["M9", 243.920, 99.000], ["M9", 243.920, 103.000],
  ["M9", 238.520, 95.000], ["M9", 238.520, 99.000], ["M9", 238.520, 103.000],
  ["M9", 243.920, 131.000], ["M9", 243.920, 135.000], ["M9", 243.920, 139.000],
  ["M9", 238.520, 131.000], ["M9", 238.520, 135.000], ["M9", 238.520, 139.000],
  ["M9", 243.920, 167.000], ["M9", 243.920, 171.000], ["M9", 243.920, 175.000],
  ["M9", 238.520, 167.000], ["M9", 238.520, 171.000], ["M9", 238.520, 175.000],
  ["M9", 243.920, 203.000], ["M9", 243.920, 207.000], ["M9", 243.920, 211.000],
  ["M9", 238.520, 203.000], ["M9", 238.520, 207.000], ["M9", 238.520, 211.000],
  ["M9", 243.920, 239.000], ["M9", 243.920, 243.000], ["M9", 243.920, 247.000],
  ["M9", 238.520, 239.000], ["M9", 238.520, 243.000], ["M9", 238.520, 247.000],
  ["M9", 243.920, 275.000], ["M9", 243.920, 279.000], ["M9", 243.920, 283.000],
  ["M9", 238.520, 275.000], ["M9", 238.520, 279.000], ["M9", 238.520, 283.000],
  ["M9", 243.920, 311.000], ["M9", 243.920, 315.000], ["M9", 243.920, 319.000],
  ["M9", 238.520, 311.000], ["M9", 238.520, 315.000], ["M9", 238.520, 319.000],
  ["M9", 243.920, 347.000], ["M9", 243.920, 351.000], ["M9", 243.920, 355.000],
  ["M9", 238.520, 347.000], ["M9", 238.520, 351.000], ["M9", 238.520, 355.000],
  ["M9", 281.720, 23.000], ["M9", 281.720, 27.000], ["M9", 281.720, 31.000],
  ["M9", 276.320, 23.000], ["M9", 276.320, 27.000], ["M9", 276.320, 31.000],
  ["M9", 281.720, 59.000], ["M9", 281.720, 63.000], ["M9", 281.720, 67.000],
  ["M9", 276.320, 59.000], ["M9", 276.320, 63.000], ["M9", 276.320, 67.000],
  ["M9", 281.720, 95.000], ["M9", 281.720, 99.000], ["M9", 281.720, 103.000],
  ["M9", 276.320, 95.000], ["M9", 276.320, 99.000], ["M9", 276.320, 103.000],
  ["M9", 281.720, 131.000], ["M9", 281.720, 135.000], ["M9", 281.720, 139.000],
  ["M9", 276.320, 131.000], ["M9", 276.320, 135.000], ["M9", 276.320, 139.000],
  ["M9", 281.720, 167.000], ["M9", 281.720, 171.000], ["M9", 281.720, 175.000],
  ["M9", 276.320, 167.000], ["M9", 276.320, 171.000], ["M9", 276.320, 175.000],
  ["M9", 281.720, 203.000], ["M9", 281.720, 207.000], ["M9", 281.720, 211.000],
  ["M9", 276.320, 203.000], ["M9", 276.320, 207.000], ["M9", 276.320, 211.000],
  ["M9", 281.720, 239.000], ["M9", 281.720, 243.000], ["M9", 281.720, 247.000],
  ["M9", 276.320, 239.000], ["M9", 276.320, 243.000], ["M9", 276.320, 247.000],
  ["M9", 281.720, 275.000], ["M9", 281.720, 279.000], ["M9", 281.720, 283.000],
  ["M9", 276.320, 275.000], ["M9", 276.320, 279.000], ["M9", 276.320, 283.000],
  ["M9", 281.720, 311.000], ["M9", 281.720, 315.000], ["M9", 281.720, 319.000],
  ["M9", 276.320, 311.000], ["M9", 276.320, 315.000], ["M9", 276.320, 319.000],
  ["M9", 281.720, 347.000], ["M9", 281.720, 351.000], ["M9", 281.720, 355.000],
  ["M9", 276.320, 347.000], ["M9", 276.320, 351.000], ["M9", 276.320, 355.000],
]
