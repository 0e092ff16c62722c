// Section unpacker.
// Payload nibbles wait in a 32-nibble ring, and each word's lane range is written
// behind them in the cycle it arrives. One item a cycle is cut from the front of the
// ring and the incoming word together: a 6-byte section header, the first beat of a PRB
// (exponent byte and two REs) or a later beat of two REs. When the payload ends inside a
// section, its remaining beats go out one a cycle with every RE not fully received at zero,
// unless the section is skipped, which then ends at once.
module ulc_unpacker (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic [8:0]  carrier_prb,
  input  logic        payload_valid,
  input  logic [63:0] payload_data,
  input  logic [2:0]  payload_start,
  input  logic [3:0]  payload_limit,
  input  logic        payload_end,
  input  logic        flush,
  output logic        ready,
  output logic        header_valid,
  output logic        header_first,
  output logic [11:0] header_section_id,
  output logic        header_rb,
  output logic        header_sym_inc,
  output logic [9:0]  header_start_prb,
  output logic [8:0]  header_num_prb,
  output logic [7:0]  header_comp_hdr,
  output logic        header_skip,
  output logic        beat_valid,
  output logic [35:0] beat_mantissas,
  output logic [3:0]  beat_exponent,
  output logic [8:0]  beat_prb,
  output logic        beat_prb_first,
  output logic        beat_prb_last,
  output logic        beat_sec_last,
  output logic        truncated
);

  localparam int RING = 32;
  localparam int FRONT = 12;

  // Queue state
  logic [RING-1:0][3:0] ring;
  logic [4:0]           read_pointer;
  logic [4:0]           write_pointer;
  logic [5:0]           queue_count;
  logic                 in_section;
  logic [2:0]           beat_index;
  logic [8:0]           prbs_left;
  logic [8:0]           prb_number;
  logic                 prb_step;
  logic [3:0]           exponent;
  logic                 ending;
  logic                 filling;
  logic                 first_section;

  // A word is taken only with at most 16 nibbles queued, so its 16 nibbles never
  // reach the oldest ones.
  assign ready = !ending && (queue_count <= 6'd16);

  // Incoming lanes, first payload byte moved to lane 0
  logic [15:0][3:0] incoming;
  logic [3:0]       incoming_bytes;

  always_comb begin
    logic [63:0] aligned;
    case (payload_start)
      3'd2:    aligned = {16'h0000, payload_data[63:16]};
      3'd6:    aligned = {48'h000000000000, payload_data[63:48]};
      default: aligned = payload_data;
    endcase
    for (int k = 0; k < 8; k++) begin
      incoming[2*k] = aligned[8*k+4 +: 4];
      incoming[2*k+1] = aligned[8*k +: 4];
    end
  end

  assign incoming_bytes = (payload_valid && (payload_limit > {1'b0, payload_start})) ? payload_limit - {1'b0, payload_start} : 4'd0;

  // Ring write, the whole word from write_pointer on
  logic [RING-1:0][3:0] spread;
  logic [RING-1:0][3:0] rotated;
  logic [RING-1:0]      write_window;

  assign spread = {{(RING-16){4'h0}}, incoming};
  assign rotated = (spread << (4 * write_pointer)) | (spread >> (4 * (6'd32 - {1'b0, write_pointer})));

  always_comb begin
    for (int i = 0; i < RING; i++)
      write_window[i] = (5'(i) - write_pointer) < 5'd16;
  end

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    logic           quarter_clk;
    logic [7:0][3:0] quarter;

    ulc_clock_gate u_quarter_gate (
      .clk         (core_clk),
      .enable      (payload_valid && |write_window[8*q +: 8]),
      .test_enable (scan_en),
      .gated_clk   (quarter_clk)
    );

    always_ff @(posedge quarter_clk) begin
      for (int i = 0; i < 8; i++) begin
        if (write_window[8*q + i])
          quarter[i] <= rotated[8*q + i];
      end
    end

    assign ring[8*q +: 8] = quarter;
  end

  // Front of the queue with the incoming word behind it
  logic [FRONT-1:0][3:0] queued_front;
  logic [15:0][3:0]      placed;
  logic [FRONT-1:0][3:0] combined;
  logic [6:0]            available;

  always_comb begin
    logic [4:0] index;
    for (int n = 0; n < FRONT; n++) begin
      index = read_pointer + 5'(n);
      queued_front[n] = ring[index];
    end
  end

  // Only the first 12 nibbles matter, so counts of 16 or more need no shift.
  assign placed = incoming << (4 * queue_count[3:0]);

  always_comb begin
    for (int n = 0; n < FRONT; n++)
      combined[n] = (6'(n) < queue_count) ? queued_front[n] : placed[n];
  end

  assign available = {1'b0, queue_count} + {2'b00, incoming_bytes, 1'b0};

  // Item at the front
  logic [6:0] need;
  logic       enough;
  logic       ending_now;
  logic       emit_header;
  logic       emit_beat;
  logic       finish;
  logic       skipping;
  logic       fill_allowed;
  logic       cut_skipped;

  assign need = !in_section ? 7'd12 : (beat_index == 3'd0) ? 7'd11 : 7'd9;
  assign enough = available >= need;
  assign ending_now = ending || payload_end;
  assign emit_header = !flush && !in_section && enough;
  assign finish = !flush && !in_section && !enough && ending_now;
  assign fill_allowed = !header_valid && !skipping;
  assign emit_beat = !flush && in_section && (enough || (ending_now && fill_allowed));
  assign cut_skipped = !flush && in_section && !enough && ending_now && !header_valid && skipping;

  // Section header fields
  function automatic logic [7:0] front_byte(input logic [FRONT-1:0][3:0] nibbles, input int index);
    return {nibbles[2*index], nibbles[2*index+1]};
  endfunction

  logic [7:0] header_bytes [5];
  logic [8:0] num_prb;

  always_comb begin
    for (int b = 0; b < 5; b++)
      header_bytes[b] = front_byte(combined, b);
  end

  assign num_prb = (header_bytes[3] == 8'h00) ? carrier_prb : {1'b0, header_bytes[3]};

  // Beat fields
  logic [35:0] beat_bits;
  logic        first_beat;
  logic        first_re_present;
  logic        exponent_present;
  logic [3:0]  beat_exponent_now;

  assign first_beat = beat_index == 3'd0;

  always_comb begin
    for (int n = 0; n < 9; n++)
      beat_bits[35-4*n -: 4] = first_beat ? combined[n+2] : combined[n];
  end

  assign first_re_present = available >= (first_beat ? 7'd7 : 7'd5);
  assign exponent_present = available >= 7'd2;
  assign beat_exponent_now = !first_beat ? exponent : exponent_present ? combined[1] : 4'h0;

  // Queue update
  logic [5:0] consumed;

  assign consumed = emit_header ? 6'd12 : (emit_beat && first_beat) ? 6'd11 : emit_beat ? 6'd9 : 6'd0;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_pointer <= 5'd0;
      write_pointer <= 5'd0;
      queue_count <= 6'd0;
    end else begin
      write_pointer <= write_pointer + 5'(incoming_bytes * 2);
      if (flush || finish || ((emit_header || emit_beat) && !enough)) begin
        read_pointer <= write_pointer + 5'(incoming_bytes * 2);
        queue_count <= 6'd0;
      end else begin
        read_pointer <= read_pointer + 5'(consumed);
        queue_count <= 6'(available - {1'b0, consumed});
      end
    end
  end

  // Section and PRB sequence
  always_ff @(posedge core_clk) begin
    if (core_rst || flush) begin
      in_section <= 1'b0;
      beat_index <= 3'd0;
      ending <= 1'b0;
      filling <= 1'b0;
      first_section <= 1'b1;
    end else begin
      if (finish) begin
        ending <= 1'b0;
        first_section <= 1'b1;
      end else begin
        ending <= ending_now;
      end
      if (emit_header) begin
        in_section <= num_prb != 9'd0;
        beat_index <= 3'd0;
        filling <= 1'b0;
        first_section <= 1'b0;
      end
      if (cut_skipped)
        in_section <= 1'b0;
      if (emit_beat) begin
        if (!enough)
          filling <= 1'b1;
        if (beat_index == 3'd5) begin
          beat_index <= 3'd0;
          if (prbs_left == 9'd1)
            in_section <= 1'b0;
        end else begin
          beat_index <= beat_index + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (emit_header) begin
      prbs_left <= num_prb;
      prb_number <= {header_bytes[1][0], header_bytes[2]};
      prb_step <= header_bytes[1][3];
    end else if (emit_beat && (beat_index == 3'd5)) begin
      prbs_left <= prbs_left - 9'd1;
      prb_number <= prb_number + (prb_step ? 9'd2 : 9'd1);
    end
    if (emit_beat && first_beat)
      exponent <= beat_exponent_now;
  end

  // Items
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      header_valid <= 1'b0;
      beat_valid <= 1'b0;
      truncated <= 1'b0;
    end else begin
      header_valid <= emit_header;
      beat_valid <= emit_beat;
      truncated <= emit_beat && !enough && !filling;
    end
  end

  always_ff @(posedge core_clk) begin
    if (emit_header) begin
      header_first <= first_section;
      header_section_id <= {header_bytes[0], header_bytes[1][7:4]};
      header_rb <= header_bytes[1][3];
      header_sym_inc <= header_bytes[1][2];
      header_start_prb <= {header_bytes[1][1:0], header_bytes[2]};
      header_num_prb <= num_prb;
      header_comp_hdr <= header_bytes[4];
    end
  end

  always_ff @(posedge core_clk) begin
    if (emit_beat) begin
      beat_mantissas[35:18] <= first_re_present ? beat_bits[35:18] : 18'd0;
      beat_mantissas[17:0] <= enough ? beat_bits[17:0] : 18'd0;
      beat_exponent <= beat_exponent_now;
      beat_prb <= prb_number;
      beat_prb_first <= first_beat;
      beat_prb_last <= beat_index == 3'd5;
      beat_sec_last <= (beat_index == 3'd5) && (prbs_left == 9'd1);
    end
  end

  // Skipped sections
  // A skipped section that the payload cuts short ends with no zero fill, because the fill
  // would hold back the next frame for six cycles a PRB. The rule reads the registered
  // header and is known from the section's second cycle, so a cut in the first cycle waits
  // one cycle and the rule's adder stays off the queue's paths.
  logic [10:0] last_prb;

  assign last_prb = {1'b0, header_start_prb} + (({2'b00, header_num_prb} - 11'd1) << header_rb);
  assign header_skip = (header_num_prb == 9'd0) || (last_prb >= {2'b00, carrier_prb});

  always_ff @(posedge core_clk) begin
    if (core_rst)
      skipping <= 1'b0;
    else if (header_valid)
      skipping <= header_skip;
  end

endmodule
