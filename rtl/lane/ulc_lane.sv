// Lane partition: one radio unit's receive stream in, weighted samples, section
// descriptors, weight requests and noise measurements out to the top
module ulc_lane #(
  parameter int EB_DEPTH = 16
) (
  input  logic        core_clk,
  input  logic        rx_clk,
  input  logic        ring_clk,
  input  logic        core_rst_n,
  input  logic        rx_rst_n,
  input  logic        ring_rst_n,

  input  logic [63:0] pcs_data,
  input  logic [7:0]  pcs_ctrl,

  output logic        smp_valid,
  output logic [63:0] smp_data,
  output logic        smp_prb_first,
  output logic        smp_prb_last,
  output logic        smp_sec_last,

  output logic        sec_valid,
  output logic [7:0]  sec_frame,
  output logic [3:0]  sec_subframe,
  output logic [5:0]  sec_slot,
  output logic [5:0]  sec_symbol,
  output logic [3:0]  sec_filter,
  output logic [2:0]  sec_eaxc,
  output logic [11:0] sec_section_id,
  output logic        sec_rb,
  output logic        sec_sym_inc,
  output logic [9:0]  sec_start_prb,
  output logic [8:0]  sec_num_prb,
  output logic [7:0]  sec_comp_hdr,

  output logic        wreq_valid,
  output logic [2:0]  wreq_eaxc,
  output logic [8:0]  wreq_prb,
  input  logic        wrsp_valid,
  input  logic [15:0] wrsp_weight,

  output logic        meas_valid,
  output logic [2:0]  meas_eaxc,
  output logic [8:0]  meas_prb,
  output logic [15:0] meas_power,
  output logic        meas_kind,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [2:0]  scan_in,
  output logic [2:0]  scan_out
);

  // Chains are stitched in the layout flow, which connects scan_in
  assign scan_out = 3'b000;

  // Resets, each synchronized on every clock that uses it
  logic core_rst;
  logic rx_rst;
  logic ring_rst;
  logic rx_rst_core;
  logic core_rst_rx;
  logic core_rst_ring;
  logic ring_rst_core;

  ulc_reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst)
  );

  ulc_reset_sync u_rx_rst_sync (
    .clk       (rx_clk),
    .rst_n_in  (rx_rst_n),
    .scan_mode (scan_mode),
    .rst       (rx_rst)
  );

  ulc_reset_sync u_ring_rst_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst       (ring_rst)
  );

  ulc_reset_sync u_rx_rst_core_sync (
    .clk       (core_clk),
    .rst_n_in  (rx_rst_n),
    .scan_mode (scan_mode),
    .rst       (rx_rst_core)
  );

  ulc_reset_sync u_core_rst_rx_sync (
    .clk       (rx_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst_rx)
  );

  ulc_reset_sync u_core_rst_ring_sync (
    .clk       (ring_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst_ring)
  );

  ulc_reset_sync u_ring_rst_core_sync (
    .clk       (core_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst       (ring_rst_core)
  );

  // Registers
  localparam int CFG_BYTES = 15;
  localparam int STAT_BYTES = 18;
  localparam logic [8*CFG_BYTES-1:0] CFG_RESET = {
    8'h08,          // 0x0E MEAS_SHIFT
    8'h00,          // 0x0D N_SCID
    8'h00, 8'h00,   // 0x0C, 0x0B N_ID
    8'h08, 8'h04,   // 0x0A, 0x09 DMRS_MASK
    8'h01, 8'h11,   // 0x08, 0x07 GUARD_HI 273
    8'h00, 8'h00,   // 0x06, 0x05 GUARD_LO
    8'h01, 8'h11,   // 0x04, 0x03 CARRIER_PRB 273
    8'h00, 8'h00,   // 0x02, 0x01 PCID_MATCH
    8'h00           // 0x00 CTRL
  };

  logic [8*CFG_BYTES-1:0]  cfg_core;
  logic [8*STAT_BYTES-1:0] stat_core;

  ulc_ring_node #(
    .CFG_BYTES  (CFG_BYTES),
    .STAT_BYTES (STAT_BYTES),
    .CFG_RESET  (CFG_RESET)
  ) u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .core_rst_ring  (core_rst_ring),
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .ring_rst_core  (ring_rst_core),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .cfg_core       (cfg_core),
    .stat_core      (stat_core)
  );

  logic        cfg_enable;
  logic [12:0] cfg_pcid_match;
  logic [8:0]  cfg_carrier_prb;
  logic [15:0] cfg_guard_lo;
  logic [15:0] cfg_guard_hi;
  logic [15:0] cfg_dmrs_mask;
  logic [15:0] cfg_n_id;
  logic        cfg_n_scid;
  logic [4:0]  cfg_meas_shift;

  assign cfg_enable = cfg_core[0];
  assign cfg_pcid_match = {cfg_core[15:8], cfg_core[23:19]};
  assign cfg_carrier_prb = {cfg_core[32], cfg_core[31:24]};
  assign cfg_guard_lo = cfg_core[55:40];
  assign cfg_guard_hi = cfg_core[71:56];
  assign cfg_dmrs_mask = cfg_core[87:72];
  assign cfg_n_id = cfg_core[103:88];
  assign cfg_n_scid = cfg_core[104];
  assign cfg_meas_shift = cfg_core[116:112];

  // Receive path up to expanded samples
  logic        hdr_valid;
  logic [7:0]  hdr_frame;
  logic [3:0]  hdr_subframe;
  logic [5:0]  hdr_slot;
  logic [5:0]  hdr_symbol;
  logic [3:0]  hdr_filter;
  logic [2:0]  hdr_eaxc;
  logic [11:0] hdr_section_id;
  logic        hdr_rb;
  logic        hdr_sym_inc;
  logic [9:0]  hdr_start_prb;
  logic [8:0]  hdr_num_prb;
  logic [7:0]  hdr_comp_hdr;
  logic        re_valid;
  logic [63:0] re_data;
  logic [8:0]  re_prb;
  logic        re_prb_first;
  logic        re_prb_last;
  logic        re_sec_last;
  logic        ev_frame_ok;
  logic        ev_fcs_error;
  logic        ev_frame_dropped;
  logic        ev_section_truncated;
  logic        ev_section_skipped;
  logic        ev_eb_overflow;
  logic [4:0]  eb_high_water;

  ulc_lane_front #(
    .EB_DEPTH (EB_DEPTH)
  ) u_front (
    .rx_clk               (rx_clk),
    .rx_rst               (rx_rst),
    .core_rst_rx          (core_rst_rx),
    .core_clk             (core_clk),
    .core_rst             (core_rst),
    .rx_rst_core          (rx_rst_core),
    .scan_en              (scan_en),
    .pcs_data             (pcs_data),
    .pcs_ctrl             (pcs_ctrl),
    .cfg_enable           (cfg_enable),
    .cfg_pcid_match       (cfg_pcid_match),
    .cfg_carrier_prb      (cfg_carrier_prb),
    .hdr_valid            (hdr_valid),
    .hdr_frame            (hdr_frame),
    .hdr_subframe         (hdr_subframe),
    .hdr_slot             (hdr_slot),
    .hdr_symbol           (hdr_symbol),
    .hdr_filter           (hdr_filter),
    .hdr_eaxc             (hdr_eaxc),
    .hdr_section_id       (hdr_section_id),
    .hdr_rb               (hdr_rb),
    .hdr_sym_inc          (hdr_sym_inc),
    .hdr_start_prb        (hdr_start_prb),
    .hdr_num_prb          (hdr_num_prb),
    .hdr_comp_hdr         (hdr_comp_hdr),
    .re_valid             (re_valid),
    .re_data              (re_data),
    .re_prb               (re_prb),
    .re_prb_first         (re_prb_first),
    .re_prb_last          (re_prb_last),
    .re_sec_last          (re_sec_last),
    .ev_frame_ok          (ev_frame_ok),
    .ev_fcs_error         (ev_fcs_error),
    .ev_frame_dropped     (ev_frame_dropped),
    // SECTIONS counts the descriptors that leave the lane instead
    .ev_section           (),
    .ev_section_truncated (ev_section_truncated),
    .ev_section_skipped   (ev_section_skipped),
    .ev_eb_overflow       (ev_eb_overflow),
    .eb_high_water        (eb_high_water)
  );

  // DMRS cover and noise meter
  logic       pilot_valid;
  logic       pilot_sec_first;
  logic       pilot_prb_first;
  logic [1:0] pilot_cover;
  logic       meter_valid;
  logic [2:0] meter_eaxc;
  logic [8:0] meter_prb;
  logic [15:0] meter_power;
  logic       meter_kind;

  ulc_dmrs_cover u_dmrs_cover (
    .clk             (core_clk),
    .rst             (core_rst),
    .hdr_valid       (hdr_valid),
    .hdr_subframe    (hdr_subframe),
    .hdr_slot        (hdr_slot),
    .hdr_symbol      (hdr_symbol),
    .hdr_start_prb   (hdr_start_prb[8:0]),
    .hdr_rb          (hdr_rb),
    .cfg_n_id        (cfg_n_id),
    .cfg_n_scid      (cfg_n_scid),
    .pilot_valid     (pilot_valid),
    .pilot_sec_first (pilot_sec_first),
    .pilot_prb_first (pilot_prb_first),
    .pilot_cover     (pilot_cover)
  );

  ulc_noise_meter u_noise_meter (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .hdr_valid       (hdr_valid),
    .hdr_eaxc        (hdr_eaxc),
    .hdr_symbol      (hdr_symbol),
    .re_valid        (re_valid),
    .re_data         (re_data),
    .re_prb          (re_prb),
    .re_prb_first    (re_prb_first),
    .re_prb_last     (re_prb_last),
    .re_sec_last     (re_sec_last),
    .cfg_dmrs_mask   (cfg_dmrs_mask),
    .cfg_guard_lo    (cfg_guard_lo),
    .cfg_guard_hi    (cfg_guard_hi),
    .cfg_meas_shift  (cfg_meas_shift),
    .pilot_valid     (pilot_valid),
    .pilot_sec_first (pilot_sec_first),
    .pilot_prb_first (pilot_prb_first),
    .pilot_cover     (pilot_cover),
    .meas_valid      (meter_valid),
    .meas_eaxc       (meter_eaxc),
    .meas_prb        (meter_prb),
    .meas_power      (meter_power),
    .meas_kind       (meter_kind)
  );

  // Sample FIFO, weight requests and weighting
  logic        section_valid;
  logic [2:0]  section_eaxc;
  logic [8:0]  section_start_prb;
  logic        section_rb;
  logic [8:0]  section_num_prb;
  logic        section_take;
  logic        weight_valid;
  logic [15:0] weight_value;
  logic        weight_used;
  logic        request_valid;
  logic [2:0]  request_eaxc;
  logic [8:0]  request_prb;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic [15:0] beat_weight;
  logic        beat_zero;
  logic        beat_prb_first;
  logic        beat_prb_last;
  logic        beat_sec_last;
  logic        descriptor_valid;
  logic [7:0]  descriptor_frame;
  logic [3:0]  descriptor_subframe;
  logic [5:0]  descriptor_slot;
  logic [5:0]  descriptor_symbol;
  logic [3:0]  descriptor_filter;
  logic [2:0]  descriptor_eaxc;
  logic [11:0] descriptor_section_id;
  logic        descriptor_rb;
  logic        descriptor_sym_inc;
  logic [9:0]  descriptor_start_prb;
  logic [8:0]  descriptor_num_prb;
  logic [7:0]  descriptor_comp_hdr;
  logic        weighted_valid;
  logic [63:0] weighted_data;
  logic        weighted_prb_first;
  logic        weighted_prb_last;
  logic        weighted_sec_last;

  logic        beat_drop;

  ulc_sample_fifo u_sample_fifo (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .hdr_valid         (hdr_valid),
    .hdr_frame         (hdr_frame),
    .hdr_subframe      (hdr_subframe),
    .hdr_slot          (hdr_slot),
    .hdr_symbol        (hdr_symbol),
    .hdr_filter        (hdr_filter),
    .hdr_eaxc          (hdr_eaxc),
    .hdr_section_id    (hdr_section_id),
    .hdr_rb            (hdr_rb),
    .hdr_sym_inc       (hdr_sym_inc),
    .hdr_start_prb     (hdr_start_prb),
    .hdr_num_prb       (hdr_num_prb),
    .hdr_comp_hdr      (hdr_comp_hdr),
    .re_valid          (re_valid),
    .re_data           (re_data),
    .re_sec_last       (re_sec_last),
    .section_valid     (section_valid),
    .section_eaxc      (section_eaxc),
    .section_start_prb (section_start_prb),
    .section_rb        (section_rb),
    .section_num_prb   (section_num_prb),
    .section_take      (section_take),
    .weight_valid      (weight_valid),
    .weight_value      (weight_value),
    .weight_used       (weight_used),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_weight       (beat_weight),
    .beat_zero         (beat_zero),
    .beat_prb_first    (beat_prb_first),
    .beat_prb_last     (beat_prb_last),
    .beat_sec_last     (beat_sec_last),
    .sec_valid         (descriptor_valid),
    .sec_frame         (descriptor_frame),
    .sec_subframe      (descriptor_subframe),
    .sec_slot          (descriptor_slot),
    .sec_symbol        (descriptor_symbol),
    .sec_filter        (descriptor_filter),
    .sec_eaxc          (descriptor_eaxc),
    .sec_section_id    (descriptor_section_id),
    .sec_rb            (descriptor_rb),
    .sec_sym_inc       (descriptor_sym_inc),
    .sec_start_prb     (descriptor_start_prb),
    .sec_num_prb       (descriptor_num_prb),
    .sec_comp_hdr      (descriptor_comp_hdr),
    .beat_drop         (beat_drop)
  );

  ulc_weight_requester u_weight_requester (
    .clk               (core_clk),
    .rst               (core_rst),
    .section_valid     (section_valid),
    .section_eaxc      (section_eaxc),
    .section_start_prb (section_start_prb),
    .section_rb        (section_rb),
    .section_num_prb   (section_num_prb),
    .section_take      (section_take),
    .weight_used       (weight_used),
    .req_valid         (request_valid),
    .req_eaxc          (request_eaxc),
    .req_prb           (request_prb)
  );

  ulc_weighting u_weighting (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_weight    (beat_weight),
    .beat_zero      (beat_zero),
    .beat_prb_first (beat_prb_first),
    .beat_prb_last  (beat_prb_last),
    .beat_sec_last  (beat_sec_last),
    .smp_valid      (weighted_valid),
    .smp_data       (weighted_data),
    .smp_prb_first  (weighted_prb_first),
    .smp_prb_last   (weighted_prb_last),
    .smp_sec_last   (weighted_sec_last)
  );

  // Port registers
  ulc_lane_output u_lane_output (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .smp_valid_in      (weighted_valid),
    .smp_data_in       (weighted_data),
    .smp_prb_first_in  (weighted_prb_first),
    .smp_prb_last_in   (weighted_prb_last),
    .smp_sec_last_in   (weighted_sec_last),
    .sec_valid_in      (descriptor_valid),
    .sec_frame_in      (descriptor_frame),
    .sec_subframe_in   (descriptor_subframe),
    .sec_slot_in       (descriptor_slot),
    .sec_symbol_in     (descriptor_symbol),
    .sec_filter_in     (descriptor_filter),
    .sec_eaxc_in       (descriptor_eaxc),
    .sec_section_id_in (descriptor_section_id),
    .sec_rb_in         (descriptor_rb),
    .sec_sym_inc_in    (descriptor_sym_inc),
    .sec_start_prb_in  (descriptor_start_prb),
    .sec_num_prb_in    (descriptor_num_prb),
    .sec_comp_hdr_in   (descriptor_comp_hdr),
    .wreq_valid_in     (request_valid),
    .wreq_eaxc_in      (request_eaxc),
    .wreq_prb_in       (request_prb),
    .meas_valid_in     (meter_valid),
    .meas_eaxc_in      (meter_eaxc),
    .meas_prb_in       (meter_prb),
    .meas_power_in     (meter_power),
    .meas_kind_in      (meter_kind),
    .wrsp_valid_out    (weight_valid),
    .wrsp_weight_out   (weight_value),
    .smp_valid         (smp_valid),
    .smp_data          (smp_data),
    .smp_prb_first     (smp_prb_first),
    .smp_prb_last      (smp_prb_last),
    .smp_sec_last      (smp_sec_last),
    .sec_valid         (sec_valid),
    .sec_frame         (sec_frame),
    .sec_subframe      (sec_subframe),
    .sec_slot          (sec_slot),
    .sec_symbol        (sec_symbol),
    .sec_filter        (sec_filter),
    .sec_eaxc          (sec_eaxc),
    .sec_section_id    (sec_section_id),
    .sec_rb            (sec_rb),
    .sec_sym_inc       (sec_sym_inc),
    .sec_start_prb     (sec_start_prb),
    .sec_num_prb       (sec_num_prb),
    .sec_comp_hdr      (sec_comp_hdr),
    .wreq_valid        (wreq_valid),
    .wreq_eaxc         (wreq_eaxc),
    .wreq_prb          (wreq_prb),
    .wrsp_valid        (wrsp_valid),
    .wrsp_weight       (wrsp_weight),
    .meas_valid        (meas_valid),
    .meas_eaxc         (meas_eaxc),
    .meas_prb          (meas_prb),
    .meas_power        (meas_power),
    .meas_kind         (meas_kind)
  );

  // Status counters, 16 bits, wrapping
  localparam int COUNTERS = 8;

  logic [COUNTERS-1:0] count_event;
  logic [15:0]         counter [COUNTERS];

  assign count_event = {beat_drop, ev_section_skipped, ev_eb_overflow, ev_section_truncated, sec_valid,
                        ev_frame_dropped, ev_fcs_error, ev_frame_ok};

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (core_rst)
        counter[i] <= 16'd0;
      else if (count_event[i])
        counter[i] <= counter[i] + 16'd1;
    end
  end

  // 0x80 to 0x8B six counters, 0x8C high-water mark, 0x8E skipped sections, 0x90 sample drops
  assign stat_core = {counter[7], counter[6], 8'h00, 8'(eb_high_water), counter[5], counter[4], counter[3], counter[2],
                      counter[1], counter[0]};

endmodule
