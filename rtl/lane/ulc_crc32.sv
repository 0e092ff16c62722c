// Ethernet FCS check over the frame words, eight bytes a cycle.
// The last word's zero to seven bytes finish over two further cycles, four, then
// two, then one byte at a time, while the next frame may already start. A frame
// is right when the register ends at the CRC-32 residue.
module ulc_crc32 (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        word_valid,
  input  logic        word_first,
  input  logic        word_offset4,
  input  logic        word_last,
  input  logic        word_check,
  input  logic [2:0]  word_bytes,
  input  logic [63:0] word_data,
  output logic        fcs_error
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;
  localparam logic [31:0] INITIAL = 32'hFFFFFFFF;
  localparam logic [31:0] RESIDUE = 32'hDEBB20E3;

  // Reflected CRC over whole bytes, byte 0 first
  function automatic logic [31:0] advance(input logic [31:0] state, input logic [63:0] data, input int bytes);
    logic [31:0] crc;
    crc = state;
    for (int b = 0; b < bytes; b++) begin
      crc = crc ^ {24'h000000, data[8*b +: 8]};
      for (int i = 0; i < 8; i++)
        crc = crc[0] ? ((crc >> 1) ^ POLYNOMIAL) : (crc >> 1);
    end
    return crc;
  endfunction

  // Input register
  logic        valid;
  logic        first;
  logic        offset4;
  logic        last;
  logic        check;
  logic [2:0]  bytes;
  logic [63:0] data;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      valid <= 1'b0;
    else
      valid <= word_valid;
  end

  always_ff @(posedge core_clk) begin
    if (word_valid) begin
      first <= word_first;
      offset4 <= word_offset4;
      last <= word_last;
      check <= word_check;
      bytes <= word_bytes;
      data <= word_data;
    end
  end

  // Running register
  logic [31:0] state;
  logic [31:0] start_state;
  logic [31:0] half_input;
  logic [31:0] after_half;
  logic [31:0] after_word;
  logic        half_last;

  assign start_state = first ? INITIAL : state;
  assign half_last = last && bytes[2];
  assign half_input = (first && offset4) ? data[63:32] : data[31:0];
  assign after_half = advance(start_state, {32'h00000000, half_input}, 4);
  assign after_word = advance(start_state, data, 8);

  always_ff @(posedge core_clk) begin
    if (valid && !last) begin
      if (first && offset4)
        state <= after_half;
      else
        state <= after_word;
    end
  end

  // Last word, four bytes then the rest
  logic        finish_valid;
  logic [31:0] finish_state;
  logic [23:0] finish_rest;
  logic [1:0]  finish_count;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      finish_valid <= 1'b0;
    else
      finish_valid <= valid && last && check;
  end

  always_ff @(posedge core_clk) begin
    if (valid && last) begin
      finish_state <= half_last ? after_half : start_state;
      finish_rest <= half_last ? data[55:32] : data[23:0];
      finish_count <= bytes[1:0];
    end
  end

  // Two bytes, then one
  logic        tail_valid;
  logic [31:0] tail_state;
  logic [7:0]  tail_rest;
  logic        tail_one;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      tail_valid <= 1'b0;
    else
      tail_valid <= finish_valid;
  end

  always_ff @(posedge core_clk) begin
    if (finish_valid) begin
      tail_state <= finish_count[1] ? advance(finish_state, {48'h0, finish_rest[15:0]}, 2) : finish_state;
      tail_rest <= finish_count[1] ? finish_rest[23:16] : finish_rest[7:0];
      tail_one <= finish_count[0];
    end
  end

  logic [31:0] final_state;

  assign final_state = tail_one ? advance(tail_state, {56'h0, tail_rest}, 1) : tail_state;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      fcs_error <= 1'b0;
    else
      fcs_error <= tail_valid && (final_state != RESIDUE);
  end

endmodule
