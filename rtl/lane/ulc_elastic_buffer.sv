// Elastic buffer from rx_clk to core_clk.
// Every rx_clk word is written while the lane is enabled and both sides are out of
// reset. The pointers run over 2*EB_DEPTH codes in the middle of a reflected Gray code,
// so the wrap changes one bit too, and cross through two-flop synchronizers. A word that
// finds the buffer full is lost with the rest of its frame, and the first word written
// after any gap has its bytes up to the first control character (and a terminate there)
// replaced by error characters, which end the broken frame in the parser.
module ulc_elastic_buffer #(
  parameter int EB_DEPTH = 16
) (
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic        core_rst_rx,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        rx_rst_core,
  input  logic        scan_en,
  input  logic        cfg_enable,
  input  logic [63:0] write_data,
  input  logic [7:0]  write_ctrl,
  output logic [71:0] read_word,
  output logic        read_ready,
  input  logic        read_enable,
  output logic        overflow_event,
  output logic [4:0]  high_water
);

  localparam int STATES = 2 * EB_DEPTH;
  localparam int POINTER_BITS = $clog2(STATES);
  localparam int ROW_BITS = $clog2(EB_DEPTH);
  localparam int BASE = (1 << (POINTER_BITS - 1)) - EB_DEPTH;

  localparam logic [7:0] START = 8'hFB;
  localparam logic [7:0] TERMINATE = 8'hFD;
  localparam logic [7:0] ERROR = 8'hFE;

  typedef logic [POINTER_BITS-1:0] pointer_t;
  typedef logic [ROW_BITS-1:0] row_t;

  function automatic pointer_t to_gray(input pointer_t index);
    pointer_t code;
    code = index + pointer_t'(BASE);
    return code ^ (code >> 1);
  endfunction

  function automatic pointer_t to_index(input pointer_t gray);
    pointer_t code;
    code[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--)
      code[i] = code[i+1] ^ gray[i];
    return code - pointer_t'(BASE);
  endfunction

  function automatic pointer_t step(input pointer_t index);
    return (index == pointer_t'(STATES - 1)) ? '0 : index + 1'b1;
  endfunction

  function automatic row_t step_row(input row_t row);
    return (row == row_t'(EB_DEPTH - 1)) ? '0 : row + 1'b1;
  endfunction

  function automatic pointer_t fill(input pointer_t write_index, input pointer_t read_index);
    return (write_index >= read_index) ? write_index - read_index : write_index + pointer_t'(STATES) - read_index;
  endfunction

  localparam pointer_t GRAY_START = to_gray('0);

  // Pointers as they cross
  pointer_t write_gray;
  pointer_t read_gray;

  // Write side, held in reset while either domain is
  logic     write_rst;
  logic     enable_rx;
  pointer_t write_index;
  row_t     write_row;
  pointer_t read_gray_rx;
  logic     full;

  assign write_rst = rx_rst | core_rst_rx;

  // The enable copy follows the core side only. Clearing it on a receive reset would
  // lose the first two words after the release, and with them a frame's start.
  ulc_sync u_enable_sync (
    .clk (rx_clk),
    .rst (core_rst_rx),
    .d   (cfg_enable),
    .q   (enable_rx)
  );

  ulc_sync #(
    .WIDTH       (POINTER_BITS),
    .RESET_VALUE (GRAY_START)
  ) u_read_pointer_sync (
    .clk (rx_clk),
    .rst (write_rst),
    .d   (read_gray),
    .q   (read_gray_rx)
  );

  assign full = fill(write_index, to_index(read_gray_rx)) == pointer_t'(EB_DEPTH);

  // Control characters of the incoming word
  logic [7:0] terminate_lane;
  logic       start_lane0;
  logic       start_lane4;
  logic       has_start;
  logic       has_terminate;
  logic       terminate_after_start;

  for (genvar k = 0; k < 8; k++) begin : g_lane
    assign terminate_lane[k] = write_ctrl[k] && (write_data[8*k +: 8] == TERMINATE);
  end

  assign start_lane0 = write_ctrl[0] && (write_data[7:0] == START);
  assign start_lane4 = write_ctrl[4] && (write_data[39:32] == START);
  assign has_start = start_lane0 || start_lane4;
  assign has_terminate = |terminate_lane;
  assign terminate_after_start = start_lane0 ? |terminate_lane[7:1] : (start_lane4 && |terminate_lane[7:5]);

  // Frame tracking and the full check
  logic in_frame;
  logic frame_continues;
  logic skip;
  logic mark;
  logic eligible;
  logic write_now;
  logic lost_full;
  logic overflow_toggle;

  assign frame_continues = has_start ? !terminate_after_start : (in_frame && !has_terminate);
  assign eligible = enable_rx && !write_rst && (!skip || has_terminate);
  assign write_now = eligible && !full;
  assign lost_full = eligible && full;

  always_ff @(posedge rx_clk) begin
    if (write_rst) begin
      in_frame <= 1'b0;
      skip <= 1'b0;
      mark <= 1'b1;
      overflow_toggle <= 1'b0;
    end else begin
      in_frame <= frame_continues;
      if (!enable_rx) begin
        skip <= 1'b0;
        mark <= 1'b1;
      end else if (write_now) begin
        skip <= 1'b0;
        mark <= 1'b0;
      end else begin
        mark <= 1'b1;
        if (lost_full)
          skip <= frame_continues;
      end
      if (lost_full && ((in_frame && !skip) || has_start))
        overflow_toggle <= !overflow_toggle;
    end
  end

  // Word as stored, with the gap marked
  logic [63:0] stored_data;
  logic [7:0]  stored_ctrl;

  always_comb begin
    logic control_seen;
    control_seen = 1'b0;
    stored_data = write_data;
    stored_ctrl = write_ctrl;
    for (int k = 0; k < 8; k++) begin
      if (mark && !control_seen && (!write_ctrl[k] || terminate_lane[k])) begin
        stored_data[8*k +: 8] = ERROR;
        stored_ctrl[k] = 1'b1;
      end
      control_seen = control_seen || write_ctrl[k];
    end
  end

  // Write pointer
  always_ff @(posedge rx_clk) begin
    if (write_rst) begin
      write_index <= '0;
      write_row <= '0;
      write_gray <= GRAY_START;
    end else if (write_now) begin
      write_index <= step(write_index);
      write_row <= step_row(write_row);
      write_gray <= to_gray(step(write_index));
    end
  end

  // Storage, one clock gate per row
  logic [EB_DEPTH-1:0][71:0] rows;

  for (genvar r = 0; r < EB_DEPTH; r++) begin : g_row
    logic        row_clk;
    logic [71:0] row_word;

    ulc_clock_gate u_row_gate (
      .clk         (rx_clk),
      .enable      (write_now && (write_row == row_t'(r))),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_word <= {stored_ctrl, stored_data};
    end

    assign rows[r] = row_word;
  end

  // Read side, held in reset while either domain is
  logic     read_rst;
  pointer_t write_gray_core;
  pointer_t read_index;
  row_t     read_row;
  logic     pop;

  assign read_rst = core_rst | rx_rst_core;

  ulc_sync #(
    .WIDTH       (POINTER_BITS),
    .RESET_VALUE (GRAY_START)
  ) u_write_pointer_sync (
    .clk (core_clk),
    .rst (read_rst),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  assign read_ready = !read_rst && (write_gray_core != read_gray);
  assign pop = read_enable && read_ready;
  assign read_word = rows[read_row];

  always_ff @(posedge core_clk) begin
    if (read_rst) begin
      read_index <= '0;
      read_row <= '0;
      read_gray <= GRAY_START;
    end else if (pop) begin
      read_index <= step(read_index);
      read_row <= step_row(read_row);
      read_gray <= to_gray(step(read_index));
    end
  end

  // Overflow events into core_clk
  logic overflow_core;
  logic overflow_seen;

  ulc_sync u_overflow_sync (
    .clk (core_clk),
    .rst (read_rst),
    .d   (overflow_toggle),
    .q   (overflow_core)
  );

  always_ff @(posedge core_clk) begin
    if (read_rst) begin
      overflow_seen <= 1'b0;
      overflow_event <= 1'b0;
    end else begin
      overflow_seen <= overflow_core;
      overflow_event <= overflow_core != overflow_seen;
    end
  end

  // High-water mark, two cycles behind the pointers
  pointer_t   write_index_core;
  pointer_t   read_index_delayed;
  logic [4:0] occupancy;

  always_ff @(posedge core_clk) begin
    if (read_rst) begin
      write_index_core <= '0;
      read_index_delayed <= '0;
      occupancy <= '0;
    end else begin
      write_index_core <= to_index(write_gray_core);
      read_index_delayed <= read_index;
      occupancy <= 5'(fill(write_index_core, read_index_delayed));
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst)
      high_water <= '0;
    else if (occupancy > high_water)
      high_water <= occupancy;
  end

endmodule
