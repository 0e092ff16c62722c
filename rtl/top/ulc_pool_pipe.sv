// One of the pool's four access pipes, owning the two SRAMs of one word address
// modulo four.
// Each cycle it takes one operation: a header write, a fresh-word write, a
// header or tail read, or a data add that merges every lane offering the same
// word. The add runs select, SRAM read, capture and add stages, and takes the
// old value from the three newest results when the SRAM copy is not yet
// written, so back-to-back adds to one word need no SRAM round trip. A result
// that completes a word of the tail's PRB is forwarded instead of written.
module ulc_pool_pipe (
  input  logic              core_clk,
  input  logic              core_rst,

  // Ring state
  input  logic [11:0]       tail_ptr,
  input  logic [11:0]       used,
  input  logic [3:0]        expected,
  input  logic [15:0]       now,
  input  logic [11:0]       age_limit,

  // Tail PRB
  input  logic              tail_prb_valid,
  input  logic [11:0]       tail_prb_base,
  input  logic [3:0]        tail_got,
  input  logic              forward_ok,
  input  logic              forward_block,
  output logic              deliver,
  output logic [1:0]        deliver_index,
  output logic              read_back,
  output logic              probe_done,
  output logic [1:0]        probe_index,
  output logic [15:0]       probe_time,

  // Lane words
  input  logic [3:0]        data_valid,
  input  logic [3:0][11:0]  data_addr,
  input  logic [3:0][95:0]  data_contrib,
  input  logic [3:0][1:0]   lane_rank,
  input  logic [3:0]        lane_urgent,
  output logic [3:0]        data_take,
  output logic [2:0]        late_words,

  // Lane header reads
  input  logic [3:0]        header_read_valid,
  input  logic [3:0][11:0]  header_read_addr,
  output logic [3:0]        header_read_take,

  // Tail reads
  input  logic              tail_read_valid,
  input  logic [11:0]       tail_read_addr,
  input  logic              tail_read_fresh,
  input  logic [15:0]       tail_read_time,
  input  logic              tail_read_final,
  input  logic              tail_read_header,
  output logic              tail_read_take,

  // Header writes
  input  logic              header_write_valid,
  input  logic [11:0]       header_write_addr,
  input  logic [88:0]       header_write_word,
  output logic              header_write_take,

  // Fresh words: whether each offer is one, and its claim time
  input  logic [3:0]        data_fresh,
  input  logic [3:0][15:0]  data_fresh_time,
  output logic              fresh_clear,
  output logic [11:0]       fresh_clear_addr,
  input  logic              flush_valid,
  input  logic [11:0]       flush_addr,
  input  logic [15:0]       flush_time,

  // SRAMs of this pipe, bank k holding words with address bit 2 equal to k
  output logic [1:0]        ram_enable,
  output logic [1:0]        ram_write,
  output logic [1:0][7:0]   ram_address,
  output logic [1:0][127:0] ram_write_data,
  input  logic [1:0][127:0] ram_read_data,

  // Results
  output logic              result_valid,
  output logic [2:0]        result_kind,
  output logic [1:0]        result_lane,
  output logic [127:0]      result_word,
  output logic              result_forward,
  output logic [1:0]        result_index
);

  localparam logic [2:0] K_NONE       = 3'd0;
  localparam logic [2:0] K_DATA       = 3'd1;
  localparam logic [2:0] K_LANE_READ  = 3'd2;
  localparam logic [2:0] K_TAIL_READ  = 3'd3;
  localparam logic [2:0] K_TAIL_HDR   = 3'd4;
  localparam logic [2:0] K_HDR_WRITE  = 3'd5;
  localparam logic [2:0] K_FLUSH      = 3'd6;

  // Pipeline registers
  logic         op_valid;
  logic [2:0]   op_kind;
  logic [11:0]  op_addr;
  logic [3:0]   op_lanes;
  logic [1:0]   op_lane;
  logic         op_final;
  logic         op_fresh;
  logic [15:0]  op_fresh_time;
  logic [107:0] op_sum;
  logic [107:0] op_carry;

  logic         add_valid;
  logic [2:0]   add_kind;
  logic [11:0]  add_addr;
  logic [3:0]   add_lanes;
  logic [1:0]   add_lane;
  logic         add_final;
  logic [107:0] add_value;
  logic [127:0] add_old;
  logic         add_forward;

  logic         r_valid;
  logic [2:0]   r_kind;
  logic [11:0]  r_addr;
  logic [1:0]   r_lane;
  logic [127:0] r_word;
  logic         r_write;
  logic         r_forward;
  logic [1:0]   r_index;

  logic         h1_valid;
  logic         op_fwd;
  logic         add_fwd;
  logic         r_fwd;
  logic         h1_fwd;
  logic [11:0]  h1_addr;
  logic [127:0] h1_word;

  logic         wb_valid;
  logic [10:2]  wb_addr;
  logic [127:0] wb_word;

  // A delayed write always goes in the cycle after its result, so it takes
  // its address and word from the stage that holds them then.
  assign wb_addr = h1_addr[10:2];
  assign wb_word = h1_word;

  // Candidate words: fresh, already in the pipe, or on the bank of a delayed write.
  // Only results that hold the word's current value are forwarded: a lane's
  // header read of a word not yet written returns whatever the SRAM held.
  function automatic logic in_flight(input logic [11:0] addr, input logic v0, input logic [11:0] a0,
                                     input logic v1, input logic [11:0] a1, input logic v2,
                                     input logic [11:0] a2);
    return (v0 && a0 == addr) || (v1 && a1 == addr) || (v2 && a2 == addr);
  endfunction

  logic [3:0] lane_fresh;
  logic [3:0] lane_flight;
  logic [3:0] lane_ok;
  logic [3:0][3:0] lane_same;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_fresh[lane] = data_fresh[lane];
      lane_flight[lane] = in_flight(data_addr[lane], op_valid && op_fwd, op_addr, add_valid && add_fwd, add_addr,
                                  r_valid && r_fwd, r_addr);
      lane_ok[lane] = data_valid[lane] && !(wb_valid && data_addr[lane][2] == wb_addr[2]);
      for (int other = 0; other < 4; other++) begin
        lane_same[lane][other] = data_addr[lane] == data_addr[other];
      end
    end
  end

  // Operation select
  logic        select_valid;
  logic [2:0]  select_kind;
  logic [11:0] select_addr;
  logic [3:0]  select_lanes;
  logic [1:0]  select_lane;
  logic        select_final;
  logic        select_fresh;
  logic [15:0] select_fresh_time;
  logic        select_read;
  logic [3:0]  header_pick;
  logic        data_pick_valid;
  logic [1:0]  data_pick;
  logic        urgent_ok;
  logic        tail_fresh;
  logic        tail_ok;

  assign tail_fresh = !tail_read_header && tail_read_fresh;
  assign tail_ok = tail_read_valid && !(wb_valid && tail_read_addr[2] == wb_addr[2]);

  always_comb begin
    header_pick = '0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (header_read_valid[lane] && !(wb_valid && header_read_addr[lane][2] == wb_addr[2])) begin
        header_pick = 4'b0001 << lane;
      end
    end

    data_pick_valid = 1'b0;
    data_pick = '0;
    for (int k = 3; k >= 0; k--) begin
      if (lane_ok[lane_rank[k]]) begin
        data_pick_valid = 1'b1;
        data_pick = lane_rank[k];
      end
    end

    // Nearly full lanes are ranked ahead of the others, so when one of them
    // offers a word here the pick above is such a lane
    urgent_ok = (lane_urgent & lane_ok) != '0;
  end

  // Order: header write, flush, add of a nearly full lane, header read, tail
  // read, other adds
  always_comb begin
    select_valid      = 1'b1;
    select_kind       = K_NONE;
    select_addr       = data_addr[data_pick];
    select_lanes      = '0;
    select_lane       = '0;
    select_final      = 1'b0;
    select_fresh      = 1'b0;
    select_fresh_time = data_fresh_time[data_pick];
    select_read       = 1'b0;
    if (header_write_valid) begin
      select_kind = K_HDR_WRITE;
      select_addr = header_write_addr;
    end else if (flush_valid) begin
      select_kind       = K_FLUSH;
      select_addr       = flush_addr;
      select_fresh      = 1'b1;
      select_fresh_time = flush_time;
    end else if (header_pick != '0 && !urgent_ok) begin
      select_kind = K_LANE_READ;
      for (int lane = 0; lane < 4; lane++) begin
        if (header_pick[lane]) begin
          select_addr = header_read_addr[lane];
          select_lane = 2'(lane);
        end
      end
      select_read = !in_flight(select_addr, op_valid && op_fwd, op_addr, add_valid && add_fwd, add_addr,
                                  r_valid && r_fwd, r_addr);
    end else if (tail_ok && !urgent_ok) begin
      select_kind       = tail_read_header ? K_TAIL_HDR : K_TAIL_READ;
      select_addr       = tail_read_addr;
      select_final      = tail_read_final;
      select_fresh      = tail_fresh;
      select_fresh_time = tail_read_time;
      select_read       = !tail_fresh &&
                          !in_flight(tail_read_addr, op_valid && op_fwd, op_addr, add_valid && add_fwd, add_addr,
                                  r_valid && r_fwd, r_addr);
    end else if (data_pick_valid) begin
      select_kind  = K_DATA;
      select_fresh = lane_fresh[data_pick];
      select_read  = !lane_fresh[data_pick] && !lane_flight[data_pick];
      for (int lane = 0; lane < 4; lane++) begin
        select_lanes[lane] = data_valid[lane] && lane_same[data_pick][lane];
      end
    end else begin
      select_valid = 1'b0;
    end
  end

  assign header_write_take = select_kind == K_HDR_WRITE;
  assign header_read_take  = (select_kind == K_LANE_READ) ? header_pick : 4'b0000;
  assign tail_read_take    = select_kind == K_TAIL_READ || select_kind == K_TAIL_HDR;
  assign data_take         = select_lanes;

  // The pool clears a fresh word a cycle after its first write was chosen, so
  // an operation chosen in between still sees it fresh. The forwarding of the
  // add stage then gives it the written value, and a flush writes that value back.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      fresh_clear <= 1'b0;
    end else begin
      fresh_clear <= select_fresh && (select_kind == K_DATA || select_kind == K_FLUSH);
    end
    fresh_clear_addr <= select_addr;
  end

  // Merge of the lanes' contributions into sum and carry
  logic [107:0] merge_sum;
  logic [107:0] merge_carry;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      logic [3:0][17:0] term;
      logic [17:0] s1;
      logic [17:0] c1;
      logic [17:0] s2;
      logic [17:0] c2;
      for (int lane = 0; lane < 4; lane++) begin
        term[lane] = select_lanes[lane] ? {{2{data_contrib[lane][16*k+15]}}, data_contrib[lane][16*k +: 16]} : '0;
      end
      s1 = term[0] ^ term[1] ^ term[2];
      c1 = ((term[0] & term[1]) | (term[0] & term[2]) | (term[1] & term[2])) << 1;
      s2 = s1 ^ c1 ^ term[3];
      c2 = ((s1 & c1) | (s1 & term[3]) | (c1 & term[3])) << 1;
      merge_sum[18*k +: 18] = s2;
      merge_carry[18*k +: 18] = c2;
    end
    if (select_kind == K_HDR_WRITE) begin
      merge_sum = {19'd0, header_write_word};
    end
  end

  // SRAM access: the select read, a delayed write, or the result write
  logic       select_bank;
  logic       r_direct;
  logic       r_delay;

  assign select_bank = select_addr[2];
  assign r_direct = r_valid && r_write && !(select_read && select_bank == r_addr[2]) &&
                    !(wb_valid && wb_addr[2] == r_addr[2]);
  assign r_delay = r_valid && r_write && !r_direct;

  // Write data comes from registers alone; it is ignored in a read cycle.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      ram_enable[bank]     = 1'b0;
      ram_write[bank]      = 1'b0;
      ram_address[bank]    = select_addr[10:3];
      ram_write_data[bank] = (wb_valid && wb_addr[2] == 1'(bank)) ? wb_word : r_word;
      if (select_read && select_bank == 1'(bank)) begin
        ram_enable[bank] = 1'b1;
      end else if (wb_valid && wb_addr[2] == 1'(bank)) begin
        ram_enable[bank]     = 1'b1;
        ram_write[bank]      = 1'b1;
        ram_address[bank]    = wb_addr[10:3];
      end else if (r_direct && r_addr[2] == 1'(bank)) begin
        ram_enable[bank]  = 1'b1;
        ram_write[bank]   = 1'b1;
        ram_address[bank] = r_addr[10:3];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= r_delay;
    end
  end

  // Select to capture
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= select_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    op_kind       <= select_kind;
    op_addr       <= select_addr;
    op_lanes      <= select_lanes;
    op_lane       <= select_lane;
    op_final      <= select_final;
    op_fresh      <= select_fresh;
    op_fresh_time <= select_fresh_time;
    op_fwd        <= select_kind == K_DATA || select_kind == K_TAIL_READ || select_kind == K_HDR_WRITE ||
                     select_kind == K_FLUSH;
    op_sum        <= merge_sum;
    op_carry      <= merge_carry;
  end

  // Capture to add
  logic [127:0] captured;
  logic [107:0] value;
  logic [2:0]   forward_select;
  logic [127:0] old_early;

  always_comb begin
    captured = ram_read_data[op_addr[2]];
    // A header write has no carry row, so its word passes the adders unchanged
    for (int k = 0; k < 6; k++) begin
      value[18*k +: 18] = op_sum[18*k +: 18] + op_carry[18*k +: 18];
    end
    forward_select[0] = add_valid && add_fwd && add_addr == op_addr;
    forward_select[1] = !forward_select[0] && r_valid && r_fwd && r_addr == op_addr;
    forward_select[2] = !forward_select[0] && !forward_select[1] && h1_valid && h1_fwd && h1_addr == op_addr;

    // Old value, but for the result one stage ahead, which is known only in
    // the add stage itself
    if (forward_select[1]) begin
      old_early = r_word;
    end else if (forward_select[2]) begin
      old_early = h1_word;
    end else if (op_fresh) begin
      old_early = {op_fresh_time, 4'd0, 108'd0};
    end else begin
      old_early = captured;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= op_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    add_kind           <= op_kind;
    add_addr           <= op_addr;
    add_lanes          <= op_lanes;
    add_lane           <= op_lane;
    add_final          <= op_final;
    add_value          <= value;
    add_forward        <= forward_select[0];
    add_fwd            <= op_fwd;
    add_old            <= old_early;
  end

  // Add, completion and forwarding
  logic [127:0] old_word;
  logic [127:0] new_word;
  logic [15:0]  word_age;
  logic         lanes_complete;
  logic         word_complete;
  logic [11:0]  tail_offset;
  logic         word_in_tail_prb;
  logic         forward_now;
  logic         word_late;

  always_comb begin
    old_word = add_forward ? r_word : add_old;

    new_word = old_word;
    case (add_kind)
      K_DATA: begin
        for (int k = 0; k < 6; k++) begin
          new_word[18*k +: 18] = old_word[18*k +: 18] + add_value[18*k +: 18];
        end
        new_word[111:108] = old_word[111:108] | add_lanes;
      end
      K_HDR_WRITE: begin
        new_word = {20'd0, add_value};
      end
      default: begin
      end
    endcase

    // Taken before the kind's multiplexer: an add keeps the time and only
    // ORs its lanes into the mask, and other kinds carry no lanes
    word_age = now - old_word[127:112];
    lanes_complete = (~(old_word[111:108] | add_lanes) & expected) == 4'd0;
    word_complete = lanes_complete || (add_kind == K_TAIL_READ && (add_final || word_age >= 16'(age_limit)));
    tail_offset = add_addr - tail_prb_base;
    word_in_tail_prb = tail_prb_valid && tail_offset < 12'd4;
    word_late = add_valid && add_kind == K_DATA &&
                ((add_addr - tail_ptr) >= used || (word_in_tail_prb && tail_got[tail_offset[1:0]]));
    forward_now = add_valid && (add_kind == K_DATA || add_kind == K_TAIL_READ) && word_complete &&
                  !word_late && word_in_tail_prb && !tail_got[tail_offset[1:0]] && forward_ok && !forward_block;
  end

  // Late words, counted a cycle later
  always_ff @(posedge core_clk) begin
    if (core_rst || !word_late) begin
      late_words <= '0;
    end else begin
      late_words <= 3'(add_lanes[0]) + 3'(add_lanes[1]) + 3'(add_lanes[2]) + 3'(add_lanes[3]);
    end
  end

  // Completion check: an add completes a word only with every expected lane
  // in its mask, so a lane that leaves the set never completes one alone.
  always_ff @(posedge core_clk) begin
    if (!core_rst && forward_now && add_kind == K_DATA) begin
      assert ((~new_word[111:108] & expected) == 4'd0)
        else $error("pool word sent before every expected lane added to it");
    end
  end

  assign deliver       = forward_now;
  assign deliver_index = tail_offset[1:0];
  assign read_back     = add_valid && add_kind == K_TAIL_READ && word_in_tail_prb;
  assign probe_done    = read_back && !forward_now;
  assign probe_index   = tail_offset[1:0];
  assign probe_time    = old_word[127:112];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      r_valid  <= 1'b0;
      h1_valid <= 1'b0;
    end else begin
      r_valid  <= add_valid;
      h1_valid <= r_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    r_kind    <= add_kind;
    r_addr    <= add_addr;
    r_lane    <= add_lane;
    r_word    <= new_word;
    r_write   <= (add_kind == K_DATA && !forward_now && !word_late) || add_kind == K_HDR_WRITE ||
                 add_kind == K_FLUSH;
    r_forward <= forward_now;
    r_index   <= tail_offset[1:0];
    h1_addr   <= r_addr;
    r_fwd     <= add_fwd;
    h1_fwd    <= r_fwd;
    h1_word   <= r_word;
  end

  assign result_valid   = r_valid;
  assign result_kind    = r_kind;
  assign result_lane    = r_lane;
  assign result_word    = r_word;
  assign result_forward = r_valid && r_forward;
  assign result_index   = r_index;

endmodule
