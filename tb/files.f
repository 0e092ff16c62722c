tb/models/AO22x2_ASAP7_75t_L.sv
tb/models/ICGx1_ASAP7_75t_L.sv
tb/models/INVx1_ASAP7_75t_L.sv
tb/models/fakeram_256x128.sv
rtl/common/ulc_clock_gate.sv
rtl/common/ulc_clock_mux.sv
rtl/common/ulc_reset_sync.sv
rtl/common/ulc_ring_node.sv
rtl/common/ulc_sram_256x128.sv
rtl/common/ulc_sync.sv
rtl/lane/ulc_crc32.sv
rtl/lane/ulc_dmrs_cover.sv
rtl/lane/ulc_dsp_square.sv
rtl/lane/ulc_elastic_buffer.sv
rtl/lane/ulc_expander.sv
rtl/lane/ulc_lane.sv
rtl/lane/ulc_lane_front.sv
rtl/lane/ulc_lane_output.sv
rtl/lane/ulc_noise_meter.sv
rtl/lane/ulc_parser.sv
rtl/lane/ulc_rx_input.sv
rtl/lane/ulc_sample_fifo.sv
rtl/lane/ulc_unpacker.sv
rtl/lane/ulc_weight_requester.sv
rtl/lane/ulc_weighting.sv
rtl/top/ulc_deskew_pool.sv
rtl/top/ulc_mac_formatter.sv
rtl/top/ulc_pool_lane.sv
rtl/top/ulc_pool_pipe.sv
rtl/top/ulc_pool_tail.sv
rtl/top/ulc_reciprocal.sv
rtl/top/ulc_recompressor.sv
rtl/top/ulc_top.sv
rtl/top/ulc_tracker.sv
tb/ulc_top_tb_link.sv
tb/ulc_top_tb.sv
