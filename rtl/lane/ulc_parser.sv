// Framer and header parser.
// Words from the elastic buffer wait in one register with their control characters
// decoded. A frame starts in lane 0 or 4 and a VLAN tag moves the later fields by
// 4 bytes, so every header field sits at a fixed word and lane once these two shifts
// are known, and the section bytes are passed on as a lane range of each word. A frame
// is accepted or dropped at the udCompHdr byte of its first section.
module ulc_parser (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        rx_rst_core,
  input  logic        cfg_enable,
  input  logic [12:0] cfg_pcid_match,
  input  logic [71:0] read_word,
  input  logic        read_ready,
  output logic        read_enable,
  input  logic        unpacker_ready,
  output logic        payload_valid,
  output logic [63:0] payload_data,
  output logic [2:0]  payload_start,
  output logic [3:0]  payload_limit,
  output logic        payload_end,
  output logic        frame_drop,
  output logic [7:0]  frame_id,
  output logic [3:0]  frame_subframe,
  output logic [5:0]  frame_slot,
  output logic [5:0]  frame_symbol,
  output logic [3:0]  frame_filter,
  output logic [2:0]  frame_eaxc,
  output logic        ev_frame_ok,
  output logic        ev_frame_dropped,
  output logic        ev_fcs_error
);

  localparam logic [7:0] START = 8'hFB;
  localparam logic [7:0] TERMINATE = 8'hFD;

  // Control characters of the word being read
  logic [63:0] next_data;
  logic [7:0]  next_ctrl;
  logic [3:0]  next_control;
  logic        next_terminate;

  assign next_data = read_word[63:0];
  assign next_ctrl = read_word[71:64];

  always_comb begin
    next_control = 4'd8;
    next_terminate = 1'b0;
    for (int k = 7; k >= 0; k--) begin
      if (next_ctrl[k]) begin
        next_control = 4'(k);
        next_terminate = next_data[8*k +: 8] == TERMINATE;
      end
    end
  end

  // Word register
  logic        word_valid;
  logic [63:0] word_data;
  logic [3:0]  word_control;
  logic        word_has_control;
  logic        word_terminate;
  logic        word_start0;
  logic        word_start4;
  logic        consume;
  logic        load;

  assign load = read_ready && (!word_valid || consume);
  assign read_enable = load;

  always_ff @(posedge core_clk) begin
    if (core_rst || rx_rst_core)
      word_valid <= 1'b0;
    else if (load)
      word_valid <= 1'b1;
    else if (consume)
      word_valid <= 1'b0;
  end

  always_ff @(posedge core_clk) begin
    if (load) begin
      word_data <= next_data;
      word_control <= next_control;
      word_has_control <= |next_ctrl;
      word_terminate <= next_terminate;
      word_start0 <= next_ctrl[0] && (next_data[7:0] == START);
      word_start4 <= next_ctrl[4] && (next_data[39:32] == START);
    end
  end

  // Frame state
  logic        in_frame;
  logic        offset4;
  logic        vlan;
  logic [2:0]  word_index;
  logic        header_ok;
  logic        size_ok;
  logic        decided;
  logic        accepted;
  logic        payload_active;
  logic        payload_last;
  logic [12:0] words_left;
  logic [2:0]  end_lane;
  logic [31:0] previous_high;

  // Field views
  // A word shifted by 4 lanes joins the previous word's upper half to the lower half
  // of this one. The view puts header bytes where an untagged lane-0 frame has them.
  logic [63:0] shifted_view;
  logic [63:0] view;
  logic        tag_word;
  logic        tag_seen;
  logic        vlan_now;
  logic        shift4;
  logic        shift8;
  logic        late;

  assign shifted_view = {word_data[31:0], previous_high};
  assign tag_word = in_frame && (word_index == (offset4 ? 3'd2 : 3'd1));
  assign tag_seen = offset4 ? (shifted_view[39:32] == 8'h81 && shifted_view[47:40] == 8'h00)
                            : (word_data[39:32] == 8'h81 && word_data[47:40] == 8'h00);
  assign vlan_now = tag_word ? tag_seen : vlan;
  assign shift4 = offset4 ^ vlan_now;
  assign shift8 = offset4 && vlan_now;
  assign late = offset4 || vlan_now;
  assign view = shift4 ? shifted_view : word_data;

  function automatic logic [7:0] view_byte(input logic [63:0] bytes, input int lane);
    return bytes[8*lane +: 8];
  endfunction

  logic header1;
  logic header2;
  logic header3;

  assign header1 = in_frame && (word_index == (late ? 3'd2 : 3'd1));
  assign header2 = in_frame && (word_index == (late ? 3'd3 : 3'd2));
  assign header3 = in_frame && (word_index == (late ? 3'd4 : 3'd3));

  // Checks
  logic        check1;
  logic        check2;
  logic [15:0] pcid;
  logic [7:0]  direction_byte;
  logic        comp_present;
  logic        comp_ok;
  logic        accept_now;
  logic        drop_now;

  assign check1 = ({view_byte(view, 4), view_byte(view, 5)} == 16'hAEFE)
               && (view_byte(view, 6)[7:4] == 4'h1)
               && (view_byte(view, 7) == 8'h00);
  assign pcid = {view_byte(view, 2), view_byte(view, 3)};
  assign direction_byte = view_byte(view, 6);
  assign check2 = (pcid[15:3] == cfg_pcid_match) && !direction_byte[7] && (direction_byte[6:4] == 3'd1);
  assign comp_present = word_control > (shift4 ? 4'd2 : 4'd6);
  assign comp_ok = view_byte(view, 6) == 8'h91;

  // Payload size
  logic        size_word;
  logic [15:0] size_low;
  logic [15:0] size_high;
  logic [15:0] size;

  assign size_word = in_frame && (word_index == (shift8 ? 3'd3 : 3'd2));
  assign size_low = {view_byte(word_data, 0), view_byte(word_data, 1)};
  assign size_high = {view_byte(word_data, 4), view_byte(word_data, 5)};
  assign size = shift4 ? size_high : size_low;

  // Payload lanes of this word
  logic       payload_first;
  logic       payload_here;
  logic [2:0] start_lane;
  logic [3:0] limit_lane;
  logic       ends_here;

  assign payload_first = in_frame && !decided && header_ok && size_ok && !payload_active
                      && (word_index == ((offset4 && vlan) ? 3'd4 : 3'd3))
                      && (word_control > ((offset4 ^ vlan) ? 4'd6 : 4'd2));
  assign payload_here = in_frame && (payload_active || payload_first);

  // Only words with payload wait for the unpacker, so idles and the next frame's
  // headers keep draining the buffer while a cut section is filled.
  assign consume = word_valid && !rx_rst_core && (unpacker_ready || !payload_here);
  assign start_lane = payload_first ? ((offset4 ^ vlan) ? 3'd6 : 3'd2) : 3'd0;
  assign limit_lane = payload_last ? {1'b0, end_lane} : 4'd8;
  assign ends_here = in_frame && word_has_control;

  // Abort with no word: the buffer is in reset, or the lane is off and drained
  logic abort;
  logic starting;

  assign abort = rx_rst_core || (!cfg_enable && !read_ready && !word_valid);
  assign starting = consume && (word_start0 || word_start4);

  assign accept_now = consume && header3 && !decided && header_ok && size_ok && comp_present && comp_ok;
  assign drop_now = (consume && header3 && !decided && !(header_ok && size_ok && comp_present && comp_ok))
                 || (consume && ends_here && !decided && !header3)
                 || (abort && in_frame && !decided);

  // Unpacker interface
  assign payload_data = word_data;
  assign payload_start = start_lane;
  assign payload_limit = (word_control < limit_lane) ? word_control : limit_lane;
  assign payload_valid = consume && payload_here;
  assign payload_end = (consume && payload_here && (payload_last || word_has_control)) || (abort && in_frame && payload_active);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      in_frame <= 1'b0;
      offset4 <= 1'b0;
      vlan <= 1'b0;
      word_index <= 3'd0;
      header_ok <= 1'b0;
      size_ok <= 1'b0;
      decided <= 1'b0;
      accepted <= 1'b0;
      payload_active <= 1'b0;
      payload_last <= 1'b0;
    end else if (consume) begin
      if (starting) begin
        in_frame <= 1'b1;
        offset4 <= !word_start0;
        vlan <= 1'b0;
        word_index <= 3'd0;
        header_ok <= 1'b1;
        size_ok <= 1'b0;
        decided <= 1'b0;
        accepted <= 1'b0;
        payload_active <= 1'b0;
        payload_last <= 1'b0;
      end else if (in_frame) begin
        if (word_has_control)
          in_frame <= 1'b0;
        if (word_index != 3'd7)
          word_index <= word_index + 3'd1;
        if (tag_word)
          vlan <= tag_seen;
        if (header1 && !check1)
          header_ok <= 1'b0;
        if (header2 && !check2)
          header_ok <= 1'b0;
        if (size_word)
          size_ok <= size >= 16'd14;
        if (header3 && !decided) begin
          decided <= 1'b1;
          accepted <= accept_now;
        end
        if (drop_now)
          payload_active <= 1'b0;
        else if (payload_here) begin
          payload_active <= !(payload_last || word_has_control);
          payload_last <= words_left == 13'd1;
        end
      end
    end else if (abort) begin
      in_frame <= 1'b0;
      payload_active <= 1'b0;
    end
  end

  // Payload word count from the size: the first byte after the payload is at
  // raw position 18 + shift + size, and the first payload word is word 3, or 4
  // in a tagged lane-4 frame.
  logic [12:0] words_low;
  logic [12:0] words_high;

  assign words_low = size_low[15:3] - {12'd0, size_low[2:0] < 3'd6};
  assign words_high = size_high[15:3] - {12'd0, size_high[2:0] < 3'd2};

  always_ff @(posedge core_clk) begin
    if (consume && size_word) begin
      words_left <= shift4 ? words_high : words_low;
      end_lane <= shift4 ? size_high[2:0] + 3'd6 : size_low[2:0] + 3'd2;
    end else if (consume && payload_here) begin
      words_left <= words_left - 13'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (consume)
      previous_high <= word_data[63:32];
  end

  // Frame fields
  // They move to the outputs only when a frame is accepted, because the sections of
  // the previous frame may still be leaving the unpacker until then.
  logic [2:0] pending_eaxc;
  logic [3:0] pending_filter;
  logic [7:0] pending_id;

  always_ff @(posedge core_clk) begin
    if (consume && header2) begin
      pending_eaxc <= pcid[2:0];
      pending_filter <= direction_byte[3:0];
      pending_id <= view_byte(view, 7);
    end
  end

  always_ff @(posedge core_clk) begin
    if (accept_now) begin
      frame_eaxc <= pending_eaxc;
      frame_filter <= pending_filter;
      frame_id <= pending_id;
      frame_subframe <= view_byte(view, 0)[7:4];
      frame_slot <= {view_byte(view, 0)[3:0], view_byte(view, 1)[7:6]};
      frame_symbol <= view_byte(view, 1)[5:0];
    end
  end

  // Events, and the unpacker flush for a dropped frame that has sent it bytes
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      frame_drop <= 1'b0;
      ev_frame_ok <= 1'b0;
      ev_frame_dropped <= 1'b0;
    end else begin
      frame_drop <= drop_now && (payload_active || (consume && payload_here));
      ev_frame_ok <= accept_now;
      ev_frame_dropped <= drop_now;
    end
  end

  // FCS over the frame bytes, checked only for an accepted frame that ends with a
  // terminate character
  ulc_crc32 u_crc (
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .word_valid   (consume && in_frame),
    .word_first   (word_index == 3'd0),
    .word_offset4 (offset4),
    .word_last    (word_has_control),
    .word_check   ((accepted || accept_now) && word_terminate),
    .word_bytes   (word_control[2:0]),
    .word_data    (word_data),
    .fcs_error    (ev_fcs_error)
  );

endmodule
