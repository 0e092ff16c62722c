// Deskew pool: the eight deskew SRAMs as one ring of 2,048 words of running sums.
// Each lane's front end places its sections in the ring and offers finished
// words; four access pipes, one per word address modulo four, add them into the
// SRAMs and merge lanes that reach the same word together. New headers and PRBs are
// claimed here at the head, one claim a cycle, and the tail sends the ring in
// order to the recompressor and the formatter.
module ulc_deskew_pool (
  input  logic              core_clk,
  input  logic              core_rst,
  input  logic              scan_en,
  input  logic [3:0]        lane_expected,
  input  logic [11:0]       age_limit,
  input  logic [3:0]        smp_valid,
  input  logic [3:0][63:0]  smp_data,
  input  logic [3:0]        smp_prb_first,
  input  logic [3:0]        smp_prb_last,
  input  logic [3:0]        smp_sec_last,
  input  logic [3:0]        sec_valid,
  input  logic [3:0][7:0]   sec_frame,
  input  logic [3:0][3:0]   sec_subframe,
  input  logic [3:0][5:0]   sec_slot,
  input  logic [3:0][5:0]   sec_symbol,
  input  logic [3:0][3:0]   sec_filter,
  input  logic [3:0][2:0]   sec_eaxc,
  input  logic [3:0][11:0]  sec_section_id,
  input  logic [3:0]        sec_rb,
  input  logic [3:0][9:0]   sec_start_prb,
  input  logic [3:0][8:0]   sec_num_prb,
  output logic [1:0]        rec_word_valid,
  output logic [1:0][1:0]   rec_word_index,
  output logic [1:0][107:0] rec_word_data,
  output logic              rec_zero_prb,
  input  logic              rec_taken,
  output logic              hdr_valid,
  output logic [7:0]        hdr_frame,
  output logic [3:0]        hdr_subframe,
  output logic [5:0]        hdr_slot,
  output logic [5:0]        hdr_symbol,
  output logic [3:0]        hdr_filter,
  output logic [2:0]        hdr_eaxc,
  output logic [11:0]       hdr_section_id,
  output logic              hdr_rb,
  output logic [9:0]        hdr_start_prb,
  output logic [8:0]        hdr_num_prb,
  input  logic              hdr_ready,
  output logic [3:0][15:0]  section_drops,
  output logic [15:0]       late_drops,
  output logic [15:0]       lost_prbs,
  output logic [15:0]       pool_high_water
);

  localparam logic [2:0] K_LANE_READ = 3'd2;
  localparam logic [2:0] K_TAIL_HDR  = 3'd4;

  function automatic logic [23:0] section_time(input logic [57:0] section_key);
    return {section_key[7:0], section_key[11:8], section_key[17:12], section_key[23:18]};
  endfunction

  // Cycle count for first-arrival times
  logic [15:0] now;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      now <= '0;
    end else begin
      now <= now + 16'd1;
    end
  end

  // Section keys and the fields that travel with them
  logic [3:0][57:0] lane_key_in;
  logic [3:0][4:0]  lane_extra;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_key_in[lane] = {sec_num_prb[lane], sec_start_prb[lane], sec_section_id[lane], sec_eaxc[lane],
                           sec_symbol[lane], sec_slot[lane], sec_subframe[lane], sec_frame[lane]};
    end
  end

  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (sec_valid[lane]) begin
        lane_extra[lane] <= {sec_rb[lane], sec_filter[lane]};
      end
    end
  end

  // Ring pointers and the head section
  logic [11:0] head_ptr;
  logic [11:0] tail_ptr;
  logic [11:0] used;
  logic        head_open;
  logic [11:0] head_hdr;
  logic [88:0] head_word;
  logic [8:0]  head_claimed;
  logic        head_truncated;
  logic        close_valid;
  logic [11:0] close_hdr;
  logic [8:0]  close_stored;

  // Reserved section: the rest of a head section that a header claim met
  // while a lane was still delivering it
  logic        res_valid;
  logic        res_closed;
  logic [11:0] res_hdr;
  logic [8:0]  res_num;
  logic [8:0]  res_claimed;
  logic [11:0] res_base;
  logic [10:0] reserve_words;
  logic [11:0] header_addr;
  logic        res_passed;

  assign used = head_ptr - tail_ptr;

  // Free words, registered from the next head pointer and the current tail.
  // The tail only frees words, so the count is never more than the truth.
  // The claim arrives late, so it only picks one of three counts made from
  // registers.
  logic [12:0] free_count;
  logic [12:0] free_now;

  assign free_now = 13'd2048 - {1'b0, used};

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      free_count <= 13'd2048;
    end else begin
      if (prb_claim) begin
        free_count <= free_now - 13'd4;
      end else if (header_claim) begin
        free_count <= free_now - 13'd1 - {2'd0, reserve_words};
      end else begin
        free_count <= free_now;
      end
    end
  end

  // Recent PRB claims: their claim times, and the words not written yet.
  // An entry keeps its time after its words are written, for the tail's age check.
  logic [4:0]       fresh_valid;
  logic [4:0][11:0] fresh_base;
  logic [4:0][3:0]  fresh_mask;
  logic [4:0][15:0] fresh_time;
  logic [1:0]       fresh_slot;
  logic [4:0][3:0]  fresh_cleared;
  logic [3:0]       fresh_clear;
  logic [3:0][11:0] fresh_clear_addr;
  logic [3:0][4:0][11:0] fresh_clear_offset;
  logic             evict_fresh;

  // Lanes
  logic [3:0]            claim_header;
  logic [3:0][57:0]      claim_key;
  logic [3:0]            claim_header_granted;
  logic [3:0]            claim_header_full;
  logic [3:0]            claim_prb;
  logic [3:0][8:0]       claim_prb_index;
  logic [3:0]            claim_prb_reserved;
  logic [3:0]            lane_header_read;
  logic [3:0][11:0]      lane_header_read_addr;
  logic [3:0]            lane_header_read_take;
  logic [3:0]            lane_header_response;
  logic [3:0][57:0]      lane_header_response_key;
  logic [3:0][8:0]       lane_header_response_stored;
  logic [3:0][16:0]      lane_header_response_stamp;
  logic [3:0][16:0]      claim_stamp;
  logic [3:0][3:0]       lane_data_valid;
  logic [3:0][3:0][11:0] lane_data_addr;
  logic [3:0][3:0][11:0] lane_data_base;
  logic [3:0][3:0][1:0]  lane_data_index;
  logic [3:0][3:0][95:0] lane_data_contrib;
  logic [3:0][3:0]       lane_data_take;
  logic [3:0][11:0]      lane_progress;
  logic [3:0]            lane_pressure;
  logic [3:0]            lane_section_drop;
  logic [3:0]            lane_holding;
  logic [3:0][11:0]      lane_hdr;
  logic [3:0][11:0]      lane_position;
  logic [3:0]            lane_claim_insert;
  logic [3:0]            lane_claim_entry;
  logic [3:0]            lane_insert_placed;
  logic [3:0]            lane_insert_hit;
  logic [3:0][11:0]      lane_insert_hdr;
  logic [3:0]            lane_insert_refused;

  logic        tail_section_valid;
  logic [11:0] tail_section;
  logic [57:0] tail_key;
  logic [16:0] tail_stamp;
  logic [8:0]  tail_stored;
  logic [3:0]       sent_valid;
  logic [3:0][57:0] sent_key;
  logic             sent_new;

  // Latest claimed time of each eAxC, and the rest of the key of its last
  // claim, taken from the head header register a cycle after each grant and
  // forgotten after 65,536 cycles without a header claim. They are kept per
  // eAxC because the time of a U-plane stream rises only within its eAxC, and
  // a frame with symInc may carry a later symbol than the next frame of
  // another eAxC.
  logic [7:0][23:0] latest_time;
  logic [7:0]       latest_known;
  logic [7:0][30:0] latest_rest;
  logic [15:0]      claim_idle;
  logic [2:0]       head_eaxc;
  logic [23:0] head_time;
  logic [23:0] head_step;
  logic [3:0]  head_repeated;
  logic [3:0]  head_earlier;
  logic [3:0]  head_later;
  logic        head_insert;

  // Stamp of the last header claim that was not an insert, forgotten
  // 16,384 cycles after that claim, so that no stamp
  // compared with it is 32,768 or more cycles away
  logic [16:0] last_stamp;
  logic        last_known;
  logic [13:0] last_age;
  logic        last_mark;

  // The pool is old while its oldest section's stamp may be 16,384 cycles
  // old or more, which only a long MAC stall brings about. The lanes then
  // use no header stamp, since a 16-bit stamp that old can read as recent.
  logic        pool_old;
  logic        tail_aged;
  logic [11:0] old_until;
  logic [13:0] old_count;
  logic [15:0] tail_stamp_age;
  logic [3:0]  claim_granted_q;
  logic [3:0]  foreign_mark;
  logic [3:0]  lane_timed;
  logic [3:0]  others_timed;

  // The insert list, declared ahead of the lanes that read it, since a
  // name used before its declaration would make an implicit one-bit net
  localparam int INSERTS = 4;

  logic [INSERTS-1:0]       insert_valid;
  logic [INSERTS-1:0][11:0] insert_at;
  logic [INSERTS-1:0]       insert_entry;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    ulc_pool_lane u_lane (
      .core_clk               (core_clk),
      .core_rst               (core_rst),
      .scan_en                (scan_en),
      .expected               (lane_expected[lane]),
      .smp_valid              (smp_valid[lane]),
      .smp_data               (smp_data[lane]),
      .smp_prb_first          (smp_prb_first[lane]),
      .smp_prb_last           (smp_prb_last[lane]),
      .smp_sec_last           (smp_sec_last[lane]),
      .sec_valid              (sec_valid[lane]),
      .sec_key                (lane_key_in[lane]),
      .head_ptr               (head_ptr),
      .tail_ptr               (tail_ptr),
      .used                   (used),
      .head_open              (head_open),
      .head_hdr               (head_hdr),
      .head_key               (head_word[57:0]),
      .head_claimed           (head_claimed),
      .head_truncated         (head_truncated),
      .tail_section_valid     (tail_section_valid),
      .tail_section           (tail_section),
      .tail_key               (tail_key),
      .tail_stored            (tail_stored),
      .close_valid            (close_valid),
      .close_hdr              (close_hdr),
      .close_stored           (close_stored),
      .res_open               (res_valid && !res_closed),
      .res_valid              (res_valid),
      .res_hdr                (res_hdr),
      .res_num                (res_num),
      .res_claimed            (res_claimed),
      .head_repeated          (head_repeated[lane]),
      .head_earlier           (head_earlier[lane]),
      .head_later             (head_later[lane]),
      .now                    (now),
      .head_stamp             (head_word[88:72]),
      .tail_stamp             (tail_stamp),
      .last_stamp             (last_stamp),
      .last_known             (last_known),
      .last_mark              (last_mark),
      .stamps_usable          (!pool_old),
      .foreign_mark           (foreign_mark[lane]),
      .others_timed           (others_timed[lane]),
      .timed_out              (lane_timed[lane]),
      .head_insert            (head_insert),
      .insert_hit             (lane_insert_hit[lane]),
      .insert_hdr             (lane_insert_hdr[lane]),
      .insert_refused         (lane_insert_refused[lane]),
      .insert_valid           (insert_valid),
      .insert_at              (insert_at),
      .insert_entry           (insert_entry),
      .claim_insert           (lane_claim_insert[lane]),
      .claim_entry            (lane_claim_entry[lane]),
      .insert_placed          (lane_insert_placed[lane]),
      .claim_header           (claim_header[lane]),
      .claim_key              (claim_key[lane]),
      .claim_stamp            (claim_stamp[lane]),
      .claim_header_granted   (claim_header_granted[lane]),
      .claim_header_addr      (header_addr),
      .claim_header_full      (claim_header_full[lane]),
      .claim_prb              (claim_prb[lane]),
      .claim_prb_index        (claim_prb_index[lane]),
      .claim_prb_reserved     (claim_prb_reserved[lane]),
      .header_read            (lane_header_read[lane]),
      .header_read_addr       (lane_header_read_addr[lane]),
      .header_read_take       (lane_header_read_take[lane]),
      .header_response        (lane_header_response[lane]),
      .header_response_key    (lane_header_response_key[lane]),
      .header_response_stored (lane_header_response_stored[lane]),
      .header_response_stamp  (lane_header_response_stamp[lane]),
      .data_valid             (lane_data_valid[lane]),
      .data_addr              (lane_data_addr[lane]),
      .data_base              (lane_data_base[lane]),
      .data_index             (lane_data_index[lane]),
      .data_contrib           (lane_data_contrib[lane]),
      .data_take              (lane_data_take[lane]),
      .progress_q             (lane_progress[lane]),
      .pressure               (lane_pressure[lane]),
      .section_drop           (lane_section_drop[lane]),
      .holding                (lane_holding[lane]),
      .hdr                    (lane_hdr[lane]),
      .position               (lane_position[lane])
    );
  end

  // Keys of the lanes compared a cycle ahead, for lanes that claim together
  logic [3:0][57:0] key_next;
  logic [3:0][3:0]  key_same;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      key_next[lane] = sec_valid[lane] ? lane_key_in[lane] : claim_key[lane];
    end
  end

  // One compare for each pair of lanes
  logic [3:0][3:0] key_pair;

  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int other = lane + 1; other < 4; other++) begin
        key_pair[lane][other] <= key_next[lane] == key_next[other];
      end
    end
  end

  // Head claim checks of each lane against the latest claimed time and
  // section of its eAxC and the last four sections sent, from the lane's key
  // register. A change of the time or of the keys sent reaches them a cycle
  // late.
  function automatic logic [2:0] head_check(input logic [57:0] section_key,
                                            input logic [7:0][23:0] latest,
                                            input logic [7:0] known,
                                            input logic [7:0][30:0] rest,
                                            input logic [3:0] valid,
                                            input logic [3:0][57:0] sent);
    logic [23:0] step;
    logic        repeated;
    logic        earlier_time;
    logic        later;
    step = section_time(section_key) - latest[section_key[26:24]];
    repeated = 1'b0;
    for (int s = 0; s < 4; s++) begin
      if (valid[s] && sent[s] == section_key) begin
        repeated = 1'b1;
      end
    end
    if (known[section_key[26:24]] && step == '0 && rest[section_key[26:24]] == section_key[57:27]) begin
      repeated = 1'b1;
    end
    earlier_time = known[section_key[26:24]] && step[23] && step[22:0] != '0;
    later = !known[section_key[26:24]] || (step != '0 && !step[23]);
    return {repeated, earlier_time, later};
  endfunction

  // The checks of a lane's key are registered from its key register, so a
  // lane's first cycle after a descriptor has none and it waits there
  logic [3:0][2:0] check_held;

  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      check_held[lane] <= head_check(claim_key[lane], latest_time, latest_known, latest_rest, sent_valid, sent_key);
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      head_repeated[lane] = check_held[lane][2];
      head_earlier[lane]  = check_held[lane][1];
      head_later[lane]    = check_held[lane][0];
    end
  end

  // Inserts: sections missing from the pool that a lagging lane claimed at
  // the head. An entry stays until every expected lane has inserted or
  // joined it or passed the section at which the inserting lane stood, so
  // that no lane still to deliver the section makes a second copy of it. A
  // lane without a lag claims as an insert too, anchored at its own header.
  logic [INSERTS-1:0][57:0] insert_key;
  logic [INSERTS-1:0][11:0] insert_anchor;
  logic [INSERTS-1:0][3:0]  insert_joined;
  logic [INSERTS-1:0]       insert_done;
  logic [INSERTS-1:0]       insert_freed;
  logic [1:0]               insert_slot;
  logic                     insert_full;
  logic                     insert_claim;
  logic                     insert_claim_q;
  logic                     entry_claim_q;
  logic                     stamp_claim_q;
  logic [3:0]               insert_block;
  logic [3:0]               claim_request;

  // Latest time sent in full of each eAxC: an insert earlier than that is
  // a corrupted or stale copy, or was sent already
  logic [7:0][23:0] sent_time;
  logic [7:0]       sent_known;
  logic [23:0]      sent_step;

  function automatic logic earlier(input logic [23:0] time_a, input logic [23:0] time_b);
    logic [23:0] step;
    step = time_b - time_a;
    return step != '0 && !step[23];
  endfunction

  // A section has left in full once the next one starts, so the time is
  // taken from the section before the one just started
  logic done_new;

  assign done_new  = sent_new && sent_valid[1];
  assign sent_step = section_time(sent_key[1]) - sent_time[sent_key[1][26:24]];

  always_ff @(posedge core_clk) begin
    if (core_rst || claim_idle == 16'hFFFF) begin
      sent_known <= '0;
    end else if (done_new) begin
      sent_known[sent_key[1][26:24]] <= 1'b1;
    end
    if (done_new && (!sent_known[sent_key[1][26:24]] || (sent_step != '0 && !sent_step[23]))) begin
      sent_time[sent_key[1][26:24]] <= section_time(sent_key[1]);
    end
  end

  always_comb begin
    insert_slot = '0;
    for (int e = INSERTS - 1; e >= 0; e--) begin
      if (!insert_valid[e]) begin
        insert_slot = 2'(e);
      end
    end
    insert_full = insert_valid == '1;
  end

  // A lane's key against the inserts and the section just claimed
  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_insert_hit[lane] <= 1'b0;
      lane_insert_hdr[lane] <= '0;
      for (int e = 0; e < INSERTS; e++) begin
        if (insert_valid[e] && insert_key[e] == claim_key[lane]) begin
          lane_insert_hit[lane] <= 1'b1;
          lane_insert_hdr[lane] <= insert_at[e];
        end
      end
      insert_block[lane] <= insert_full || (head_open && claim_key[lane] == head_word[57:0]) ||
                            (sent_known[claim_key[lane][26:24]] &&
                             earlier(section_time(claim_key[lane]), sent_time[claim_key[lane][26:24]]));
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_insert_refused[lane] = check_held[lane][2] || insert_block[lane];
    end
  end

  // Entries passed or joined by every expected lane, found a cycle late.
  // Distances count from the section the tail sends, whose header is live
  // until its last word has left. A live address is less than 2,048 words
  // ahead of it, so bit 11 of the distance marks one the tail has passed.
  // An anchor that the tail has freed moves to the insert's own header,
  // because a lagging lane may still be to join, and the entry ends once
  // the tail has sent the insert itself.
  logic [11:0] live_base;

  assign live_base = tail_section_valid ? tail_section : tail_ptr;

  always_ff @(posedge core_clk) begin
    for (int e = 0; e < INSERTS; e++) begin
      logic        passed;
      logic [11:0] anchor_distance;
      anchor_distance = insert_anchor[e] - live_base;
      passed = 1'b1;
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_expected[lane] && !insert_joined[e][lane] &&
            12'(lane_progress[lane] - live_base) <= anchor_distance) begin
          passed = 1'b0;
        end
      end
      insert_done[e]  <= (passed || (anchor_distance[11] && insert_anchor[e] == insert_at[e])) &&
                         !(insert_claim && insert_slot == 2'(e));
      insert_freed[e] <= anchor_distance[11] && insert_anchor[e] != insert_at[e] &&
                         !(insert_claim && insert_slot == 2'(e));
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      insert_valid   <= '0;
      insert_claim_q <= 1'b0;
      entry_claim_q  <= 1'b0;
    end else begin
      insert_claim_q <= insert_claim;
      entry_claim_q  <= insert_claim && lane_claim_entry[header_winner];
      for (int e = 0; e < INSERTS; e++) begin
        if (insert_valid[e] && insert_done[e]) begin
          insert_valid[e] <= 1'b0;
        end
      end
      if (insert_claim) begin
        insert_valid[insert_slot] <= 1'b1;
      end
    end
    for (int e = 0; e < INSERTS; e++) begin
      if (insert_freed[e]) begin
        insert_anchor[e] <= insert_at[e];
      end
    end
    if (insert_claim) begin
      insert_at[insert_slot]     <= header_addr;
      insert_key[insert_slot]    <= claim_key[header_winner];
      insert_anchor[insert_slot] <= lane_claim_entry[header_winner] ? header_addr : lane_position[header_winner];
      insert_entry[insert_slot]  <= lane_claim_entry[header_winner];
    end
  end

  // Lanes in each insert, from the claim and from each lane's placement
  always_ff @(posedge core_clk) begin
    for (int e = 0; e < INSERTS; e++) begin
      if (insert_claim && insert_slot == 2'(e)) begin
        insert_joined[e] <= claim_header_granted;
      end else begin
        for (int lane = 0; lane < 4; lane++) begin
          if (lane_insert_placed[lane] && lane_hdr[lane] == insert_at[e]) begin
            insert_joined[e][lane] <= 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int other = 0; other < 4; other++) begin
        if (other == lane) begin
          key_same[lane][other] = 1'b1;
        end else if (other > lane) begin
          key_same[lane][other] = key_pair[lane][other];
        end else begin
          key_same[lane][other] = key_pair[other][lane];
        end
      end
    end
  end

  // Header writes waiting for a pipe
  logic [1:0]       write_valid;
  logic [1:0][11:0] write_addr;
  logic [1:0][88:0] write_word;
  logic [88:0]      rewrite_word;
  logic [3:0]       pipe_header_write_take;

  // A new header is written from the head register itself
  assign write_word = {rewrite_word, head_word};

  // Claims: one a cycle, a PRB of the head section, then a PRB of the
  // reserved section, then a header. Head PRBs leave the last eighth of the
  // pool to headers, so that long MAC back-pressure loses PRBs of later
  // sections before it loses whole sections.
  localparam int HEADER_WORDS = 256;

  logic        prb_claim;
  logic        prb_wanted;
  logic        prb_truncate;
  logic        res_claim;
  logic        res_last;
  logic        header_claim;
  logic [1:0]  header_winner;
  logic        header_space;
  logic        rewrite_old;
  logic        force_close;
  logic        force_close_res;
  logic        header_claim_q;
  logic        claim_valid;
  logic [11:0] claim_base;

  // Lanes still delivering the head or the reserved section
  logic        head_held;
  logic        res_held;

  always_comb begin
    head_held = 1'b0;
    res_held  = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_holding[lane] && lane_hdr[lane] == head_hdr) begin
        head_held = 1'b1;
      end
      if (lane_holding[lane] && lane_hdr[lane] == res_hdr) begin
        res_held = 1'b1;
      end
    end
  end

  // A header claim that meets the head section with PRBs still to come
  // reserves their words and places the new header after them
  logic [8:0]  head_rest;
  logic        reserve_needed;
  logic        reserve_fits;

  // The room for a reservation is judged from the counts of the cycle
  // before, with a margin for the one PRB claim that cycle may take. A
  // header claim is never granted in the cycle after another, since its
  // header write is still pending then. The run of the head section ends
  // at a fixed word, kept from its claim, so the new header's address needs
  // no adder. It is taken from the head registers a cycle after the
  // claim, before the next header claim can be granted.
  logic [11:0] head_end;
  logic        reserve_room;

  assign head_rest      = head_word[57:49] - head_claimed;
  assign reserve_needed = head_open && !head_truncated && head_word[57:49] != head_claimed && head_held;
  assign reserve_fits   = !res_valid && reserve_room;
  assign reserve_words  = reserve_needed ? {head_rest, 2'b00} : '0;
  assign header_addr    = reserve_needed ? head_end : head_ptr;

  always_ff @(posedge core_clk) begin
    reserve_room <= free_count >= {2'd0, head_rest, 2'b00} + 13'(1 + HEADER_WORDS + 4);
    head_end     <= head_hdr + 12'd1 + {1'b0, head_word[57:49], 2'b00};
  end

  // Requests registered in the cycle of a header claim name the section
  // before it, so PRB claims pause for that one cycle.
  always_comb begin
    prb_claim = 1'b0;
    prb_truncate = 1'b0;
    prb_wanted = 1'b0;
    res_claim = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      if (claim_prb[lane] && !claim_prb_reserved[lane] && claim_prb_index[lane] == head_claimed) begin
        prb_wanted = 1'b1;
      end
    end
    if (head_open && !head_truncated && prb_wanted && !header_claim_q) begin
      if (free_count >= 13'(4 + HEADER_WORDS)) begin
        prb_claim = 1'b1;
      end else begin
        prb_truncate = 1'b1;
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (claim_prb[lane] && claim_prb_reserved[lane] && claim_prb_index[lane] == res_claimed &&
          res_valid && !res_closed && !header_claim_q && !prb_claim) begin
        res_claim = 1'b1;
      end
    end
    res_last = res_claim && res_claimed + 9'd1 == res_num;

    // An insert waits a cycle after any header claim, until its checks have
    // seen that claim, and is held back while refused
    claim_request = claim_header & ~(lane_claim_insert & ({4{header_claim_q || insert_full}} | lane_insert_refused));
    header_winner = '0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (claim_request[lane]) begin
        header_winner = 2'(lane);
      end
    end
    rewrite_old = head_open && head_claimed != head_word[57:49] && !reserve_needed;
    header_space = free_count >= 13'd1;
    header_claim = claim_request != '0 && !prb_claim && !res_claim && header_space && write_valid == 2'b00 &&
                   (!reserve_needed || reserve_fits);

    for (int lane = 0; lane < 4; lane++) begin
      claim_header_granted[lane] = header_claim && claim_request[lane] && key_same[lane][header_winner];
      claim_header_full[lane] = claim_header[lane] && !header_space;
    end

    insert_claim = header_claim && lane_claim_insert[header_winner];

    claim_valid = prb_claim || res_claim;
    claim_base  = prb_claim ? head_ptr : res_base;
  end

  assign evict_fresh = claim_valid && fresh_valid[{1'b0, fresh_slot}] &&
                       (fresh_mask[{1'b0, fresh_slot}] & ~fresh_cleared[{1'b0, fresh_slot}]) != '0;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      head_ptr       <= '0;
      head_insert    <= 1'b0;
      head_open      <= 1'b0;
      head_hdr       <= '0;
      head_claimed   <= '0;
      head_truncated <= 1'b0;
      close_valid    <= 1'b0;
      write_valid    <= '0;
      fresh_valid    <= '0;
      fresh_slot     <= '0;
      res_valid      <= 1'b0;
      res_closed     <= 1'b0;
      header_claim_q <= 1'b0;
    end else begin
      close_valid    <= 1'b0;
      header_claim_q <= header_claim;

      // Header writes leave as the pipes take them
      for (int q = 0; q < 2; q++) begin
        if (pipe_header_write_take[write_addr[q][1:0]] && write_valid[q] &&
            !(q == 1 && write_valid[0] && write_addr[0][1:0] == write_addr[1][1:0])) begin
          write_valid[q] <= 1'b0;
        end
      end

      if (prb_claim) begin
        head_ptr     <= head_ptr + 12'd4;
        head_claimed <= head_claimed + 9'd1;
      end
      if (claim_valid) begin
        fresh_valid[{1'b0, fresh_slot}] <= 1'b1;
        fresh_base[{1'b0, fresh_slot}]  <= claim_base;
        fresh_time[{1'b0, fresh_slot}]  <= now;
        fresh_slot <= fresh_slot + 2'd1;
        if (evict_fresh) begin
          fresh_valid[4] <= 1'b1;
          fresh_base[4]  <= fresh_base[{1'b0, fresh_slot}];
          fresh_time[4]  <= fresh_time[{1'b0, fresh_slot}];
        end
      end
      if (prb_truncate || (force_close && !force_close_res)) begin
        head_truncated <= 1'b1;
      end

      // Reserved section: it closes with its last PRB, and a run that its
      // lanes left unfinished is held until the tail has sent it
      if (res_claim) begin
        res_claimed <= res_claimed + 9'd1;
        res_base    <= res_base + 12'd4;
      end
      if (res_last) begin
        res_valid    <= 1'b0;
        close_valid  <= 1'b1;
        close_hdr    <= res_hdr;
        close_stored <= res_num;
      end
      if (res_valid && !res_closed && !res_held && !res_claim && !header_claim_q) begin
        res_closed <= 1'b1;
      end
      if (force_close && force_close_res) begin
        res_closed <= 1'b1;
      end
      if (res_valid && res_closed && res_passed) begin
        res_valid <= 1'b0;
      end

      if (header_claim) begin
        head_insert    <= insert_claim;
        head_ptr       <= header_addr + 12'd1;
        head_open      <= 1'b1;
        head_hdr       <= header_addr;
        head_word      <= {claim_stamp[header_winner], claim_key[header_winner][57:49], lane_extra[header_winner],
                           claim_key[header_winner]};
        head_claimed   <= '0;
        head_truncated <= 1'b0;
        write_valid[0] <= 1'b1;
        write_addr[0]  <= header_addr;
        if (head_open && !reserve_needed) begin
          close_valid  <= 1'b1;
          close_hdr    <= head_hdr;
          close_stored <= head_claimed;
        end
        if (reserve_needed) begin
          res_valid   <= 1'b1;
          res_closed  <= 1'b0;
          res_hdr     <= head_hdr;
          res_num     <= head_word[57:49];
          res_claimed <= head_claimed;
          res_base    <= head_ptr;
        end
        if (rewrite_old) begin
          write_valid[1] <= 1'b1;
          write_addr[1]  <= head_hdr;
          rewrite_word   <= {head_word[88:72], head_claimed, head_word[62:0]};
        end
      end

      // Fresh words written at last
      for (int e = 0; e < 5; e++) begin
        fresh_mask[e] <= fresh_mask[e] & ~fresh_cleared[e];
      end
      if (fresh_valid[4] && (fresh_mask[4] & ~fresh_cleared[4]) == '0 && !evict_fresh) begin
        fresh_valid[4] <= 1'b0;
      end
      if (claim_valid) begin
        fresh_mask[{1'b0, fresh_slot}] <= 4'b1111;
        if (evict_fresh) begin
          fresh_mask[4] <= fresh_mask[{1'b0, fresh_slot}] & ~fresh_cleared[{1'b0, fresh_slot}];
        end
      end
    end
  end

  assign head_time = section_time(head_word[57:0]);
  assign head_eaxc = head_word[26:24];
  assign head_step = head_time - latest_time[head_eaxc];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      latest_known <= '0;
      claim_idle   <= '0;
    end else if (header_claim_q) begin
      if (!insert_claim_q) begin
        latest_known[head_eaxc] <= 1'b1;
      end
      claim_idle <= '0;
    end else begin
      claim_idle <= claim_idle + 16'd1;
      if (claim_idle == 16'hFFFF) begin
        latest_known <= '0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      last_known <= 1'b0;
      last_age   <= '0;
    end else if (header_claim_q && !insert_claim_q) begin
      last_known <= 1'b1;
      last_age   <= '0;
    end else if (last_known) begin
      last_age <= last_age + 14'd1;
      if (last_age == '1) begin
        last_known <= 1'b0;
      end
    end
  end

  // Old pool: marked from the tail section's stamp, and cleared once the
  // tail has passed every section claimed before the mark, if that took
  // less than 12,288 cycles. Sections enter the ring in claim order, so
  // the rest were claimed since and their stamps are younger than 16,384
  // cycles even with a lag of 4,095.
  assign tail_stamp_age = now - tail_stamp[15:0];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      tail_aged <= 1'b0;
      pool_old  <= 1'b0;
      old_until <= '0;
      old_count <= '0;
    end else begin
      tail_aged <= tail_section_valid && tail_stamp_age[15:14] != 2'b00;
      if (!pool_old) begin
        if (tail_aged) begin
          pool_old  <= 1'b1;
          old_until <= head_ptr;
          old_count <= '0;
        end
      end else begin
        if (old_count != '1) begin
          old_count <= old_count + 14'd1;
        end
        if (old_until == live_base || 12'(old_until - live_base) > 12'(head_ptr - live_base)) begin
          if (old_count[13:12] == 2'b11) begin
            old_until <= head_ptr;
            old_count <= '0;
          end else begin
            pool_old <= 1'b0;
          end
        end
      end
    end
  end

  // The mark of the last claim. An entry insert is marked like the first
  // claims of a lane without a lag, so that lanes behind it insert their
  // sections rather than pass it, but its stamp, the lane's own count,
  // does not become the last stamp, which would mislead a leading lane
  // whose lag is not 0.
  assign stamp_claim_q = header_claim_q && (!insert_claim_q || entry_claim_q);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      last_mark <= 1'b0;
    end else if (stamp_claim_q) begin
      last_mark <= head_word[88];
    end
    if (header_claim_q && !insert_claim_q) begin
      last_stamp <= head_word[88:72];
    end
    claim_granted_q <= claim_header_granted;
  end

  // A marked claim of another lane, for the lanes that have yet to take
  // over its timing. A lane's first claims are marked only where an
  // expected lane of another timing is there to be misled by them.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      others_timed[lane] = (lane_timed & lane_expected & ~(4'b1 << lane)) != '0;
      foreign_mark[lane] = stamp_claim_q && head_word[88] && !claim_granted_q[lane];
    end
  end

  always_ff @(posedge core_clk) begin
    if (header_claim_q && !insert_claim_q && (!latest_known[head_eaxc] || (head_step != '0 && !head_step[23]))) begin
      latest_time[head_eaxc] <= head_time;
    end
    if (header_claim_q && !insert_claim_q) begin
      latest_rest[head_eaxc] <= head_word[57:27];
    end
  end

  assign force_close_res = res_valid && tail_section_valid && tail_section == res_hdr;

  // The tail has sent a reserved section that its lanes left
  assign res_passed = (res_hdr - tail_ptr) >= used && !(tail_section_valid && tail_section == res_hdr);

  always_comb begin
    for (int e = 0; e < 5; e++) begin
      fresh_cleared[e] = '0;
      for (int p = 0; p < 4; p++) begin
        if (fresh_clear[p] && fresh_valid[e] && fresh_clear_offset[p][e] < 12'd4) begin
          fresh_cleared[e][fresh_clear_offset[p][e][1:0]] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int e = 0; e < 5; e++) begin
        fresh_clear_offset[p][e] = fresh_clear_addr[p] - fresh_base[e];
      end
    end
  end

  // The head section's end and the reservation room are a cycle old
  always_ff @(posedge core_clk) begin
    if (!core_rst) begin
      assert (!(header_claim && header_claim_q))
        else $error("pool header claims in consecutive cycles");
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst && evict_fresh) begin
      assert ((fresh_mask[4] & ~fresh_cleared[4]) == '0 || !fresh_valid[4])
        else $error("pool fresh flush entry overwritten");
    end
  end

  // Flush of fresh words that outlived their table entry
  logic [3:0]       flush_valid;
  logic [3:0][11:0] flush_addr;
  logic [3:0][11:0] flush_word_addr;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      flush_word_addr[w] = fresh_base[4] + 12'(w);
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      flush_valid[p] = 1'b0;
      flush_addr[p]  = fresh_base[4];
      for (int w = 3; w >= 0; w--) begin
        if (fresh_valid[4] && fresh_mask[4][w] && flush_word_addr[w][1:0] == p[1:0]) begin
          flush_valid[p] = 1'b1;
          flush_addr[p]  = flush_word_addr[w];
        end
      end
    end
  end

  // Lane order for the pipes: lanes whose word buffers are nearly full first,
  // then the lane furthest behind, so the lanes ahead wait and merge with it.
  // The nearly full lanes are also flagged by lane, since their adds go
  // before header and tail reads.
  logic [3:0][1:0] lane_rank;
  logic [3:0]      lane_urgent;

  logic [3:0][11:0] lane_distance;
  logic [3:0][1:0]  lane_place;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_distance[lane] = {!lane_pressure[lane], 11'(lane_progress[lane] - tail_ptr)};
    end
    for (int lane = 0; lane < 4; lane++) begin
      lane_place[lane] = '0;
      for (int other = 0; other < 4; other++) begin
        if (other != lane && (lane_distance[other] < lane_distance[lane] ||
                              (lane_distance[other] == lane_distance[lane] && other < lane))) begin
          lane_place[lane] = lane_place[lane] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_rank[lane_place[lane]] <= 2'(lane);
      lane_urgent[lane]           <= lane_pressure[lane];
    end
  end

  // Tail
  logic [3:0]       tail_read_valid;
  logic [3:0][11:0] tail_read_addr;
  logic [11:0]      tail_read_base;
  logic [3:0][1:0]  tail_read_index;
  logic [3:0]       tail_read_final;
  logic [3:0]       tail_read_header;
  logic [3:0]       tail_read_take;
  logic [3:0]       deliver;
  logic [3:0][1:0]  deliver_index;
  logic [3:0]       read_back;
  logic [3:0]       probe_done;
  logic [3:0][1:0]  probe_index;
  logic [3:0][15:0] probe_time;
  logic [3:0]       tail_header_result;
  logic [3:0][88:0] tail_header_word;
  logic             tail_prb_valid;
  logic [11:0]      tail_prb_base;
  logic [3:0]       tail_got;
  logic             forward_ok;
  logic [62:0]      hdr_word;
  logic             lost_prb;

  ulc_pool_tail u_tail (
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .scan_en            (scan_en),
    .head_ptr           (head_ptr),
    .tail_ptr           (tail_ptr),
    .expected           (lane_expected),
    .lane_progress      (lane_progress),
    .now                (now),
    .age_limit          (age_limit),
    .head_open          (head_open),
    .head_hdr           (head_hdr),
    .head_word          (head_word),
    .head_claimed       (head_claimed),
    .head_truncated     (head_truncated),
    .close_valid        (close_valid),
    .close_hdr          (close_hdr),
    .close_stored       (close_stored),
    .force_close        (force_close),
    .res_valid          (res_valid),
    .res_closed         (res_closed),
    .res_hdr            (res_hdr),
    .res_claimed        (res_claimed),
    .fresh_valid        (fresh_valid),
    .fresh_base         (fresh_base),
    .fresh_time         (fresh_time),
    .read_valid         (tail_read_valid),
    .read_addr          (tail_read_addr),
    .read_base          (tail_read_base),
    .read_index         (tail_read_index),
    .read_final         (tail_read_final),
    .read_header        (tail_read_header),
    .read_take          (tail_read_take),
    .deliver            (deliver),
    .deliver_index      (deliver_index),
    .read_back          (read_back),
    .probe_done         (probe_done),
    .probe_index        (probe_index),
    .probe_time         (probe_time),
    .header_result      (tail_header_result),
    .header_result_word (tail_header_word),
    .prb_valid          (tail_prb_valid),
    .prb_base           (tail_prb_base),
    .prb_got            (tail_got),
    .forward_ok         (forward_ok),
    .section_valid      (tail_section_valid),
    .section_hdr        (tail_section),
    .section_key        (tail_key),
    .section_stamp      (tail_stamp),
    .section_stored     (tail_stored),
    .sent_valid         (sent_valid),
    .sent_new           (sent_new),
    .sent_key           (sent_key),
    .rec_zero_prb       (rec_zero_prb),
    .rec_taken          (rec_taken),
    .hdr_valid          (hdr_valid),
    .hdr_word           (hdr_word),
    .hdr_ready          (hdr_ready),
    .lost_prb           (lost_prb)
  );

  assign hdr_frame      = hdr_word[7:0];
  assign hdr_subframe   = hdr_word[11:8];
  assign hdr_slot       = hdr_word[17:12];
  assign hdr_symbol     = hdr_word[23:18];
  assign hdr_eaxc       = hdr_word[26:24];
  assign hdr_section_id = hdr_word[38:27];
  assign hdr_start_prb  = hdr_word[48:39];
  assign hdr_num_prb    = hdr_word[57:49];
  assign hdr_filter     = hdr_word[61:58];
  assign hdr_rb         = hdr_word[62];

  // Pipes and their SRAMs
  logic [3:0][3:0]        pipe_data_valid;
  logic [3:0][3:0][11:0]  pipe_data_addr;
  logic [3:0]             lane_fresh;
  logic [3:0][15:0]       lane_fresh_time;
  logic [4:0]             tail_base_hit;
  logic [15:0]            tail_fresh_time;
  logic [3:0]             tail_read_fresh;
  logic [3:0][3:0][95:0]  pipe_data_contrib;
  logic [3:0][3:0]        pipe_data_take;
  logic [3:0][2:0]        pipe_late_words;
  logic [3:0][3:0]        pipe_header_read_valid;
  logic [3:0][3:0]        pipe_header_read_take;
  logic [3:0]             pipe_header_write_valid;
  logic [3:0][11:0]       pipe_header_write_addr;
  logic [3:0][88:0]       pipe_header_write_word;
  logic [3:0][1:0]        ram_enable;
  logic [3:0][1:0]        ram_write;
  logic [3:0][1:0][7:0]   ram_address;
  logic [3:0][1:0][127:0] ram_write_data;
  logic [3:0][1:0][127:0] ram_read_data;
  logic [3:0]             result_valid;
  logic [3:0][2:0]        result_kind;
  logic [3:0][1:0]        result_lane;
  logic [3:0][127:0]      result_word;
  logic [3:0]             result_forward;
  logic [3:0][1:0]        result_index;
  logic [3:0]             forward_block;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int lane = 0; lane < 4; lane++) begin
        pipe_data_valid[p][lane]        = lane_data_valid[lane][p];
        pipe_data_addr[p][lane]         = lane_data_addr[lane][p];
        pipe_data_contrib[p][lane]      = lane_data_contrib[lane][p];
        lane_data_take[lane][p]         = pipe_data_take[p][lane];
        pipe_header_read_valid[p][lane] = lane_header_read[lane] && lane_header_read_addr[lane][1:0] == p[1:0];
      end
      pipe_header_write_valid[p] = 1'b0;
      pipe_header_write_addr[p]  = write_addr[0];
      pipe_header_write_word[p]  = write_word[0];
      for (int q = 1; q >= 0; q--) begin
        if (write_valid[q] && write_addr[q][1:0] == p[1:0]) begin
          pipe_header_write_valid[p] = 1'b1;
          pipe_header_write_addr[p]  = write_addr[q];
          pipe_header_write_word[p]  = write_word[q];
        end
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      lane_header_read_take[lane] = pipe_header_read_take[lane_header_read_addr[lane][1:0]][lane];
    end
  end

  // Fresh-word lookups, once for each lane's offer and once for the tail's
  // PRB, whose four reads share one base
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_fresh[lane] = 1'b0;
      lane_fresh_time[lane] = fresh_time[0];
      for (int e = 0; e < 5; e++) begin
        if (fresh_valid[e] && fresh_base[e] == lane_data_base[lane][0]) begin
          lane_fresh_time[lane] = fresh_time[e];
          if (fresh_mask[e][lane_data_index[lane][0]]) begin
            lane_fresh[lane] = 1'b1;
          end
        end
      end
    end

    tail_fresh_time = fresh_time[0];
    for (int e = 0; e < 5; e++) begin
      tail_base_hit[e] = fresh_valid[e] && fresh_base[e] == tail_read_base;
      if (tail_base_hit[e]) begin
        tail_fresh_time = fresh_time[e];
      end
    end
    for (int p = 0; p < 4; p++) begin
      tail_read_fresh[p] = 1'b0;
      for (int e = 0; e < 5; e++) begin
        if (tail_base_hit[e] && fresh_mask[e][tail_read_index[p]]) begin
          tail_read_fresh[p] = 1'b1;
        end
      end
    end
  end

  // Pipes p and p + 2 share a recompressor port; the upper one writes its word
  // back instead of forwarding in a cycle where the lower one forwards.
  assign forward_block = {deliver[1:0], 2'b00};

  for (genvar p = 0; p < 4; p++) begin : g_pipe
    ulc_pool_pipe u_pipe (
      .core_clk           (core_clk),
      .core_rst           (core_rst),
      .tail_ptr           (tail_ptr),
      .used               (used),
      .expected           (lane_expected),
      .now                (now),
      .age_limit          (age_limit),
      .tail_prb_valid     (tail_prb_valid),
      .tail_prb_base      (tail_prb_base),
      .tail_got           (tail_got),
      .forward_ok         (forward_ok),
      .forward_block      (forward_block[p]),
      .deliver            (deliver[p]),
      .deliver_index      (deliver_index[p]),
      .read_back          (read_back[p]),
      .probe_done         (probe_done[p]),
      .probe_index        (probe_index[p]),
      .probe_time         (probe_time[p]),
      .data_valid         (pipe_data_valid[p]),
      .data_addr          (pipe_data_addr[p]),
      .data_contrib       (pipe_data_contrib[p]),
      .lane_rank          (lane_rank),
      .lane_urgent        (lane_urgent),
      .data_take          (pipe_data_take[p]),
      .late_words         (pipe_late_words[p]),
      .header_read_valid  (pipe_header_read_valid[p]),
      .header_read_addr   (lane_header_read_addr),
      .header_read_take   (pipe_header_read_take[p]),
      .tail_read_valid    (tail_read_valid[p]),
      .tail_read_addr     (tail_read_addr[p]),
      .tail_read_fresh    (tail_read_fresh[p]),
      .tail_read_time     (tail_fresh_time),
      .tail_read_final    (tail_read_final[p]),
      .tail_read_header   (tail_read_header[p]),
      .tail_read_take     (tail_read_take[p]),
      .header_write_valid (pipe_header_write_valid[p]),
      .header_write_addr  (pipe_header_write_addr[p]),
      .header_write_word  (pipe_header_write_word[p]),
      .header_write_take  (pipe_header_write_take[p]),
      .data_fresh         (lane_fresh),
      .data_fresh_time    (lane_fresh_time),
      .fresh_clear        (fresh_clear[p]),
      .fresh_clear_addr   (fresh_clear_addr[p]),
      .flush_valid        (flush_valid[p]),
      .flush_addr         (flush_addr[p]),
      .flush_time         (fresh_time[4]),
      .ram_enable         (ram_enable[p]),
      .ram_write          (ram_write[p]),
      .ram_address        (ram_address[p]),
      .ram_write_data     (ram_write_data[p]),
      .ram_read_data      (ram_read_data[p]),
      .result_valid       (result_valid[p]),
      .result_kind        (result_kind[p]),
      .result_lane        (result_lane[p]),
      .result_word        (result_word[p]),
      .result_forward     (result_forward[p]),
      .result_index       (result_index[p])
    );

    for (genvar k = 0; k < 2; k++) begin : g_bank
      ulc_sram_256x128 u_sram (
        .clk        (core_clk),
        .enable     (ram_enable[p][k]),
        .write      (ram_write[p][k]),
        .address    (ram_address[p][k]),
        .write_data (ram_write_data[p][k]),
        .read_data  (ram_read_data[p][k])
      );
    end

    assign tail_header_result[p] = result_valid[p] && result_kind[p] == K_TAIL_HDR;
    assign tail_header_word[p]   = result_word[p][88:0];
  end

  // Forwarded words to the recompressor
  for (genvar q = 0; q < 2; q++) begin : g_port
    assign rec_word_valid[q] = result_forward[q] || result_forward[q + 2];
    assign rec_word_index[q] = result_forward[q + 2] ? result_index[q + 2] : result_index[q];
    assign rec_word_data[q]  = result_forward[q + 2] ? result_word[q + 2][107:0] : result_word[q][107:0];
  end

  // Header responses to the lanes
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_header_response[lane]        = 1'b0;
      lane_header_response_key[lane]    = result_word[0][57:0];
      lane_header_response_stored[lane] = result_word[0][71:63];
      lane_header_response_stamp[lane]  = result_word[0][88:72];
      for (int p = 0; p < 4; p++) begin
        if (result_valid[p] && result_kind[p] == K_LANE_READ && result_lane[p] == 2'(lane)) begin
          lane_header_response[lane]        = 1'b1;
          lane_header_response_key[lane]    = result_word[p][57:0];
          lane_header_response_stored[lane] = result_word[p][71:63];
          lane_header_response_stamp[lane]  = result_word[p][88:72];
        end
      end
    end
  end

  // Status counters
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      section_drops   <= '0;
      late_drops      <= '0;
      lost_prbs       <= '0;
      pool_high_water <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_section_drop[lane]) begin
          section_drops[lane] <= section_drops[lane] + 16'd1;
        end
      end
      late_drops <= late_drops + 16'(pipe_late_words[0]) + 16'(pipe_late_words[1]) +
                    16'(pipe_late_words[2]) + 16'(pipe_late_words[3]);
      if (lost_prb) begin
        lost_prbs <= lost_prbs + 16'd1;
      end
      if ({4'd0, used} > pool_high_water) begin
        pool_high_water <= {4'd0, used};
      end
    end
  end

endmodule
