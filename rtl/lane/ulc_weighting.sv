// Weighting of two REs a cycle: floor((s w + 2^15) / 2^16) for each component, as
// two 16x8 products in the first stage and their sum in the second. A beat marked
// zero stands in for a lost one and comes out as zeros.
module ulc_weighting (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic [15:0] beat_weight,
  input  logic        beat_zero,
  input  logic        beat_prb_first,
  input  logic        beat_prb_last,
  input  logic        beat_sec_last,

  output logic        smp_valid,
  output logic [63:0] smp_data,
  output logic        smp_prb_first,
  output logic        smp_prb_last,
  output logic        smp_sec_last
);

  // Stage 1: products with the weight's low and high bytes
  logic               product_clk;
  logic signed [24:0] product_low [4];
  logic signed [24:0] product_high [4];

  ulc_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  for (genvar i = 0; i < 4; i++) begin : g_product
    logic signed [15:0] sample;

    assign sample = beat_data[16*i +: 16];

    always_ff @(posedge product_clk) begin
      product_low[i] <= sample * $signed({1'b0, beat_weight[7:0]});
      product_high[i] <= sample * $signed({1'b0, beat_weight[15:8]});
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      smp_valid <= 1'b0;
    else
      smp_valid <= beat_valid;
  end

  logic zero;

  always_ff @(posedge product_clk) begin
    zero <= beat_zero;
    smp_prb_first <= beat_prb_first;
    smp_prb_last <= beat_prb_last;
    smp_sec_last <= beat_sec_last;
  end

  // Stage 2: sum and rounding, registered at the lane output
  for (genvar i = 0; i < 4; i++) begin : g_sum
    logic signed [32:0] total;

    assign total = (33'(product_high[i]) <<< 8) + 33'(product_low[i]) + 33'sd32768;
    assign smp_data[16*i +: 16] = zero ? 16'd0 : 16'(total >>> 16);
  end

endmodule
