// DMRS cover sequence.
// Both m-sequences of the Gold sequence are kept as elements of GF(2^31), where a
// step is a multiplication by x and the next twelve sequence bits are the top state
// bits. For every section header we turn c_init into the state at PRB 0, raised to
// 2^22, and nine square-and-multiply rounds then bring it to x^(12s) times the PRB-0
// state for start PRB s (a^(2^31) = a undoes the power). The state is ready seven
// cycles after the header, and the noise meter delays its beats by six to meet it.
module ulc_dmrs_cover (
  input  logic        clk,
  input  logic        rst,

  input  logic        hdr_valid,
  input  logic [3:0]  hdr_subframe,
  input  logic [5:0]  hdr_slot,
  input  logic [5:0]  hdr_symbol,
  input  logic [8:0]  hdr_start_prb,
  input  logic        hdr_rb,

  input  logic [15:0] cfg_n_id,
  input  logic        cfg_n_scid,

  input  logic        pilot_valid,
  input  logic        pilot_sec_first,
  input  logic        pilot_prb_first,
  output logic [1:0]  pilot_cover
);

  localparam logic [31:0] POLY1 = 32'h8000_0009;
  localparam logic [31:0] POLY2 = 32'h8000_000F;
  localparam int OFFSET = 1600;
  localparam int ROUNDS = 9;

  // Field arithmetic
  function automatic logic [30:0] times_x(input logic [30:0] a, input logic [31:0] poly);
    logic [31:0] shifted;
    shifted = {a, 1'b0};
    if (shifted[31])
      shifted = shifted ^ poly;
    return shifted[30:0];
  endfunction

  function automatic logic [30:0] times_power(input logic [30:0] a, input int power, input logic [31:0] poly);
    logic [30:0] product;
    product = a;
    for (int i = 0; i < power; i++)
      product = times_x(product, poly);
    return product;
  endfunction

  function automatic logic [30:0] square(input logic [30:0] a, input logic [31:0] poly);
    logic [60:0] spread;
    spread = '0;
    for (int i = 0; i < 31; i++)
      spread[2*i] = a[i];
    for (int i = 60; i > 30; i--) begin
      if (spread[i])
        spread[i -: 32] = spread[i -: 32] ^ poly;
    end
    return spread[30:0];
  endfunction

  function automatic logic [30:0] jump_round(input logic [30:0] a, input logic jump, input logic [31:0] poly);
    logic [30:0] squared;
    squared = square(a, poly);
    return jump ? times_power(squared, 12, poly) : squared;
  endfunction

  // Elaboration-time constants
  // A shift-register window [x(n) .. x(n+30)] maps to the field element whose
  // products with x^k have x(n+k) as their top bit. The window at n = 1600 is
  // converted and raised to 2^(31-ROUNDS) for the jump rounds.
  function automatic logic [30:0] run_window(input logic [30:0] window, input logic [30:0] taps);
    logic [30:0] state;
    state = window;
    for (int n = 0; n < OFFSET; n++)
      state = {^(state & taps), state[30:1]};
    return state;
  endfunction

  function automatic logic [30:0] window_to_element(input logic [30:0] window, input logic [31:0] poly);
    logic [30:0] element;
    element = '0;
    for (int k = 0; k < 31; k++)
      element[30-k] = window[k] ^ 1'(times_power(element, k, poly) >> 30);
    return element;
  endfunction

  function automatic logic [30:0] round_start(input logic [30:0] window, input logic [31:0] poly);
    logic [30:0] element;
    element = window_to_element(run_window(window, poly[30:0]), poly);
    for (int i = 0; i < 31 - ROUNDS; i++)
      element = square(element, poly);
    return element;
  endfunction

  typedef logic [30:0] columns_t [31];

  function automatic columns_t x2_columns();
    columns_t columns;
    for (int i = 0; i < 31; i++)
      columns[i] = round_start(31'(1) << i, POLY2);
    return columns;
  endfunction

  localparam logic [30:0] X1_START = round_start(31'd1, POLY1);
  localparam columns_t X2_START = x2_columns();

  // c_init, first stage: 14 n_s + l + 1 with n_s = 2 subframe + slot
  logic        stage1_valid;
  logic [10:0] stage1_symbol_count;
  logic [8:0]  stage1_start;
  logic        stage1_rb;

  always_ff @(posedge clk) begin
    if (rst)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= hdr_valid;
  end

  always_ff @(posedge clk) begin
    if (hdr_valid) begin
      stage1_symbol_count <= 11'd28 * 11'(hdr_subframe) + 11'd14 * 11'(hdr_slot) + 11'(hdr_symbol) + 11'd1;
      stage1_start <= hdr_start_prb;
      stage1_rb <= hdr_rb;
    end
  end

  // c_init, second stage: only the low 14 bits of the product reach c_init
  logic        stage2_valid;
  logic [13:0] stage2_product;
  logic [16:0] stage2_identity;
  logic [8:0]  stage2_start;
  logic        stage2_rb;

  always_ff @(posedge clk) begin
    if (rst)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= stage1_valid;
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_product <= 14'(stage1_symbol_count) * {cfg_n_id[12:0], 1'b1};
      stage2_identity <= {cfg_n_id, cfg_n_scid};
      stage2_start <= stage1_start;
      stage2_rb <= stage1_rb;
    end
  end

  // x2 start value from c_init
  logic [30:0] c_init;
  logic [30:0] x2_start;

  assign c_init = {stage2_product, stage2_identity};

  always_comb begin
    x2_start = '0;
    for (int i = 0; i < 31; i++) begin
      if (c_init[i])
        x2_start = x2_start ^ X2_START[i];
    end
  end

  // Jump rounds, start PRB bits from the top: bit 8 with the start value, then two
  // bits a cycle
  logic        jump_busy;
  logic [1:0]  jump_count;
  logic [7:0]  jump_bits;
  logic        jump_rb;
  logic [30:0] jump_x1;
  logic [30:0] jump_x2;
  logic [30:0] round_x1;
  logic [30:0] round_x2;
  logic        jump_done;

  assign round_x1 = jump_round(jump_round(jump_x1, jump_bits[7], POLY1), jump_bits[6], POLY1);
  assign round_x2 = jump_round(jump_round(jump_x2, jump_bits[7], POLY2), jump_bits[6], POLY2);
  assign jump_done = jump_busy && (jump_count == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      jump_busy <= 1'b0;
      jump_count <= 2'd0;
    end else if (stage2_valid) begin
      jump_busy <= 1'b1;
      jump_count <= 2'd0;
    end else if (jump_done) begin
      jump_busy <= 1'b0;
    end else if (jump_busy) begin
      jump_count <= jump_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      jump_x1 <= jump_round(X1_START, stage2_start[8], POLY1);
      jump_x2 <= jump_round(x2_start, stage2_start[8], POLY2);
      jump_bits <= stage2_start[7:0];
      jump_rb <= stage2_rb;
    end else if (jump_busy) begin
      jump_x1 <= round_x1;
      jump_x2 <= round_x2;
      jump_bits <= {jump_bits[5:0], 2'b00};
    end
  end

  // Start state of the next section, waiting for its first beat
  logic [30:0] next_x1;
  logic [30:0] next_x2;
  logic        next_rb;

  always_ff @(posedge clk) begin
    if (jump_done) begin
      next_x1 <= round_x1;
      next_x2 <= round_x2;
      next_rb <= jump_rb;
    end
  end

  // State of the PRB after the one at the meter, stepped at each PRB's first beat
  logic [30:0] current_x1;
  logic [30:0] current_x2;
  logic        current_rb;
  logic [30:0] source_x1;
  logic [30:0] source_x2;
  logic        source_rb;

  assign source_x1 = pilot_sec_first ? next_x1 : current_x1;
  assign source_x2 = pilot_sec_first ? next_x2 : current_x2;
  assign source_rb = pilot_sec_first ? next_rb : current_rb;

  always_ff @(posedge clk) begin
    if (pilot_valid && pilot_prb_first) begin
      current_x1 <= source_rb ? times_power(source_x1, 24, POLY1) : times_power(source_x1, 12, POLY1);
      current_x2 <= source_rb ? times_power(source_x2, 24, POLY2) : times_power(source_x2, 12, POLY2);
      current_rb <= source_rb;
    end
  end

  // Cover bits: c(12p + i) is bit 30 - i of the XOR of both states
  logic [11:0] prb_bits;
  logic [9:0]  pending_bits;

  for (genvar i = 0; i < 12; i++) begin : g_prb_bits
    assign prb_bits[i] = source_x1[30-i] ^ source_x2[30-i];
  end

  always_ff @(posedge clk) begin
    if (pilot_valid) begin
      if (pilot_prb_first)
        pending_bits <= prb_bits[11:2];
      else
        pending_bits <= {2'b00, pending_bits[9:2]};
    end
  end

  assign pilot_cover = pilot_prb_first ? prb_bits[1:0] : pending_bits[1:0];

endmodule
