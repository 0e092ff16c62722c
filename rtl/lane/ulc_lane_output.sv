// Port registers of the lane's interface to the top
module ulc_lane_output (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        smp_valid_in,
  input  logic [63:0] smp_data_in,
  input  logic        smp_prb_first_in,
  input  logic        smp_prb_last_in,
  input  logic        smp_sec_last_in,

  input  logic        sec_valid_in,
  input  logic [7:0]  sec_frame_in,
  input  logic [3:0]  sec_subframe_in,
  input  logic [5:0]  sec_slot_in,
  input  logic [5:0]  sec_symbol_in,
  input  logic [3:0]  sec_filter_in,
  input  logic [2:0]  sec_eaxc_in,
  input  logic [11:0] sec_section_id_in,
  input  logic        sec_rb_in,
  input  logic        sec_sym_inc_in,
  input  logic [9:0]  sec_start_prb_in,
  input  logic [8:0]  sec_num_prb_in,
  input  logic [7:0]  sec_comp_hdr_in,

  input  logic        wreq_valid_in,
  input  logic [2:0]  wreq_eaxc_in,
  input  logic [8:0]  wreq_prb_in,

  input  logic        meas_valid_in,
  input  logic [2:0]  meas_eaxc_in,
  input  logic [8:0]  meas_prb_in,
  input  logic [15:0] meas_power_in,
  input  logic        meas_kind_in,

  output logic        wrsp_valid_out,
  output logic [15:0] wrsp_weight_out,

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
  output logic        meas_kind
);

  // Valid flags, and beat marks cleared between beats
  always_ff @(posedge clk) begin
    if (rst) begin
      smp_valid <= 1'b0;
      smp_prb_first <= 1'b0;
      smp_prb_last <= 1'b0;
      smp_sec_last <= 1'b0;
      sec_valid <= 1'b0;
      wreq_valid <= 1'b0;
      meas_valid <= 1'b0;
      wrsp_valid_out <= 1'b0;
    end else begin
      smp_valid <= smp_valid_in;
      smp_prb_first <= smp_valid_in && smp_prb_first_in;
      smp_prb_last <= smp_valid_in && smp_prb_last_in;
      smp_sec_last <= smp_valid_in && smp_sec_last_in;
      sec_valid <= sec_valid_in;
      wreq_valid <= wreq_valid_in;
      meas_valid <= meas_valid_in;
      wrsp_valid_out <= wrsp_valid;
    end
  end

  always_ff @(posedge clk)
    wrsp_weight_out <= wrsp_weight;

  // Contents, loaded only with their valid flag
  logic smp_clk;
  logic sec_clk;
  logic wreq_clk;
  logic meas_clk;

  ulc_clock_gate u_smp_gate (
    .clk         (clk),
    .enable      (smp_valid_in),
    .test_enable (scan_en),
    .gated_clk   (smp_clk)
  );

  ulc_clock_gate u_sec_gate (
    .clk         (clk),
    .enable      (sec_valid_in),
    .test_enable (scan_en),
    .gated_clk   (sec_clk)
  );

  ulc_clock_gate u_wreq_gate (
    .clk         (clk),
    .enable      (wreq_valid_in),
    .test_enable (scan_en),
    .gated_clk   (wreq_clk)
  );

  ulc_clock_gate u_meas_gate (
    .clk         (clk),
    .enable      (meas_valid_in),
    .test_enable (scan_en),
    .gated_clk   (meas_clk)
  );

  always_ff @(posedge smp_clk)
    smp_data <= smp_data_in;

  always_ff @(posedge sec_clk) begin
    sec_frame <= sec_frame_in;
    sec_subframe <= sec_subframe_in;
    sec_slot <= sec_slot_in;
    sec_symbol <= sec_symbol_in;
    sec_filter <= sec_filter_in;
    sec_eaxc <= sec_eaxc_in;
    sec_section_id <= sec_section_id_in;
    sec_rb <= sec_rb_in;
    sec_sym_inc <= sec_sym_inc_in;
    sec_start_prb <= sec_start_prb_in;
    sec_num_prb <= sec_num_prb_in;
    sec_comp_hdr <= sec_comp_hdr_in;
  end

  always_ff @(posedge wreq_clk) begin
    wreq_eaxc <= wreq_eaxc_in;
    wreq_prb <= wreq_prb_in;
  end

  always_ff @(posedge meas_clk) begin
    meas_eaxc <= meas_eaxc_in;
    meas_prb <= meas_prb_in;
    meas_power <= meas_power_in;
    meas_kind <= meas_kind_in;
  end

endmodule
