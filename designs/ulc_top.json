{
 "top": "ulc_top",
 "files": [
  "rtl/common/ulc_clock_gate.sv",
  "rtl/common/ulc_clock_mux.sv",
  "rtl/common/ulc_reset_sync.sv",
  "rtl/common/ulc_ring_node.sv",
  "rtl/common/ulc_sram_256x128.sv",
  "rtl/common/ulc_sync.sv",
  "rtl/lane/ulc_crc32.sv",
  "rtl/lane/ulc_dmrs_cover.sv",
  "rtl/lane/ulc_dsp_square.sv",
  "rtl/lane/ulc_elastic_buffer.sv",
  "rtl/lane/ulc_expander.sv",
  "rtl/lane/ulc_lane.sv",
  "rtl/lane/ulc_lane_front.sv",
  "rtl/lane/ulc_lane_output.sv",
  "rtl/lane/ulc_noise_meter.sv",
  "rtl/lane/ulc_parser.sv",
  "rtl/lane/ulc_rx_input.sv",
  "rtl/lane/ulc_sample_fifo.sv",
  "rtl/lane/ulc_unpacker.sv",
  "rtl/lane/ulc_weight_requester.sv",
  "rtl/lane/ulc_weighting.sv",
  "rtl/top/ulc_deskew_pool.sv",
  "rtl/top/ulc_mac_formatter.sv",
  "rtl/top/ulc_pool_lane.sv",
  "rtl/top/ulc_pool_pipe.sv",
  "rtl/top/ulc_pool_tail.sv",
  "rtl/top/ulc_reciprocal.sv",
  "rtl/top/ulc_recompressor.sv",
  "rtl/top/ulc_top.sv",
  "rtl/top/ulc_tracker.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.904224,
   "target_ns": 0.904224
  },
  {
   "port": "rx_clk0",
   "period_ns": 2.559744,
   "target_ns": 2.559744
  },
  {
   "port": "rx_clk1",
   "period_ns": 2.559744,
   "target_ns": 2.559744
  },
  {
   "port": "rx_clk2",
   "period_ns": 2.559744,
   "target_ns": 2.559744
  },
  {
   "port": "rx_clk3",
   "period_ns": 2.559744,
   "target_ns": 2.559744
  },
  {
   "port": "ring_clk",
   "period_ns": 5.0,
   "target_ns": 5.0
  },
  {
   "port": "scan_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rx_rst0_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst1_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst2_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst3_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "ulc_top_tb",
  "files": [
   "tb/ulc_top_tb_link.sv",
   "tb/ulc_top_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=spread",
   "+test=one_prb",
   "+test=fields",
   "+test=loss",
   "+test=backpressure",
   "+test=rst_rx",
   "+test=rst_core +verilator+rand+reset+2",
   "+test=rst_ring",
   "+test=ring",
   "+test=bad_frames",
   "+test=random +seed=5"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "model/top.py",
 "macros": [
  "ulc_lane",
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/ulc_top/config.mk",
  "sdc": [
   "sdc/ulc_top.func.sdc"
  ]
 },
 "goal": {
  "figure": "mre_per_s",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
