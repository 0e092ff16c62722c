include = ["signoff/ulc_top.limits.toml", "signoff/ulc_top.sources.toml"]
design = "designs/ulc_top.json"
# Tool time-outs doubled: the shift-mode timing audit traces each of the
# 409 ports before and after the exceptions, about 2 s a port at SS with the
# extracted wires, and in top sign-off 8c it had not finished within the
# single time-out of 60 minutes.
patience = 2

[files]
synth = "build/flow/ulc_top/synth/netlist.v"
def = "build/flow/ulc_top/results/asap7/ulc_top/base/6_final.def"
gds = "build/flow/ulc_top/results/asap7/ulc_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/ulc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/ulc_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "ulc_lane"
lef = "build/flow/ulc_lane/abstract/ulc_lane.lef"
gds = "build/flow/ulc_lane/results/asap7/ulc_lane/base/6_final.gds"
lib = { slow = "build/flow/ulc_lane/abstract/ulc_lane_slow.lib", fast = "build/flow/ulc_lane/abstract/ulc_lane_fast.lib", typical = "build/flow/ulc_lane/abstract/ulc_lane_typ.lib" }
model = ["rtl/lane/ulc_lane.sv"]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["core_clk", "rx_clk*", "ring_clk", "scan_clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan chains are swapped in and stitched by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.cfg_request", "u_ring_node.cfg_acknowledge", "u_ring_node.status_request", "u_ring_node.status_acknowledge"]
reason = "toggle handshakes of the top ring node's configuration and status blocks, through ulc_sync"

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
from = ["core_rst_n", "ring_rst_n", "rx_rst*_n"]
to = ["u_core_rst_sync.stage*_n", "u_core_rst_ring_sync.stage*_n", "u_ring_rst_sync.stage*_n", "u_ring_rst_core_sync.stage*_n", "u_rx_rst_core_sync*.stage*_n"]
reason = "raw resets, each through a ulc_reset_sync in every top domain that uses it"

# A lane's reset pins meet its own synchronizers, which the lane's crossings
# check passes; at the top they are macro pins
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n", "rx_rst*_n"]
to = ["u_lane*.core_rst_n", "u_lane*.ring_rst_n", "u_lane*.rx_rst_n"]
reason = "raw resets to the lane pins, each synchronized inside the lane in every domain that uses it"

