// Weight from a noise estimate, W(e) of about 2^23 / e, in three stages.
// The estimate is normalized to an 8-bit mantissa f with its leading one at bit 7,
// f indexes a 128-entry table of floor(2^22 / f), and the table value is shifted
// back by the leading one's position with saturation at 65535. An estimate of 0
// is taken as 1.
module ulc_reciprocal (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        in_valid,
  input  logic [15:0] estimate,
  output logic        out_valid,
  output logic [15:0] weight
);

  // Table of floor(2^22 / f) for f from 128 to 255, entry f - 128 at [16i+15:16i]
  function automatic logic [2047:0] reciprocal_table();
    logic [2047:0] entries;
    for (int i = 0; i < 128; i++) begin
      entries[16*i +: 16] = 16'((32'd1 << 22) / (32'd128 + 32'(i)));
    end
    return entries;
  endfunction

  localparam logic [2047:0] TABLE = reciprocal_table();

  // Stage 1: leading one and mantissa
  logic [15:0] operand;
  logic [3:0]  leading;
  logic [22:0] padded;
  logic [6:0]  index_next;

  assign operand = (estimate == 16'd0) ? 16'd1 : estimate;

  always_comb begin
    leading = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (operand[i])
        leading = 4'(i);
    end
  end

  // The mantissa is operand[n-1:n-7] with zeros below bit 0.
  assign padded = {operand, 7'd0};
  assign index_next = 7'(padded >> leading);

  logic       valid1;
  logic [6:0] index1;
  logic [3:0] leading1;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      valid1 <= 1'b0;
    else
      valid1 <= in_valid;
  end

  always_ff @(posedge core_clk) begin
    index1 <= index_next;
    leading1 <= leading;
  end

  // Stage 2: table
  logic        valid2;
  logic [15:0] table2;
  logic [3:0]  leading2;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      valid2 <= 1'b0;
    else
      valid2 <= valid1;
  end

  always_ff @(posedge core_clk) begin
    table2 <= TABLE[16*index1 +: 16];
    leading2 <= leading1;
  end

  // Stage 3: scale by 2^(8-n) and saturate
  logic [23:0] scaled;

  assign scaled = {table2, 8'd0} >> leading2;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      out_valid <= 1'b0;
    else
      out_valid <= valid2;
  end

  always_ff @(posedge core_clk) begin
    weight <= (scaled[23:16] != 8'd0) ? 16'hFFFF : scaled[15:0];
  end

endmodule
