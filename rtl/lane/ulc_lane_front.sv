// Lane front end: PCS input, elastic buffer, parser, unpacker and expander
module ulc_lane_front #(
  parameter int EB_DEPTH = 16
) (
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic        core_rst_rx,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        rx_rst_core,
  input  logic        scan_en,
  input  logic [63:0] pcs_data,
  input  logic [7:0]  pcs_ctrl,
  input  logic        cfg_enable,
  input  logic [12:0] cfg_pcid_match,
  input  logic [8:0]  cfg_carrier_prb,
  output logic        hdr_valid,
  output logic [7:0]  hdr_frame,
  output logic [3:0]  hdr_subframe,
  output logic [5:0]  hdr_slot,
  output logic [5:0]  hdr_symbol,
  output logic [3:0]  hdr_filter,
  output logic [2:0]  hdr_eaxc,
  output logic [11:0] hdr_section_id,
  output logic        hdr_rb,
  output logic        hdr_sym_inc,
  output logic [9:0]  hdr_start_prb,
  output logic [8:0]  hdr_num_prb,
  output logic [7:0]  hdr_comp_hdr,
  output logic        re_valid,
  output logic [63:0] re_data,
  output logic [8:0]  re_prb,
  output logic        re_prb_first,
  output logic        re_prb_last,
  output logic        re_sec_last,
  output logic        ev_frame_ok,
  output logic        ev_fcs_error,
  output logic        ev_frame_dropped,
  output logic        ev_section,
  output logic        ev_section_truncated,
  output logic        ev_section_skipped,
  output logic        ev_eb_overflow,
  output logic [4:0]  eb_high_water
);

  // Carrier width, at most 274 PRBs
  logic [8:0] carrier_prb;

  always_ff @(posedge core_clk) begin
    carrier_prb <= (cfg_carrier_prb > 9'd274) ? 9'd274 : cfg_carrier_prb;
  end

  // PCS input
  logic [63:0] rx_data;
  logic [7:0]  rx_ctrl;

  ulc_rx_input u_rx_input (
    .rx_clk   (rx_clk),
    .pcs_data (pcs_data),
    .pcs_ctrl (pcs_ctrl),
    .rx_data  (rx_data),
    .rx_ctrl  (rx_ctrl)
  );

  // Elastic buffer
  logic [71:0] read_word;
  logic        read_ready;
  logic        read_enable;

  ulc_elastic_buffer #(
    .EB_DEPTH (EB_DEPTH)
  ) u_elastic_buffer (
    .rx_clk         (rx_clk),
    .rx_rst         (rx_rst),
    .core_rst_rx    (core_rst_rx),
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .rx_rst_core    (rx_rst_core),
    .scan_en        (scan_en),
    .cfg_enable     (cfg_enable),
    .write_data     (rx_data),
    .write_ctrl     (rx_ctrl),
    .read_word      (read_word),
    .read_ready     (read_ready),
    .read_enable    (read_enable),
    .overflow_event (ev_eb_overflow),
    .high_water     (eb_high_water)
  );

  // Parser
  logic        unpacker_ready;
  logic        payload_valid;
  logic [63:0] payload_data;
  logic [2:0]  payload_start;
  logic [3:0]  payload_limit;
  logic        payload_end;
  logic        frame_drop;
  logic [7:0]  frame_id;
  logic [3:0]  frame_subframe;
  logic [5:0]  frame_slot;
  logic [5:0]  frame_symbol;
  logic [3:0]  frame_filter;
  logic [2:0]  frame_eaxc;

  ulc_parser u_parser (
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .rx_rst_core      (rx_rst_core),
    .cfg_enable       (cfg_enable),
    .cfg_pcid_match   (cfg_pcid_match),
    .read_word        (read_word),
    .read_ready       (read_ready),
    .read_enable      (read_enable),
    .unpacker_ready   (unpacker_ready),
    .payload_valid    (payload_valid),
    .payload_data     (payload_data),
    .payload_start    (payload_start),
    .payload_limit    (payload_limit),
    .payload_end      (payload_end),
    .frame_drop       (frame_drop),
    .frame_id         (frame_id),
    .frame_subframe   (frame_subframe),
    .frame_slot       (frame_slot),
    .frame_symbol     (frame_symbol),
    .frame_filter     (frame_filter),
    .frame_eaxc       (frame_eaxc),
    .ev_frame_ok      (ev_frame_ok),
    .ev_frame_dropped (ev_frame_dropped),
    .ev_fcs_error     (ev_fcs_error)
  );

  // Unpacker
  logic        header_valid;
  logic        header_first;
  logic [11:0] header_section_id;
  logic        header_rb;
  logic        header_sym_inc;
  logic [9:0]  header_start_prb;
  logic [8:0]  header_num_prb;
  logic [7:0]  header_comp_hdr;
  logic        header_skip;
  logic        beat_valid;
  logic [35:0] beat_mantissas;
  logic [3:0]  beat_exponent;
  logic [8:0]  beat_prb;
  logic        beat_prb_first;
  logic        beat_prb_last;
  logic        beat_sec_last;
  logic        truncated;

  ulc_unpacker u_unpacker (
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .carrier_prb       (carrier_prb),
    .payload_valid     (payload_valid),
    .payload_data      (payload_data),
    .payload_start     (payload_start),
    .payload_limit     (payload_limit),
    .payload_end       (payload_end),
    .flush             (frame_drop),
    .ready             (unpacker_ready),
    .header_valid      (header_valid),
    .header_first      (header_first),
    .header_section_id (header_section_id),
    .header_rb         (header_rb),
    .header_sym_inc    (header_sym_inc),
    .header_start_prb  (header_start_prb),
    .header_num_prb    (header_num_prb),
    .header_comp_hdr   (header_comp_hdr),
    .header_skip       (header_skip),
    .beat_valid        (beat_valid),
    .beat_mantissas    (beat_mantissas),
    .beat_exponent     (beat_exponent),
    .beat_prb          (beat_prb),
    .beat_prb_first    (beat_prb_first),
    .beat_prb_last     (beat_prb_last),
    .beat_sec_last     (beat_sec_last),
    .truncated         (truncated)
  );

  // Expander
  ulc_expander u_expander (
    .core_clk             (core_clk),
    .core_rst             (core_rst),
    .header_valid         (header_valid),
    .header_first         (header_first),
    .header_section_id    (header_section_id),
    .header_rb            (header_rb),
    .header_sym_inc       (header_sym_inc),
    .header_start_prb     (header_start_prb),
    .header_num_prb       (header_num_prb),
    .header_comp_hdr      (header_comp_hdr),
    .header_skip          (header_skip),
    .header_cancel        (frame_drop),
    .frame_id             (frame_id),
    .frame_subframe       (frame_subframe),
    .frame_slot           (frame_slot),
    .frame_symbol         (frame_symbol),
    .frame_filter         (frame_filter),
    .frame_eaxc           (frame_eaxc),
    .beat_valid           (beat_valid),
    .beat_mantissas       (beat_mantissas),
    .beat_exponent        (beat_exponent),
    .beat_prb             (beat_prb),
    .beat_prb_first       (beat_prb_first),
    .beat_prb_last        (beat_prb_last),
    .beat_sec_last        (beat_sec_last),
    .truncated            (truncated),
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
    .ev_section           (ev_section),
    .ev_section_truncated (ev_section_truncated),
    .ev_section_skipped   (ev_section_skipped)
  );

endmodule
