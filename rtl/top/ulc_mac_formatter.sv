// MAC formatter: one U-plane frame per combined section on the 64-bit MAC port.
// A section's 32-byte header goes out as soon as its descriptor arrives, then
// each PRB is cut into beats straight from the recompressor's output register.
// PRBs are 28 bytes, so an even PRB leaves its last four bytes in a carry that
// opens the next PRB's first beat, or closes the frame. Beats wait in a two-entry
// buffer whose head drives the port, so mac_ready reaches only the buffer's pointer
// and valid flags, and the beat logic sees only registered state.
module ulc_mac_formatter (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         port_rst,
  input  logic [47:0]  da,
  input  logic [47:0]  sa,
  input  logic [12:0]  pcid_base,
  input  logic         hdr_valid,
  input  logic [7:0]   hdr_frame,
  input  logic [3:0]   hdr_subframe,
  input  logic [5:0]   hdr_slot,
  input  logic [5:0]   hdr_symbol,
  input  logic [3:0]   hdr_filter,
  input  logic [2:0]   hdr_eaxc,
  input  logic [11:0]  hdr_section_id,
  input  logic         hdr_rb,
  input  logic [9:0]   hdr_start_prb,
  input  logic [8:0]   hdr_num_prb,
  output logic         hdr_ready,
  input  logic         prb_valid,
  input  logic [3:0]   prb_exponent,
  input  logic [215:0] prb_mantissa,
  output logic         prb_ready,
  output logic [63:0]  mac_data,
  output logic [7:0]   mac_keep,
  output logic         mac_last,
  output logic         mac_valid,
  input  logic         mac_ready,
  output logic [15:0]  prbs_sent,
  output logic [15:0]  sections_sent
);

  typedef enum logic [1:0] {
    S_IDLE,
    S_HEADER,
    S_PRB,
    S_CLOSE
  } state_t;

  state_t state;

  // Section fields
  logic [7:0]  frame;
  logic [3:0]  subframe;
  logic [5:0]  slot;
  logic [5:0]  symbol;
  logic [3:0]  filter;
  logic [2:0]  eaxc;
  logic [11:0] section_id;
  logic        rb;
  logic [9:0]  start_prb;
  logic [8:0]  num_prb;
  logic [7:0]  sequence_number;

  logic [7:0][7:0] sequence_count;

  logic [1:0]  header_beat;
  logic [8:0]  prb_index;
  logic [1:0]  prb_beat;
  logic [31:0] carry;

  logic buffer_full;
  logic beat_ok;

  assign beat_ok = !buffer_full;

  // Header beats, byte 0 of a beat in bits 7:0
  logic [15:0] payload_size;
  logic [15:0] pcid;
  logic [7:0]  num_prb_field;
  logic [3:0][63:0] header_beat_data;

  assign payload_size = 16'd14 + 16'(num_prb) * 16'd28;
  assign pcid = {pcid_base, eaxc};
  assign num_prb_field = num_prb[8] ? 8'd0 : num_prb[7:0];

  always_comb begin
    header_beat_data[0] = {sa[39:32], sa[47:40], da[7:0], da[15:8],
                           da[23:16], da[31:24], da[39:32], da[47:40]};
    header_beat_data[1] = {8'h00, 8'h10, 8'hFE, 8'hAE,
                           sa[7:0], sa[15:8], sa[23:16], sa[31:24]};
    header_beat_data[2] = {frame, {1'b0, 3'd1, filter}, 8'h80, sequence_number,
                           pcid[7:0], pcid[15:8], payload_size[7:0], payload_size[15:8]};
    header_beat_data[3] = {8'h00, 8'h91, num_prb_field, start_prb[7:0],
                           {section_id[3:0], rb, 1'b0, start_prb[9:8]},
                           section_id[11:4], {slot[1:0], symbol}, {subframe, slot[5:2]}};
  end

  // PRB bytes, byte 0 the exponent
  logic [27:0][7:0] prb_byte;

  always_comb begin
    prb_byte[0] = {4'd0, prb_exponent};
    for (int k = 1; k < 28; k++) begin
      prb_byte[k] = prb_mantissa[215 - 8*(k-1) -: 8];
    end
  end

  logic        last_prb;
  logic        odd_prb;
  logic [63:0] prb_beat_data;

  assign last_prb = (prb_index == num_prb - 9'd1);
  assign odd_prb = prb_index[0];

  always_comb begin
    case ({odd_prb, prb_beat})
      3'b000:  prb_beat_data = {prb_byte[7:0]};
      3'b001:  prb_beat_data = {prb_byte[15:8]};
      3'b010:  prb_beat_data = {prb_byte[23:16]};
      3'b100:  prb_beat_data = {prb_byte[3:0], carry};
      3'b101:  prb_beat_data = {prb_byte[11:4]};
      3'b110:  prb_beat_data = {prb_byte[19:12]};
      3'b111:  prb_beat_data = {prb_byte[27:20]};
      default: prb_beat_data = {prb_byte[7:0]};
    endcase
  end

  // Beat selection
  logic        beat_valid;
  logic [63:0] beat_data;
  logic [7:0]  beat_keep;
  logic        beat_last;
  logic        beat_prb_end;
  logic        header_take;
  logic        prb_done;

  always_comb begin
    beat_valid   = 1'b0;
    beat_data    = header_beat_data[0];
    beat_keep    = 8'hFF;
    beat_last    = 1'b0;
    beat_prb_end = 1'b0;
    header_take  = 1'b0;
    prb_done     = 1'b0;
    case (state)
      S_IDLE: begin
        header_take = hdr_valid && beat_ok;
        beat_valid  = header_take;
      end
      S_HEADER: begin
        beat_valid = beat_ok;
        beat_data  = header_beat_data[header_beat];
      end
      S_PRB: begin
        beat_valid   = beat_ok && prb_valid;
        beat_data    = prb_beat_data;
        beat_prb_end = odd_prb && (prb_beat == 2'd0 || prb_beat == 2'd3);
        beat_last    = odd_prb && prb_beat == 2'd3 && last_prb;
        prb_done     = beat_valid && (odd_prb ? prb_beat == 2'd3 : prb_beat == 2'd2);
      end
      S_CLOSE: begin
        beat_valid   = beat_ok;
        beat_data    = {32'd0, carry};
        beat_keep    = 8'h0F;
        beat_last    = 1'b1;
        beat_prb_end = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign hdr_ready = header_take;
  assign prb_ready = prb_done;

  // Section state
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      state          <= S_IDLE;
      header_beat    <= '0;
      prb_index      <= '0;
      prb_beat       <= '0;
      sequence_count <= '0;
    end else begin
      case (state)
        S_IDLE: begin
          if (header_take) begin
            sequence_count[hdr_eaxc] <= sequence_count[hdr_eaxc] + 8'd1;
            header_beat <= 2'd1;
            state       <= S_HEADER;
          end
        end
        S_HEADER: begin
          if (beat_valid) begin
            header_beat <= header_beat + 2'd1;
            if (header_beat == 2'd3) begin
              prb_index <= '0;
              prb_beat  <= '0;
              state     <= S_PRB;
            end
          end
        end
        S_PRB: begin
          if (beat_valid) begin
            prb_beat <= prb_beat + 2'd1;
            if (prb_done) begin
              prb_beat  <= '0;
              prb_index <= prb_index + 9'd1;
              if (last_prb) begin
                state <= odd_prb ? S_IDLE : S_CLOSE;
              end
            end
          end
        end
        S_CLOSE: begin
          if (beat_valid) begin
            state <= S_IDLE;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (header_take) begin
      frame      <= hdr_frame;
      subframe   <= hdr_subframe;
      slot       <= hdr_slot;
      symbol     <= hdr_symbol;
      filter     <= hdr_filter;
      eaxc       <= hdr_eaxc;
      section_id <= hdr_section_id;
      rb         <= hdr_rb;
      start_prb  <= hdr_start_prb;
      num_prb    <= hdr_num_prb;
      sequence_number <= sequence_count[hdr_eaxc];
    end
    if (prb_done && !odd_prb) begin
      carry <= {prb_byte[27], prb_byte[26], prb_byte[25], prb_byte[24]};
    end
  end

  // Output buffer
  logic [1:0][63:0] buffer_data;
  logic [1:0][7:0]  buffer_keep;
  logic [1:0]       buffer_last;
  logic [1:0]       buffer_prb_end;
  logic             write_pointer;
  logic [3:0]       read_pointer;
  logic             out_move;

  assign out_move = mac_valid && mac_ready;

  // port_rst comes straight from the synchronizer, one cycle ahead of core_rst,
  // so that mac_valid falls in the first cycle of reset.
  always_ff @(posedge core_clk) begin
    if (port_rst || core_rst)
      mac_valid <= 1'b0;
    else
      mac_valid <= buffer_full || beat_valid || (mac_valid && !mac_ready);
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      buffer_full   <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer  <= '0;
    end else begin
      buffer_full   <= !out_move && (buffer_full || (mac_valid && beat_valid));
      write_pointer <= write_pointer ^ beat_valid;
      read_pointer  <= read_pointer ^ {4{out_move}};
    end
  end

  always_ff @(posedge core_clk) begin
    if (beat_valid) begin
      buffer_data[write_pointer]    <= beat_data;
      buffer_keep[write_pointer]    <= beat_keep;
      buffer_last[write_pointer]    <= beat_last;
      buffer_prb_end[write_pointer] <= beat_prb_end;
    end
  end

  // Port multiplexer
  // Four equal copies of the read pointer each select a quarter of the port, so
  // no select net has more than about 20 loads between the flop and the pins.
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_port
    assign mac_data[16*quarter +: 16] = buffer_data[read_pointer[quarter]][16*quarter +: 16];
    assign mac_keep[2*quarter +: 2]   = buffer_keep[read_pointer[quarter]][2*quarter +: 2];
  end

  assign mac_last = buffer_last[read_pointer[3]];

  // Sent counters
  // A move is counted one cycle late, which keeps mac_ready off the counters.
  logic sent_prb;
  logic sent_section;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      sent_prb      <= 1'b0;
      sent_section  <= 1'b0;
      prbs_sent     <= '0;
      sections_sent <= '0;
    end else begin
      sent_prb     <= out_move && buffer_prb_end[read_pointer[0]];
      sent_section <= out_move && mac_last;
      if (sent_prb) begin
        prbs_sent <= prbs_sent + 16'd1;
      end
      if (sent_section) begin
        sections_sent <= sections_sent + 16'd1;
      end
    end
  end

endmodule
