include = "signoff/ulc_lane.limits.toml"
design = "designs/ulc_lane.json"

[files]
synth = "build/flow/ulc_lane/synth/netlist.v"
def = "build/flow/ulc_lane/results/asap7/ulc_lane/base/6_final.def"
gds = "build/flow/ulc_lane/results/asap7/ulc_lane/base/6_final.gds"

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
name = ["wrsp_*", "scan_in*"]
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

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_front.u_elastic_buffer.write_gray", "u_front.u_elastic_buffer.read_gray", "u_front.u_elastic_buffer.overflow_toggle"]
reason = "elastic buffer Gray pointers and the overflow count toggle, each through ulc_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.cfg_request", "u_ring_node.cfg_acknowledge", "u_ring_node.status_request", "u_ring_node.status_acknowledge"]
reason = "toggle handshakes of the configuration and status blocks, through ulc_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.cfg_core[0]"]
reason = "lane enable, a level into the receive domain through ulc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_front.u_elastic_buffer.g_row[*].row_word"]
reason = "elastic buffer words, held until the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.cfg_send"]
to = ["u_ring_node.cfg_core"]
reason = "configuration block, held while its request toggle crosses"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.stat_hold"]
to = ["u_ring_node.stat_ring"]
reason = "status snapshot, held while its request toggle crosses"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n", "ring_rst_n"]
reason = "raw resets, each through a ulc_reset_sync in every domain that uses it"
