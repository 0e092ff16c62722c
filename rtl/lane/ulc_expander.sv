// Block floating-point expansion and section descriptor
module ulc_expander (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        header_valid,
  input  logic        header_first,
  input  logic [11:0] header_section_id,
  input  logic        header_rb,
  input  logic        header_sym_inc,
  input  logic [9:0]  header_start_prb,
  input  logic [8:0]  header_num_prb,
  input  logic [7:0]  header_comp_hdr,
  input  logic        header_skip,
  input  logic        header_cancel,
  input  logic [7:0]  frame_id,
  input  logic [3:0]  frame_subframe,
  input  logic [5:0]  frame_slot,
  input  logic [5:0]  frame_symbol,
  input  logic [3:0]  frame_filter,
  input  logic [2:0]  frame_eaxc,
  input  logic        beat_valid,
  input  logic [35:0] beat_mantissas,
  input  logic [3:0]  beat_exponent,
  input  logic [8:0]  beat_prb,
  input  logic        beat_prb_first,
  input  logic        beat_prb_last,
  input  logic        beat_sec_last,
  input  logic        truncated,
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
  output logic        ev_section,
  output logic        ev_section_truncated,
  output logic        ev_section_skipped
);

  // s = sat16(m * 2^x)
  // With x of 8 or more the result saturates when one of the top x - 7 mantissa bits
  // below the sign differs from it. This is found beside the shift, not after it.
  function automatic logic [15:0] expand(input logic [8:0] mantissa, input logic [3:0] shift);
    logic [15:0] shifted;
    logic [7:0]  differs;
    logic [7:0]  differs_above;
    logic        overflow;
    shifted = {{7{mantissa[8]}}, mantissa} << shift;
    differs = mantissa[7:0] ^ {8{mantissa[8]}};
    differs_above[7] = differs[7];
    for (int i = 6; i >= 0; i--)
      differs_above[i] = differs_above[i+1] | differs[i];
    overflow = shift[3] && differs_above[3'd7 - shift[2:0]];
    if (overflow)
      return mantissa[8] ? 16'h8000 : 16'h7FFF;
    else
      return shifted;
  endfunction

  // Section symbol, stepped by symInc through the frame
  logic [5:0] running_symbol;
  logic [5:0] section_symbol;

  assign section_symbol = (header_first ? frame_symbol : running_symbol) + {5'd0, header_sym_inc};

  // Skipped sections
  // The unpacker still reads such a section's bytes, and its descriptor and beats
  // stop here.
  logic header_live;
  logic skipping;
  logic header_taken;

  assign header_live = header_valid && !(header_first && header_cancel);
  assign header_taken = header_live && !header_skip;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      skipping <= 1'b0;
    else if (header_live)
      skipping <= header_skip;
  end

  always_ff @(posedge core_clk) begin
    if (header_valid)
      running_symbol <= section_symbol;
  end

  // Descriptor
  always_ff @(posedge core_clk) begin
    if (core_rst)
      hdr_valid <= 1'b0;
    else
      hdr_valid <= header_taken;
  end

  always_ff @(posedge core_clk) begin
    if (header_taken) begin
      hdr_frame <= frame_id;
      hdr_subframe <= frame_subframe;
      hdr_slot <= frame_slot;
      hdr_symbol <= section_symbol;
      hdr_filter <= frame_filter;
      hdr_eaxc <= frame_eaxc;
      hdr_section_id <= header_section_id;
      hdr_rb <= header_rb;
      hdr_sym_inc <= header_sym_inc;
      hdr_start_prb <= header_start_prb;
      hdr_num_prb <= header_num_prb;
      hdr_comp_hdr <= header_comp_hdr;
    end
  end

  // Samples
  always_ff @(posedge core_clk) begin
    if (core_rst)
      re_valid <= 1'b0;
    else
      re_valid <= beat_valid && !skipping;
  end

  always_ff @(posedge core_clk) begin
    if (beat_valid) begin
      re_data[15:0] <= expand(beat_mantissas[35:27], beat_exponent);
      re_data[31:16] <= expand(beat_mantissas[26:18], beat_exponent);
      re_data[47:32] <= expand(beat_mantissas[17:9], beat_exponent);
      re_data[63:48] <= expand(beat_mantissas[8:0], beat_exponent);
      re_prb <= beat_prb;
      re_prb_first <= beat_prb_first;
      re_prb_last <= beat_prb_last;
      re_sec_last <= beat_sec_last;
    end
  end

  // Events
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ev_section_truncated <= 1'b0;
      ev_section_skipped <= 1'b0;
    end else begin
      ev_section_truncated <= truncated && !skipping;
      ev_section_skipped <= header_live && header_skip;
    end
  end

  assign ev_section = hdr_valid;

endmodule
