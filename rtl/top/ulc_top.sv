// Parquetry-ULC top level.
// Clock roots take scan_clk in shift mode, every raw reset is synchronized here for the
// top's own logic, with the core reset copied once more for each region, and the four
// lanes pass their outputs through one register stage on the top side before the pool
// and the trackers use them. The ring runs from ring_in through lanes 0 to 3 and the
// top's node to ring_out.
module ulc_top (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rx_clk0,
  input  logic        rx_clk1,
  input  logic        rx_clk2,
  input  logic        rx_clk3,
  input  logic        rx_rst0_n,
  input  logic        rx_rst1_n,
  input  logic        rx_rst2_n,
  input  logic        rx_rst3_n,
  input  logic [63:0] pcs0_data,
  input  logic [7:0]  pcs0_ctrl,
  input  logic [63:0] pcs1_data,
  input  logic [7:0]  pcs1_ctrl,
  input  logic [63:0] pcs2_data,
  input  logic [7:0]  pcs2_ctrl,
  input  logic [63:0] pcs3_data,
  input  logic [7:0]  pcs3_ctrl,
  output logic [63:0] mac_data,
  output logic [7:0]  mac_keep,
  output logic        mac_last,
  output logic        mac_valid,
  input  logic        mac_ready,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [13:0] scan_in,
  output logic [13:0] scan_out
);

  // Clock roots
  logic              core_clock;
  logic              ring_clock;
  logic [3:0]        rx_clock;
  logic [3:0]        rx_clock_port;
  logic [3:0]        rx_rst_n_port;

  assign rx_clock_port = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign rx_rst_n_port = {rx_rst3_n, rx_rst2_n, rx_rst1_n, rx_rst0_n};

  ulc_clock_mux u_core_clock_mux (
    .clk_func    (core_clk),
    .clk_scan    (scan_clk),
    .select_scan (scan_mode),
    .clk_out     (core_clock)
  );

  ulc_clock_mux u_ring_clock_mux (
    .clk_func    (ring_clk),
    .clk_scan    (scan_clk),
    .select_scan (scan_mode),
    .clk_out     (ring_clock)
  );

  ulc_clock_mux u_rx_clock_mux0 (
    .clk_func    (rx_clock_port[0]),
    .clk_scan    (scan_clk),
    .select_scan (scan_mode),
    .clk_out     (rx_clock[0])
  );

  ulc_clock_mux u_rx_clock_mux1 (
    .clk_func    (rx_clock_port[1]),
    .clk_scan    (scan_clk),
    .select_scan (scan_mode),
    .clk_out     (rx_clock[1])
  );

  ulc_clock_mux u_rx_clock_mux2 (
    .clk_func    (rx_clock_port[2]),
    .clk_scan    (scan_clk),
    .select_scan (scan_mode),
    .clk_out     (rx_clock[2])
  );

  ulc_clock_mux u_rx_clock_mux3 (
    .clk_func    (rx_clock_port[3]),
    .clk_scan    (scan_clk),
    .select_scan (scan_mode),
    .clk_out     (rx_clock[3])
  );

  // Resets of the top's own logic
  logic              core_rst;
  logic              ring_rst;
  logic              core_rst_ring;
  logic              ring_rst_core;
  logic [3:0]        rx_rst_core;

  ulc_reset_sync u_core_rst_sync (
    .clk       (core_clock),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst)
  );

  ulc_reset_sync u_ring_rst_sync (
    .clk       (ring_clock),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst       (ring_rst)
  );

  ulc_reset_sync u_core_rst_ring_sync (
    .clk       (ring_clock),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst_ring)
  );

  ulc_reset_sync u_ring_rst_core_sync (
    .clk       (core_clock),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst       (ring_rst_core)
  );

  ulc_reset_sync u_rx_rst_core_sync0 (
    .clk       (core_clock),
    .rst_n_in  (rx_rst_n_port[0]),
    .scan_mode (scan_mode),
    .rst       (rx_rst_core[0])
  );

  ulc_reset_sync u_rx_rst_core_sync1 (
    .clk       (core_clock),
    .rst_n_in  (rx_rst_n_port[1]),
    .scan_mode (scan_mode),
    .rst       (rx_rst_core[1])
  );

  ulc_reset_sync u_rx_rst_core_sync2 (
    .clk       (core_clock),
    .rst_n_in  (rx_rst_n_port[2]),
    .scan_mode (scan_mode),
    .rst       (rx_rst_core[2])
  );

  ulc_reset_sync u_rx_rst_core_sync3 (
    .clk       (core_clock),
    .rst_n_in  (rx_rst_n_port[3]),
    .scan_mode (scan_mode),
    .rst       (rx_rst_core[3])
  );

  // Core reset copies
  // The synchronized core reset reaches the units through one register per
  // region, so no single net carries it across the die to every load. Every
  // unit therefore enters and leaves reset one cycle after the synchronizer,
  // all in the same cycle. mac_valid is also cleared by the synchronizer
  // itself, so it still falls in the first cycle of reset.
  logic [3:0]        lane_core_rst;
  logic              pool_core_rst;
  logic              output_core_rst;
  logic              node_core_rst;

  always_ff @(posedge core_clock) begin
    lane_core_rst   <= {4{core_rst}};
    pool_core_rst   <= core_rst;
    output_core_rst <= core_rst;
    node_core_rst   <= core_rst;
  end

  // Lane ports
  logic [3:0]        lane_smp_valid;
  logic [3:0][63:0]  lane_smp_data;
  logic [3:0]        lane_smp_prb_first;
  logic [3:0]        lane_smp_prb_last;
  logic [3:0]        lane_smp_sec_last;
  logic [3:0]        lane_sec_valid;
  logic [3:0][7:0]   lane_sec_frame;
  logic [3:0][3:0]   lane_sec_subframe;
  logic [3:0][5:0]   lane_sec_slot;
  logic [3:0][5:0]   lane_sec_symbol;
  logic [3:0][3:0]   lane_sec_filter;
  logic [3:0][2:0]   lane_sec_eaxc;
  logic [3:0][11:0]  lane_sec_section_id;
  logic [3:0]        lane_sec_rb;
  logic [3:0][9:0]   lane_sec_start_prb;
  logic [3:0][8:0]   lane_sec_num_prb;
  logic [3:0]        lane_wreq_valid;
  logic [3:0][2:0]   lane_wreq_eaxc;
  logic [3:0][8:0]   lane_wreq_prb;
  logic [3:0]        lane_wrsp_valid;
  logic [3:0][15:0]  lane_wrsp_weight;
  logic [3:0]        lane_meas_valid;
  logic [3:0][2:0]   lane_meas_eaxc;
  logic [3:0][8:0]   lane_meas_prb;
  logic [3:0][15:0]  lane_meas_power;
  logic [4:0][7:0]   ring_link_data;
  logic [4:0]        ring_link_frame;
  logic [3:0][63:0]  pcs_data_port;
  logic [3:0][7:0]   pcs_ctrl_port;
  logic [3:0][2:0]   lane_scan_out;

  assign ring_link_data[0] = ring_in_data;
  assign ring_link_frame[0] = ring_in_frame;

  assign pcs_data_port[0] = pcs0_data;
  assign pcs_ctrl_port[0] = pcs0_ctrl;
  assign pcs_data_port[1] = pcs1_data;
  assign pcs_ctrl_port[1] = pcs1_ctrl;
  assign pcs_data_port[2] = pcs2_data;
  assign pcs_ctrl_port[2] = pcs2_ctrl;
  assign pcs_data_port[3] = pcs3_data;
  assign pcs_ctrl_port[3] = pcs3_ctrl;

  // Lanes
  // meas_kind stays open because both kinds update the estimate alike, and the output
  // header sets symInc and udCompHdr itself.
  ulc_lane u_lane0 (
    .core_clk       (core_clock),
    .rx_clk         (rx_clock[0]),
    .ring_clk       (ring_clock),
    .core_rst_n     (core_rst_n),
    .rx_rst_n       (rx_rst_n_port[0]),
    .ring_rst_n     (ring_rst_n),
    .pcs_data       (pcs_data_port[0]),
    .pcs_ctrl       (pcs_ctrl_port[0]),
    .smp_valid      (lane_smp_valid[0]),
    .smp_data       (lane_smp_data[0]),
    .smp_prb_first  (lane_smp_prb_first[0]),
    .smp_prb_last   (lane_smp_prb_last[0]),
    .smp_sec_last   (lane_smp_sec_last[0]),
    .sec_valid      (lane_sec_valid[0]),
    .sec_frame      (lane_sec_frame[0]),
    .sec_subframe   (lane_sec_subframe[0]),
    .sec_slot       (lane_sec_slot[0]),
    .sec_symbol     (lane_sec_symbol[0]),
    .sec_filter     (lane_sec_filter[0]),
    .sec_eaxc       (lane_sec_eaxc[0]),
    .sec_section_id (lane_sec_section_id[0]),
    .sec_rb         (lane_sec_rb[0]),
    .sec_sym_inc    (),
    .sec_start_prb  (lane_sec_start_prb[0]),
    .sec_num_prb    (lane_sec_num_prb[0]),
    .sec_comp_hdr   (),
    .wreq_valid     (lane_wreq_valid[0]),
    .wreq_eaxc      (lane_wreq_eaxc[0]),
    .wreq_prb       (lane_wreq_prb[0]),
    .wrsp_valid     (lane_wrsp_valid[0]),
    .wrsp_weight    (lane_wrsp_weight[0]),
    .meas_valid     (lane_meas_valid[0]),
    .meas_eaxc      (lane_meas_eaxc[0]),
    .meas_prb       (lane_meas_prb[0]),
    .meas_power     (lane_meas_power[0]),
    .meas_kind      (),
    .ring_in_data   (ring_link_data[0]),
    .ring_in_frame  (ring_link_frame[0]),
    .ring_out_data  (ring_link_data[1]),
    .ring_out_frame (ring_link_frame[1]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[2:0]),
    .scan_out       (lane_scan_out[0])
  );

  ulc_lane u_lane1 (
    .core_clk       (core_clock),
    .rx_clk         (rx_clock[1]),
    .ring_clk       (ring_clock),
    .core_rst_n     (core_rst_n),
    .rx_rst_n       (rx_rst_n_port[1]),
    .ring_rst_n     (ring_rst_n),
    .pcs_data       (pcs_data_port[1]),
    .pcs_ctrl       (pcs_ctrl_port[1]),
    .smp_valid      (lane_smp_valid[1]),
    .smp_data       (lane_smp_data[1]),
    .smp_prb_first  (lane_smp_prb_first[1]),
    .smp_prb_last   (lane_smp_prb_last[1]),
    .smp_sec_last   (lane_smp_sec_last[1]),
    .sec_valid      (lane_sec_valid[1]),
    .sec_frame      (lane_sec_frame[1]),
    .sec_subframe   (lane_sec_subframe[1]),
    .sec_slot       (lane_sec_slot[1]),
    .sec_symbol     (lane_sec_symbol[1]),
    .sec_filter     (lane_sec_filter[1]),
    .sec_eaxc       (lane_sec_eaxc[1]),
    .sec_section_id (lane_sec_section_id[1]),
    .sec_rb         (lane_sec_rb[1]),
    .sec_sym_inc    (),
    .sec_start_prb  (lane_sec_start_prb[1]),
    .sec_num_prb    (lane_sec_num_prb[1]),
    .sec_comp_hdr   (),
    .wreq_valid     (lane_wreq_valid[1]),
    .wreq_eaxc      (lane_wreq_eaxc[1]),
    .wreq_prb       (lane_wreq_prb[1]),
    .wrsp_valid     (lane_wrsp_valid[1]),
    .wrsp_weight    (lane_wrsp_weight[1]),
    .meas_valid     (lane_meas_valid[1]),
    .meas_eaxc      (lane_meas_eaxc[1]),
    .meas_prb       (lane_meas_prb[1]),
    .meas_power     (lane_meas_power[1]),
    .meas_kind      (),
    .ring_in_data   (ring_link_data[1]),
    .ring_in_frame  (ring_link_frame[1]),
    .ring_out_data  (ring_link_data[2]),
    .ring_out_frame (ring_link_frame[2]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:3]),
    .scan_out       (lane_scan_out[1])
  );

  ulc_lane u_lane2 (
    .core_clk       (core_clock),
    .rx_clk         (rx_clock[2]),
    .ring_clk       (ring_clock),
    .core_rst_n     (core_rst_n),
    .rx_rst_n       (rx_rst_n_port[2]),
    .ring_rst_n     (ring_rst_n),
    .pcs_data       (pcs_data_port[2]),
    .pcs_ctrl       (pcs_ctrl_port[2]),
    .smp_valid      (lane_smp_valid[2]),
    .smp_data       (lane_smp_data[2]),
    .smp_prb_first  (lane_smp_prb_first[2]),
    .smp_prb_last   (lane_smp_prb_last[2]),
    .smp_sec_last   (lane_smp_sec_last[2]),
    .sec_valid      (lane_sec_valid[2]),
    .sec_frame      (lane_sec_frame[2]),
    .sec_subframe   (lane_sec_subframe[2]),
    .sec_slot       (lane_sec_slot[2]),
    .sec_symbol     (lane_sec_symbol[2]),
    .sec_filter     (lane_sec_filter[2]),
    .sec_eaxc       (lane_sec_eaxc[2]),
    .sec_section_id (lane_sec_section_id[2]),
    .sec_rb         (lane_sec_rb[2]),
    .sec_sym_inc    (),
    .sec_start_prb  (lane_sec_start_prb[2]),
    .sec_num_prb    (lane_sec_num_prb[2]),
    .sec_comp_hdr   (),
    .wreq_valid     (lane_wreq_valid[2]),
    .wreq_eaxc      (lane_wreq_eaxc[2]),
    .wreq_prb       (lane_wreq_prb[2]),
    .wrsp_valid     (lane_wrsp_valid[2]),
    .wrsp_weight    (lane_wrsp_weight[2]),
    .meas_valid     (lane_meas_valid[2]),
    .meas_eaxc      (lane_meas_eaxc[2]),
    .meas_prb       (lane_meas_prb[2]),
    .meas_power     (lane_meas_power[2]),
    .meas_kind      (),
    .ring_in_data   (ring_link_data[2]),
    .ring_in_frame  (ring_link_frame[2]),
    .ring_out_data  (ring_link_data[3]),
    .ring_out_frame (ring_link_frame[3]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[8:6]),
    .scan_out       (lane_scan_out[2])
  );

  ulc_lane u_lane3 (
    .core_clk       (core_clock),
    .rx_clk         (rx_clock[3]),
    .ring_clk       (ring_clock),
    .core_rst_n     (core_rst_n),
    .rx_rst_n       (rx_rst_n_port[3]),
    .ring_rst_n     (ring_rst_n),
    .pcs_data       (pcs_data_port[3]),
    .pcs_ctrl       (pcs_ctrl_port[3]),
    .smp_valid      (lane_smp_valid[3]),
    .smp_data       (lane_smp_data[3]),
    .smp_prb_first  (lane_smp_prb_first[3]),
    .smp_prb_last   (lane_smp_prb_last[3]),
    .smp_sec_last   (lane_smp_sec_last[3]),
    .sec_valid      (lane_sec_valid[3]),
    .sec_frame      (lane_sec_frame[3]),
    .sec_subframe   (lane_sec_subframe[3]),
    .sec_slot       (lane_sec_slot[3]),
    .sec_symbol     (lane_sec_symbol[3]),
    .sec_filter     (lane_sec_filter[3]),
    .sec_eaxc       (lane_sec_eaxc[3]),
    .sec_section_id (lane_sec_section_id[3]),
    .sec_rb         (lane_sec_rb[3]),
    .sec_sym_inc    (),
    .sec_start_prb  (lane_sec_start_prb[3]),
    .sec_num_prb    (lane_sec_num_prb[3]),
    .sec_comp_hdr   (),
    .wreq_valid     (lane_wreq_valid[3]),
    .wreq_eaxc      (lane_wreq_eaxc[3]),
    .wreq_prb       (lane_wreq_prb[3]),
    .wrsp_valid     (lane_wrsp_valid[3]),
    .wrsp_weight    (lane_wrsp_weight[3]),
    .meas_valid     (lane_meas_valid[3]),
    .meas_eaxc      (lane_meas_eaxc[3]),
    .meas_prb       (lane_meas_prb[3]),
    .meas_power     (lane_meas_power[3]),
    .meas_kind      (),
    .ring_in_data   (ring_link_data[3]),
    .ring_in_frame  (ring_link_frame[3]),
    .ring_out_data  (ring_link_data[4]),
    .ring_out_frame (ring_link_frame[4]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:9]),
    .scan_out       (lane_scan_out[3])
  );

  // Boundary registers on the top side of the lane ports
  // The tracker's last register drives the lane's wrsp port and is that port's
  // boundary register.
  logic [3:0]        top_smp_valid;
  logic [3:0][63:0]  top_smp_data;
  logic [3:0]        top_smp_prb_first;
  logic [3:0]        top_smp_prb_last;
  logic [3:0]        top_smp_sec_last;
  logic [3:0]        top_sec_valid;
  logic [3:0][7:0]   top_sec_frame;
  logic [3:0][3:0]   top_sec_subframe;
  logic [3:0][5:0]   top_sec_slot;
  logic [3:0][5:0]   top_sec_symbol;
  logic [3:0][3:0]   top_sec_filter;
  logic [3:0][2:0]   top_sec_eaxc;
  logic [3:0][11:0]  top_sec_section_id;
  logic [3:0]        top_sec_rb;
  logic [3:0][9:0]   top_sec_start_prb;
  logic [3:0][8:0]   top_sec_num_prb;
  logic [3:0]        top_wreq_valid;
  logic [3:0][2:0]   top_wreq_eaxc;
  logic [3:0][8:0]   top_wreq_prb;
  logic [3:0]        top_meas_valid;
  logic [3:0][2:0]   top_meas_eaxc;
  logic [3:0][8:0]   top_meas_prb;
  logic [3:0][15:0]  top_meas_power;

  always_ff @(posedge core_clock) begin
    for (int n = 0; n < 4; n++) begin
      if (lane_core_rst[n]) begin
        top_smp_valid[n] <= 1'b0;
        top_sec_valid[n] <= 1'b0;
        top_wreq_valid[n] <= 1'b0;
        top_meas_valid[n] <= 1'b0;
      end else begin
        top_smp_valid[n] <= lane_smp_valid[n];
        top_sec_valid[n] <= lane_sec_valid[n];
        top_wreq_valid[n] <= lane_wreq_valid[n];
        top_meas_valid[n] <= lane_meas_valid[n];
      end
    end
  end

  always_ff @(posedge core_clock) begin
    for (int n = 0; n < 4; n++) begin
      top_smp_data[n] <= lane_smp_data[n];
      top_smp_prb_first[n] <= lane_smp_prb_first[n];
      top_smp_prb_last[n] <= lane_smp_prb_last[n];
      top_smp_sec_last[n] <= lane_smp_sec_last[n];
      top_sec_frame[n] <= lane_sec_frame[n];
      top_sec_subframe[n] <= lane_sec_subframe[n];
      top_sec_slot[n] <= lane_sec_slot[n];
      top_sec_symbol[n] <= lane_sec_symbol[n];
      top_sec_filter[n] <= lane_sec_filter[n];
      top_sec_eaxc[n] <= lane_sec_eaxc[n];
      top_sec_section_id[n] <= lane_sec_section_id[n];
      top_sec_rb[n] <= lane_sec_rb[n];
      top_sec_start_prb[n] <= lane_sec_start_prb[n];
      top_sec_num_prb[n] <= lane_sec_num_prb[n];
      top_wreq_eaxc[n] <= lane_wreq_eaxc[n];
      top_wreq_prb[n] <= lane_wreq_prb[n];
      top_meas_eaxc[n] <= lane_meas_eaxc[n];
      top_meas_prb[n] <= lane_meas_prb[n];
      top_meas_power[n] <= lane_meas_power[n];
    end
  end

  // Top registers
  localparam int CFG_BYTES = 18;
  localparam int STAT_BYTES = 18;
  localparam logic [8*CFG_BYTES-1:0] CFG_RESET = {
    8'h00, 8'h00,   // 0x11, 0x10 PCID_BASE
    48'h0,          // 0x0F to 0x0A SA
    48'h0,          // 0x09 to 0x04 DA
    8'h03,          // 0x03 ALPHA
    8'h0C, 8'h1C,   // 0x02, 0x01 AGE_LIMIT 3100
    8'h00           // 0x00 LANE_ENABLE
  };

  logic [8*CFG_BYTES-1:0]  cfg_core;
  logic [8*STAT_BYTES-1:0] stat_core;

  ulc_ring_node #(
    .CFG_BYTES  (CFG_BYTES),
    .STAT_BYTES (STAT_BYTES),
    .CFG_RESET  (CFG_RESET)
  ) u_ring_node (
    .ring_clk       (ring_clock),
    .ring_rst       (ring_rst),
    .core_rst_ring  (core_rst_ring),
    .core_clk       (core_clock),
    .core_rst       (node_core_rst),
    .ring_rst_core  (ring_rst_core),
    .ring_in_data   (ring_link_data[4]),
    .ring_in_frame  (ring_link_frame[4]),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .cfg_core       (cfg_core),
    .stat_core      (stat_core)
  );

  logic [3:0]        cfg_lane_enable;
  logic [11:0]       cfg_age_limit;
  logic [2:0]        cfg_alpha;
  logic [47:0]       cfg_da;
  logic [47:0]       cfg_sa;
  logic [12:0]       cfg_pcid_base;
  logic [3:0]        lane_expected;

  assign cfg_lane_enable = cfg_core[3:0];
  assign cfg_age_limit = cfg_core[19:8];
  assign cfg_alpha = cfg_core[26:24];
  assign cfg_pcid_base = {cfg_core[135:128], cfg_core[143:139]};

  // Addresses with their first byte on the wire in bits 47:40
  for (genvar i = 0; i < 6; i++) begin : g_address
    assign cfg_da[47-8*i -: 8] = cfg_core[8*(4+i) +: 8];
    assign cfg_sa[47-8*i -: 8] = cfg_core[8*(10+i) +: 8];
  end

  // A lane whose receive domain is in reset leaves the expected set.
  always_ff @(posedge core_clock) begin
    if (node_core_rst)
      lane_expected <= 4'b0000;
    else
      lane_expected <= cfg_lane_enable & ~rx_rst_core;
  end

  // Trackers
  ulc_tracker u_tracker0 (
    .core_clk    (core_clock),
    .core_rst    (lane_core_rst[0]),
    .scan_en     (scan_en),
    .alpha       (cfg_alpha),
    .wreq_valid  (top_wreq_valid[0]),
    .wreq_eaxc   (top_wreq_eaxc[0]),
    .wreq_prb    (top_wreq_prb[0]),
    .meas_valid  (top_meas_valid[0]),
    .meas_eaxc   (top_meas_eaxc[0]),
    .meas_prb    (top_meas_prb[0]),
    .meas_power  (top_meas_power[0]),
    .wrsp_valid  (lane_wrsp_valid[0]),
    .wrsp_weight (lane_wrsp_weight[0])
  );

  ulc_tracker u_tracker1 (
    .core_clk    (core_clock),
    .core_rst    (lane_core_rst[1]),
    .scan_en     (scan_en),
    .alpha       (cfg_alpha),
    .wreq_valid  (top_wreq_valid[1]),
    .wreq_eaxc   (top_wreq_eaxc[1]),
    .wreq_prb    (top_wreq_prb[1]),
    .meas_valid  (top_meas_valid[1]),
    .meas_eaxc   (top_meas_eaxc[1]),
    .meas_prb    (top_meas_prb[1]),
    .meas_power  (top_meas_power[1]),
    .wrsp_valid  (lane_wrsp_valid[1]),
    .wrsp_weight (lane_wrsp_weight[1])
  );

  ulc_tracker u_tracker2 (
    .core_clk    (core_clock),
    .core_rst    (lane_core_rst[2]),
    .scan_en     (scan_en),
    .alpha       (cfg_alpha),
    .wreq_valid  (top_wreq_valid[2]),
    .wreq_eaxc   (top_wreq_eaxc[2]),
    .wreq_prb    (top_wreq_prb[2]),
    .meas_valid  (top_meas_valid[2]),
    .meas_eaxc   (top_meas_eaxc[2]),
    .meas_prb    (top_meas_prb[2]),
    .meas_power  (top_meas_power[2]),
    .wrsp_valid  (lane_wrsp_valid[2]),
    .wrsp_weight (lane_wrsp_weight[2])
  );

  ulc_tracker u_tracker3 (
    .core_clk    (core_clock),
    .core_rst    (lane_core_rst[3]),
    .scan_en     (scan_en),
    .alpha       (cfg_alpha),
    .wreq_valid  (top_wreq_valid[3]),
    .wreq_eaxc   (top_wreq_eaxc[3]),
    .wreq_prb    (top_wreq_prb[3]),
    .meas_valid  (top_meas_valid[3]),
    .meas_eaxc   (top_meas_eaxc[3]),
    .meas_prb    (top_meas_prb[3]),
    .meas_power  (top_meas_power[3]),
    .wrsp_valid  (lane_wrsp_valid[3]),
    .wrsp_weight (lane_wrsp_weight[3])
  );

  // Deskew pool, recompressor and MAC formatter
  logic [1:0]        rec_word_valid;
  logic [1:0][1:0]   rec_word_index;
  logic [1:0][107:0] rec_word_data;
  logic              rec_zero_prb;
  logic              rec_taken;
  logic              hdr_valid;
  logic [7:0]        hdr_frame;
  logic [3:0]        hdr_subframe;
  logic [5:0]        hdr_slot;
  logic [5:0]        hdr_symbol;
  logic [3:0]        hdr_filter;
  logic [2:0]        hdr_eaxc;
  logic [11:0]       hdr_section_id;
  logic              hdr_rb;
  logic [9:0]        hdr_start_prb;
  logic [8:0]        hdr_num_prb;
  logic              hdr_ready;
  logic              prb_valid;
  logic [3:0]        prb_exponent;
  logic [215:0]      prb_mantissa;
  logic              prb_ready;
  logic [3:0][15:0]  section_drops;
  logic [15:0]       late_drops;
  logic [15:0]       lost_prbs;
  logic [15:0]       pool_high_water;
  logic [15:0]       prbs_sent;
  logic [15:0]       sections_sent;

  ulc_deskew_pool u_pool (
    .core_clk        (core_clock),
    .core_rst        (pool_core_rst),
    .scan_en         (scan_en),
    .lane_expected   (lane_expected),
    .age_limit       (cfg_age_limit),
    .smp_valid       (top_smp_valid),
    .smp_data        (top_smp_data),
    .smp_prb_first   (top_smp_prb_first),
    .smp_prb_last    (top_smp_prb_last),
    .smp_sec_last    (top_smp_sec_last),
    .sec_valid       (top_sec_valid),
    .sec_frame       (top_sec_frame),
    .sec_subframe    (top_sec_subframe),
    .sec_slot        (top_sec_slot),
    .sec_symbol      (top_sec_symbol),
    .sec_filter      (top_sec_filter),
    .sec_eaxc        (top_sec_eaxc),
    .sec_section_id  (top_sec_section_id),
    .sec_rb          (top_sec_rb),
    .sec_start_prb   (top_sec_start_prb),
    .sec_num_prb     (top_sec_num_prb),
    .rec_word_valid  (rec_word_valid),
    .rec_word_index  (rec_word_index),
    .rec_word_data   (rec_word_data),
    .rec_zero_prb    (rec_zero_prb),
    .rec_taken       (rec_taken),
    .hdr_valid       (hdr_valid),
    .hdr_frame       (hdr_frame),
    .hdr_subframe    (hdr_subframe),
    .hdr_slot        (hdr_slot),
    .hdr_symbol      (hdr_symbol),
    .hdr_filter      (hdr_filter),
    .hdr_eaxc        (hdr_eaxc),
    .hdr_section_id  (hdr_section_id),
    .hdr_rb          (hdr_rb),
    .hdr_start_prb   (hdr_start_prb),
    .hdr_num_prb     (hdr_num_prb),
    .hdr_ready       (hdr_ready),
    .section_drops   (section_drops),
    .late_drops      (late_drops),
    .lost_prbs       (lost_prbs),
    .pool_high_water (pool_high_water)
  );

  ulc_recompressor u_recompressor (
    .core_clk     (core_clock),
    .core_rst     (output_core_rst),
    .scan_en      (scan_en),
    .word_valid   (rec_word_valid),
    .word_index   (rec_word_index),
    .word_data    (rec_word_data),
    .zero_prb     (rec_zero_prb),
    .taken        (rec_taken),
    .prb_valid    (prb_valid),
    .prb_exponent (prb_exponent),
    .prb_mantissa (prb_mantissa),
    .prb_ready    (prb_ready)
  );

  ulc_mac_formatter u_mac_formatter (
    .core_clk       (core_clock),
    .core_rst       (output_core_rst),
    .port_rst       (core_rst),
    .da             (cfg_da),
    .sa             (cfg_sa),
    .pcid_base      (cfg_pcid_base),
    .hdr_valid      (hdr_valid),
    .hdr_frame      (hdr_frame),
    .hdr_subframe   (hdr_subframe),
    .hdr_slot       (hdr_slot),
    .hdr_symbol     (hdr_symbol),
    .hdr_filter     (hdr_filter),
    .hdr_eaxc       (hdr_eaxc),
    .hdr_section_id (hdr_section_id),
    .hdr_rb         (hdr_rb),
    .hdr_start_prb  (hdr_start_prb),
    .hdr_num_prb    (hdr_num_prb),
    .hdr_ready      (hdr_ready),
    .prb_valid      (prb_valid),
    .prb_exponent   (prb_exponent),
    .prb_mantissa   (prb_mantissa),
    .prb_ready      (prb_ready),
    .mac_data       (mac_data),
    .mac_keep       (mac_keep),
    .mac_last       (mac_last),
    .mac_valid      (mac_valid),
    .mac_ready      (mac_ready),
    .prbs_sent      (prbs_sent),
    .sections_sent  (sections_sent)
  );

  // Status registers 0x80 to 0x91, low byte first
  assign stat_core = {pool_high_water, lost_prbs, late_drops, section_drops[3], section_drops[2],
                      section_drops[1], section_drops[0], sections_sent, prbs_sent};

  // Scan
  // Chains are stitched in the layout flow. Bits 12 and 13 carry the top's own
  // core_clk and ring_clk chains, so their inputs have no load in the RTL.
  assign scan_out = {2'b00, lane_scan_out[3], lane_scan_out[2], lane_scan_out[1], lane_scan_out[0]};

endmodule
