include = "signoff/ulc_lane.limits.toml"
design = "designs/ulc_lane.json"

[files]
synth = "build/flow/ulc_lane/synth/netlist.v"
def = "build/flow/ulc_lane/results/asap7/ulc_lane/base/3_place.def"

[[mode]]
name = "func"
sdc = ["sdc/ulc_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/ulc_lane.shift.sdc"]

# Port budgets, derived from the top's
[[timing.port]]
name = ["pcs*"]
modes = ["func"]
input_ns = [0.0, 1.15]

[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 2.25]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 2.25]

[[timing.port]]
name = ["wrsp_*", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.362]

[[timing.port]]
name = ["smp_*", "sec_*", "wreq_*", "meas_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.542]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["core_clk", "rx_clk", "ring_clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# Scan chains are swapped in and stitched by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The lane is tested where it stands, in the top's bench, which holds the
# SRAMs
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]
