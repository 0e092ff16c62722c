// Noise meter.
// On DMRS symbols every PRB gives one measurement after its last beat: a guard PRB
// sums the power of its twelve REs, and any other PRB removes the QPSK cover from
// its six pilots (RE 0 of each beat), differences neighbours and sums their power.
// Beats pass a six-stage delay first, because the cover of a section's first PRB
// is ready seven cycles after its header and the first beat may follow the header
// by one cycle. The sums are scaled, saturated and sent to the lane output.
module ulc_noise_meter (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        hdr_valid,
  input  logic [2:0]  hdr_eaxc,
  input  logic [5:0]  hdr_symbol,

  input  logic        re_valid,
  input  logic [63:0] re_data,
  input  logic [8:0]  re_prb,
  input  logic        re_prb_first,
  input  logic        re_prb_last,
  input  logic        re_sec_last,

  input  logic [15:0] cfg_dmrs_mask,
  input  logic [15:0] cfg_guard_lo,
  input  logic [15:0] cfg_guard_hi,
  input  logic [4:0]  cfg_meas_shift,

  output logic        pilot_valid,
  output logic        pilot_sec_first,
  output logic        pilot_prb_first,
  input  logic [1:0]  pilot_cover,

  output logic        meas_valid,
  output logic [2:0]  meas_eaxc,
  output logic [8:0]  meas_prb,
  output logic [15:0] meas_power,
  output logic        meas_kind
);

  localparam int DELAY = 6;

  typedef struct packed {
    logic        measured;
    logic        sec_first;
    logic        prb_first;
  } mark_t;

  typedef struct packed {
    logic [63:0] data;
    logic [8:0]  prb;
    logic [2:0]  eaxc;
    logic        prb_last;
    logic        guard;
  } sample_t;

  // Section attributes
  logic [2:0] section_eaxc;
  logic       section_measured;
  logic       expect_sec_first;

  always_ff @(posedge clk) begin
    if (hdr_valid) begin
      section_eaxc <= hdr_eaxc;
      section_measured <= (hdr_symbol < 6'd14) && cfg_dmrs_mask[hdr_symbol[3:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      expect_sec_first <= 1'b1;
    else if (re_valid)
      expect_sec_first <= re_sec_last;
  end

  // Delay line. Marks move with every beat, because the cover unit steps on them,
  // and samples only on symbols that are measured.
  mark_t   incoming_mark;
  sample_t incoming_sample;
  logic    incoming_guard_low;
  logic    incoming_guard_high;

  assign incoming_guard_low = {7'd0, re_prb} < cfg_guard_lo;
  assign incoming_guard_high = {7'd0, re_prb} >= cfg_guard_hi;

  assign incoming_mark.measured = section_measured;
  assign incoming_mark.sec_first = expect_sec_first;
  assign incoming_mark.prb_first = re_prb_first;
  assign incoming_sample.data = re_data;
  assign incoming_sample.prb = re_prb;
  assign incoming_sample.eaxc = section_eaxc;
  assign incoming_sample.prb_last = re_prb_last;
  assign incoming_sample.guard = incoming_guard_low || incoming_guard_high;

  logic [DELAY-1:0] delay_valid;
  logic [DELAY-1:0] delay_load;
  logic [DELAY-1:0] delay_sample_load;
  mark_t            mark_input [DELAY];
  mark_t            mark_output [DELAY];
  sample_t          sample_input [DELAY];
  sample_t          sample_output [DELAY];

  assign delay_load[0] = re_valid;
  assign delay_sample_load[0] = re_valid && section_measured;

  always_ff @(posedge clk) begin
    if (rst)
      delay_valid <= '0;
    else
      delay_valid <= delay_load;
  end

  for (genvar i = 0; i < DELAY; i++) begin : g_delay
    logic    mark_clk;
    logic    sample_clk;
    mark_t   stage_mark;
    sample_t stage_sample;

    if (i == 0) begin : g_first
      assign mark_input[i] = incoming_mark;
      assign sample_input[i] = incoming_sample;
    end else begin : g_next
      assign delay_load[i] = delay_valid[i-1];
      assign delay_sample_load[i] = delay_valid[i-1] && mark_output[i-1].measured;
      assign mark_input[i] = mark_output[i-1];
      assign sample_input[i] = sample_output[i-1];
    end

    ulc_clock_gate u_mark_gate (
      .clk         (clk),
      .enable      (delay_load[i]),
      .test_enable (scan_en),
      .gated_clk   (mark_clk)
    );

    ulc_clock_gate u_sample_gate (
      .clk         (clk),
      .enable      (delay_sample_load[i]),
      .test_enable (scan_en),
      .gated_clk   (sample_clk)
    );

    always_ff @(posedge mark_clk)
      stage_mark <= mark_input[i];

    always_ff @(posedge sample_clk)
      stage_sample <= sample_input[i];

    assign mark_output[i] = stage_mark;
    assign sample_output[i] = stage_sample;
  end

  // Cover request for the beat leaving the delay
  mark_t   mark;
  sample_t beat;

  assign mark = mark_output[DELAY-1];
  assign beat = sample_output[DELAY-1];
  assign pilot_valid = delay_valid[DELAY-1];
  assign pilot_sec_first = mark.sec_first;
  assign pilot_prb_first = mark.prb_first;

  // Cover removal: z = (I a + Q b) + i (Q a - I b), a and b from the cover bits
  logic signed [17:0] re0_i;
  logic signed [17:0] re0_q;
  logic signed [17:0] i_times_a;
  logic signed [17:0] q_times_a;
  logic signed [17:0] i_times_b;
  logic signed [17:0] q_times_b;

  assign re0_i = 18'(signed'(beat.data[15:0]));
  assign re0_q = 18'(signed'(beat.data[31:16]));
  assign i_times_a = pilot_cover[0] ? -re0_i : re0_i;
  assign q_times_a = pilot_cover[0] ? -re0_q : re0_q;
  assign i_times_b = pilot_cover[1] ? -re0_i : re0_i;
  assign q_times_b = pilot_cover[1] ? -re0_q : re0_q;

  // Stage 1: pilot value or, for a guard PRB, the samples
  logic               stage1_valid;
  logic               stage1_prb_first;
  logic               stage1_prb_last;
  logic               stage1_guard;
  logic signed [17:0] stage1_real;
  logic signed [17:0] stage1_imag;
  logic signed [15:0] stage1_re1_i;
  logic signed [15:0] stage1_re1_q;

  logic               measured_beat;

  assign measured_beat = pilot_valid && mark.measured;

  always_ff @(posedge clk) begin
    if (rst)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= measured_beat;
  end

  always_ff @(posedge clk) begin
    if (measured_beat) begin
      stage1_prb_first <= mark.prb_first;
      stage1_prb_last <= beat.prb_last;
      stage1_guard <= beat.guard;
      stage1_real <= beat.guard ? re0_i : i_times_a + q_times_b;
      stage1_imag <= beat.guard ? re0_q : q_times_a - i_times_b;
      stage1_re1_i <= beat.data[47:32];
      stage1_re1_q <= beat.data[63:48];
    end
  end

  // PRB attributes, held from the last beat until the result leaves
  logic [8:0] last_prb;
  logic [2:0] last_eaxc;
  logic       last_guard;

  always_ff @(posedge clk) begin
    if (measured_beat && beat.prb_last) begin
      last_prb <= beat.prb;
      last_eaxc <= beat.eaxc;
      last_guard <= beat.guard;
    end
  end

  // Stage 2: squarer inputs, differences of neighbouring pilots
  logic signed [17:0] previous_real;
  logic signed [17:0] previous_imag;
  logic               stage2_valid;
  logic               stage2_prb_first;
  logic               stage2_sum_done;
  logic signed [18:0] stage2_value [2];
  logic signed [15:0] stage2_guard [2];

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      previous_real <= stage1_real;
      previous_imag <= stage1_imag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
      stage2_sum_done <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_sum_done <= stage1_valid && stage1_prb_last;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_prb_first <= stage1_prb_first;
      if (stage1_guard) begin
        stage2_value[0] <= 19'(stage1_real);
        stage2_value[1] <= 19'(stage1_imag);
        stage2_guard[0] <= stage1_re1_i;
        stage2_guard[1] <= stage1_re1_q;
      end else begin
        stage2_value[0] <= stage1_prb_first ? 19'sd0 : 19'(stage1_real) - 19'(previous_real);
        stage2_value[1] <= stage1_prb_first ? 19'sd0 : 19'(stage1_imag) - 19'(previous_imag);
        stage2_guard[0] <= 16'sd0;
        stage2_guard[1] <= 16'sd0;
      end
    end
  end

  // Stages 3 and 4: squares, the second pair only for guard samples
  logic [37:0] squares [4];
  logic [31:0] guard_squares [2];
  logic [1:0]  square_valid;
  logic [1:0]  square_prb_first;
  logic [1:0]  square_sum_done;

  for (genvar i = 0; i < 2; i++) begin : g_square
    ulc_dsp_square #(
      .WIDTH (19),
      .LOW   (10)
    ) u_square (
      .clk    (clk),
      .value  (stage2_value[i]),
      .square (squares[i])
    );

    ulc_dsp_square #(
      .WIDTH (16),
      .LOW   (8)
    ) u_guard_square (
      .clk    (clk),
      .value  (stage2_guard[i]),
      .square (guard_squares[i])
    );

    assign squares[i+2] = 38'(guard_squares[i]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      square_valid <= 2'b00;
      square_sum_done <= 2'b00;
    end else begin
      square_valid <= {square_valid[0], stage2_valid};
      square_sum_done <= {square_sum_done[0], stage2_sum_done};
    end
  end

  always_ff @(posedge clk) begin
    square_prb_first <= {square_prb_first[0], stage2_prb_first};
  end

  // Stage 5: sum over the PRB
  logic [37:0] power_sum;
  logic        sum_done;

  always_ff @(posedge clk) begin
    if (square_valid[1])
      power_sum <= (square_prb_first[1] ? 38'd0 : power_sum) + squares[0] + squares[1] + squares[2] + squares[3];
  end

  always_ff @(posedge clk) begin
    if (rst)
      sum_done <= 1'b0;
    else
      sum_done <= square_sum_done[1];
  end

  // Stage 6: shift and first limit (65535 for guard power, 2^20 - 1 for Q)
  logic [37:0] shifted_sum;
  logic        scale_valid;
  logic [19:0] scale_value;
  logic        scale_guard;
  logic [8:0]  scale_prb;
  logic [2:0]  scale_eaxc;

  assign shifted_sum = power_sum >> cfg_meas_shift;

  always_ff @(posedge clk) begin
    if (rst)
      scale_valid <= 1'b0;
    else
      scale_valid <= sum_done;
  end

  always_ff @(posedge clk) begin
    if (sum_done) begin
      scale_guard <= last_guard;
      scale_prb <= last_prb;
      scale_eaxc <= last_eaxc;
      if (last_guard)
        scale_value <= (shifted_sum[37:16] != '0) ? 20'h0FFFF : {4'd0, shifted_sum[15:0]};
      else
        scale_value <= (shifted_sum[37:20] != '0) ? 20'hFFFFF : shifted_sum[19:0];
    end
  end

  // Stage 7: DMRS figure times 19661 / 2^15
  logic        result_valid;
  logic [34:0] result_value;
  logic        result_guard;
  logic [8:0]  result_prb;
  logic [2:0]  result_eaxc;

  always_ff @(posedge clk) begin
    if (rst)
      result_valid <= 1'b0;
    else
      result_valid <= scale_valid;
  end

  always_ff @(posedge clk) begin
    if (scale_valid) begin
      result_guard <= scale_guard;
      result_prb <= scale_prb;
      result_eaxc <= scale_eaxc;
      result_value <= scale_guard ? 35'(scale_value) : 35'(scale_value) * 35'd19661;
    end
  end

  // Measurement, registered in the lane output
  assign meas_valid = result_valid;
  assign meas_eaxc = result_eaxc;
  assign meas_prb = result_prb;
  assign meas_kind = result_guard;
  assign meas_power = result_guard ? result_value[15:0]
                    : (result_value[34:31] != '0) ? 16'hFFFF : result_value[30:15];

endmodule