# Directed runs of the lane parser and the pool word buffer
[[extra_bench]]
top = "ulc_top_tb"
files = ["tb/ulc_top_tb_link.sv", "tb/ulc_top_tb.sv"]
plusargs = ["+test=skipped_cut"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "ulc_top_tb"
files = ["tb/ulc_top_tb_link.sv", "tb/ulc_top_tb.sv"]
plusargs = ["+test=buffer_overflow", "+test=buffer_overflow +seed=85", "+test=buffer_overflow +seed=98",
            "+test=buffer_overflow +seed=111"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "ulc_top_tb"
files = ["tb/ulc_top_tb_link.sv", "tb/ulc_top_tb.sv"]
plusargs = ["+test=buffer_overflow_ppm +seed=108", "+test=buffer_overflow_ppm +seed=388",
            "+test=buffer_overflow_ppm +seed=506"]
timescale = "1ns/1ps"

# Directed runs beyond the design's twelve
[[extra_bench]]
top = "ulc_top_tb"
files = ["tb/ulc_top_tb_link.sv", "tb/ulc_top_tb.sv"]
plusargs = ["+test=carrier_zero"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "ulc_top_tb"
files = ["tb/ulc_top_tb_link.sv", "tb/ulc_top_tb.sv"]
plusargs = ["+test=header_claim"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "ulc_top_tb"
files = ["tb/ulc_top_tb_link.sv", "tb/ulc_top_tb.sv"]
plusargs = ["+test=header_claim_gap"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "ulc_top_tb"
files = ["tb/ulc_top_tb_link.sv", "tb/ulc_top_tb.sv"]
plusargs = ["+test=header_claim_wait"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "ulc_top_tb"
files = ["tb/ulc_top_tb_link.sv", "tb/ulc_top_tb.sv"]
plusargs = ["+test=header_claim_wait_lane0", "+test=header_claim_wait_lane1", "+test=header_claim_wait_lane2"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "ulc_top_tb"
files = ["tb/ulc_top_tb_link.sv", "tb/ulc_top_tb.sv"]
plusargs = ["+test=header_claim_pair"]
timescale = "1ns/1ps"

# Directed runs of the pool's claim rules
[[extra_bench]]
top = "ulc_top_tb"
files = ["tb/ulc_top_tb_link.sv", "tb/ulc_top_tb.sv"]
plusargs = ["+test=sent_twice"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "ulc_top_tb"
files = ["tb/ulc_top_tb_link.sv", "tb/ulc_top_tb.sv"]
plusargs = ["+test=late_lane"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "ulc_top_tb"
files = ["tb/ulc_top_tb_link.sv", "tb/ulc_top_tb.sv"]
plusargs = ["+test=late_lane_short_age"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "ulc_top_tb"
files = ["tb/ulc_top_tb_link.sv", "tb/ulc_top_tb.sv"]
plusargs = ["+test=leader_lost_section"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "ulc_top_tb"
files = ["tb/ulc_top_tb_link.sv", "tb/ulc_top_tb.sv"]
plusargs = ["+test=lane_enters_ahead"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "ulc_top_tb"
files = ["tb/ulc_top_tb_link.sv", "tb/ulc_top_tb.sv"]
plusargs = ["+test=lane_returns_ahead"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "ulc_top_tb"
files = ["tb/ulc_top_tb_link.sv", "tb/ulc_top_tb.sv"]
plusargs = ["+test=cache_wrap"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "ulc_top_tb"
files = ["tb/ulc_top_tb_link.sv", "tb/ulc_top_tb.sv"]
plusargs = ["+test=claimed_time_forgotten"]
timescale = "1ns/1ps"

# Directed runs of the pool's walk
[[extra_bench]]
top = "ulc_top_tb"
files = ["tb/ulc_top_tb_link.sv", "tb/ulc_top_tb.sv"]
plusargs = ["+test=lost_frame"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "ulc_top_tb"
files = ["tb/ulc_top_tb_link.sv", "tb/ulc_top_tb.sv"]
plusargs = ["+test=lost_frames"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "ulc_top_tb"
files = ["tb/ulc_top_tb_link.sv", "tb/ulc_top_tb.sv"]
plusargs = ["+test=lost_frame_backpressure", "+test=lost_frame_backpressure +seed=5"]
timescale = "1ns/1ps"

# Directed runs of the pool's inserts
[[extra_bench]]
top = "ulc_top_tb"
files = ["tb/ulc_top_tb_link.sv", "tb/ulc_top_tb.sv"]
plusargs = ["+test=leader_loss"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "ulc_top_tb"
files = ["tb/ulc_top_tb_link.sv", "tb/ulc_top_tb.sv"]
plusargs = ["+test=insert_after_other"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "ulc_top_tb"
files = ["tb/ulc_top_tb_link.sv", "tb/ulc_top_tb.sv"]
plusargs = ["+test=late_lane_same_time"]
timescale = "1ns/1ps"

# Directed runs of head claims after a search that passed sections
[[extra_bench]]
top = "ulc_top_tb"
files = ["tb/ulc_top_tb_link.sv", "tb/ulc_top_tb.sv"]
plusargs = ["+test=lagging_at_head"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "ulc_top_tb"
files = ["tb/ulc_top_tb_link.sv", "tb/ulc_top_tb.sv"]
plusargs = ["+test=lagging_walk_at_head"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "ulc_top_tb"
files = ["tb/ulc_top_tb_link.sv", "tb/ulc_top_tb.sv"]
plusargs = ["+test=corrupt_frame_id"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "ulc_top_tb"
files = ["tb/ulc_top_tb_link.sv", "tb/ulc_top_tb.sv"]
plusargs = ["+test=paused_stream"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "ulc_top_tb"
files = ["tb/ulc_top_tb_link.sv", "tb/ulc_top_tb.sv"]
plusargs = ["+test=leader_rx_reset"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "ulc_top_tb"
files = ["tb/ulc_top_tb_link.sv", "tb/ulc_top_tb.sv"]
plusargs = ["+test=late_lane_one_time"]
timescale = "1ns/1ps"

# Directed runs checked against the requirement at the leading lane
[[extra_bench]]
top = "ulc_top_tb"
files = ["tb/ulc_top_tb_link.sv", "tb/ulc_top_tb.sv"]
plusargs = ["+test=entering_lane_repeat", "+test=leader_loss_two", "+test=leader_loss_pair_stream",
            "+test=leader_loss_near", "+test=leader_reset_gap", "+test=leader_reset_start",
            "+test=leader_lost_frame_backpressure", "+test=leader_lost_frame_backpressure +seed=2",
            "+test=leader_loss_interleaved"]
timescale = "1ns/1ps"

# Directed runs checked against the requirement after long pauses, with a lane that enters behind
# a loss and with a long frame lost at the leading lane
[[extra_bench]]
top = "ulc_top_tb"
files = ["tb/ulc_top_tb_link.sv", "tb/ulc_top_tb.sv"]
plusargs = ["+test=pause_after_burst", "+test=pause_after_burst_drift", "+test=pause_after_stall",
            "+test=entering_behind_loss", "+test=leader_lost_long_frame", "+test=drift_pause_loss",
            "+test=drift_pause_loss +seed=222", "+test=drift_pause_loss +seed=224"]
timescale = "1ns/1ps"
