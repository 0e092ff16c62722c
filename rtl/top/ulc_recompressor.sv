// Recompressor: the 24 pool sums of a PRB back to 9-bit block floating point.
// The pool delivers the four words of a PRB in any order, up to two a cycle
// (one from each of its pipes), into a word buffer, and we keep the OR of their
// magnitudes as they arrive, so the exponent is registered with the last word. In the next cycle all 24 values are rounded,
// shifted and limited at once into the output register for the formatter.
module ulc_recompressor (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         scan_en,
  input  logic [1:0]        word_valid,
  input  logic [1:0][1:0]   word_index,
  input  logic [1:0][107:0] word_data,
  input  logic         zero_prb,
  output logic         taken,
  output logic         prb_valid,
  output logic [3:0]   prb_exponent,
  output logic [215:0] prb_mantissa,
  input  logic         prb_ready
);

  // Word buffer
  logic [3:0][107:0] slot;
  logic [3:0]        slot_present;
  logic              buffer_full;
  logic              buffer_zero;
  logic [17:0]       magnitude_or;
  logic [3:0]        exponent;

  logic [17:0] word_or;
  logic [3:0]  word_hit;
  logic [17:0] prb_or;
  logic        last_word;

  always_comb begin
    word_or = '0;
    word_hit = '0;
    for (int p = 0; p < 2; p++) begin
      if (word_valid[p]) begin
        word_hit = word_hit | (4'b0001 << word_index[p]);
        for (int k = 0; k < 6; k++) begin
          word_or = word_or | (word_data[p][18*k +: 18] ^ {18{word_data[p][18*k+17]}});
        end
      end
    end
  end

  assign prb_or = magnitude_or | word_or;
  assign last_word = (word_hit != '0) && ((slot_present | word_hit) == 4'b1111);

  // Exponent: bit length of the OR less eight, never below zero
  logic [3:0] prb_exponent_next;

  always_comb begin
    prb_exponent_next = '0;
    for (int b = 8; b < 17; b++) begin
      if (prb_or[b]) begin
        prb_exponent_next = 4'(b - 7);
      end
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_slot
    logic         slot_clk;
    logic         from_second;
    logic [107:0] slot_data;

    assign from_second = word_valid[1] && word_index[1] == 2'(w);

    ulc_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (word_hit[w]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= from_second ? word_data[1] : word_data[0];
    end

    assign slot[w] = slot_data;
  end

  assign taken = buffer_full && (!prb_valid || prb_ready);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      slot_present <= '0;
      buffer_full  <= 1'b0;
      buffer_zero  <= 1'b0;
      magnitude_or <= '0;
      exponent     <= '0;
    end else begin
      if (taken) begin
        buffer_full <= 1'b0;
      end

      if (zero_prb) begin
        buffer_full  <= 1'b1;
        buffer_zero  <= 1'b1;
        exponent     <= '0;
      end else if (last_word) begin
        buffer_full  <= 1'b1;
        buffer_zero  <= 1'b0;
        exponent     <= prb_exponent_next;
        slot_present <= '0;
        magnitude_or <= '0;
      end else if (word_hit != '0) begin
        slot_present <= slot_present | word_hit;
        magnitude_or <= prb_or;
      end
    end
  end

  // Round, shift and limit
  logic [215:0] mantissa_next;

  logic [23:0][17:0] value;
  logic [23:0][9:0]  halved;
  logic [23:0][9:0]  rounded;

  always_comb begin
    for (int r = 0; r < 24; r++) begin
      value[r] = buffer_zero ? '0 : slot[r / 6][18*(r % 6) +: 18];
      halved[r] = 10'($signed(value[r]) >>> (exponent - 4'd1));
      rounded[r] = 10'($signed(halved[r]) >>> 1) + {9'd0, halved[r][0]};
      if (exponent == 4'd0) begin
        mantissa_next[215 - 9*r -: 9] = value[r][8:0];
      end else if ($signed(rounded[r]) > 10'sd255) begin
        mantissa_next[215 - 9*r -: 9] = 9'd255;
      end else begin
        mantissa_next[215 - 9*r -: 9] = rounded[r][8:0];
      end
    end
  end

  // Output register
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      prb_valid <= 1'b0;
    end else if (taken) begin
      prb_valid <= 1'b1;
    end else if (prb_ready) begin
      prb_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (taken) begin
      prb_exponent <= exponent;
      prb_mantissa <= mantissa_next;
    end
  end

endmodule
