// Pool front end of one lane: places each section in the ring and turns the
// lane's beats into pool words. A descriptor is matched against the section at
// the lane's position, then up to three more, reading headers from the head
// register, the tail register or the SRAMs. Every header carries a stamp of
// the claiming lane's timing, and the lane's lag behind it tells whether a
// search that finds nothing lags a section the leading link lost (the lane
// inserts it and keeps its position) or leads (the lane claims at the head).
// Where the four compares fail otherwise, the lane walks on towards the head.
// A lane that has just entered the expected set has no lag: it searches from
// the oldest section for as long as it takes, and claims at the head only a
// section that cannot be in the pool, the first one as an insert while other
// lanes have a lag, so that its next search finds its own sections and
// measures its lag. A lag is forgotten 16,384 cycles after it was last
// measured or confirmed by a claim at the head. The packer builds a word of three REs
// from every one and a half beats, and up to six words wait in a FIFO whose
// head is offered to the pipe of its address.
module ulc_pool_lane (
  input  logic              core_clk,
  input  logic              core_rst,
  input  logic              scan_en,
  input  logic              expected,

  // Lane inputs
  input  logic              smp_valid,
  input  logic [63:0]       smp_data,
  input  logic              smp_prb_first,
  input  logic              smp_prb_last,
  input  logic              smp_sec_last,
  input  logic              sec_valid,
  input  logic [57:0]       sec_key,

  // Ring state
  input  logic [11:0]       head_ptr,
  input  logic [11:0]       tail_ptr,
  input  logic [11:0]       used,
  input  logic              head_open,
  input  logic [11:0]       head_hdr,
  input  logic [57:0]       head_key,
  input  logic [8:0]        head_claimed,
  input  logic              head_truncated,
  input  logic              tail_section_valid,
  input  logic [11:0]       tail_section,
  input  logic [57:0]       tail_key,
  input  logic [8:0]        tail_stored,
  input  logic              close_valid,
  input  logic [11:0]       close_hdr,
  input  logic [8:0]        close_stored,
  input  logic              res_open,
  input  logic              res_valid,
  input  logic [11:0]       res_hdr,
  input  logic [8:0]        res_num,
  input  logic [8:0]        res_claimed,
  input  logic              head_repeated,
  input  logic              head_earlier,
  input  logic              head_later,
  input  logic [15:0]       now,
  input  logic [16:0]       head_stamp,
  input  logic [16:0]       tail_stamp,
  input  logic [16:0]       last_stamp,
  input  logic              last_known,
  input  logic              last_mark,
  input  logic              stamps_usable,
  input  logic              foreign_mark,
  input  logic              others_timed,
  output logic              timed_out,
  input  logic              head_insert,

  // Inserts
  input  logic              insert_hit,
  input  logic [11:0]       insert_hdr,
  input  logic              insert_refused,
  input  logic [3:0]        insert_valid,
  input  logic [3:0][11:0]  insert_at,
  input  logic [3:0]        insert_entry,
  output logic              claim_insert,
  output logic              claim_entry,
  output logic              insert_placed,

  // Claims
  output logic              claim_header,
  output logic [57:0]       claim_key,
  output logic [16:0]       claim_stamp,
  input  logic              claim_header_granted,
  input  logic [11:0]       claim_header_addr,
  input  logic              claim_header_full,
  output logic              claim_prb,
  output logic [8:0]        claim_prb_index,
  output logic              claim_prb_reserved,

  // Header reads
  output logic              header_read,
  output logic [11:0]       header_read_addr,
  input  logic              header_read_take,
  input  logic              header_response,
  input  logic [57:0]       header_response_key,
  input  logic [8:0]        header_response_stored,
  input  logic [16:0]       header_response_stamp,

  // Finished words, one offer to each pipe
  output logic [3:0]        data_valid,
  output logic [3:0][11:0]  data_addr,
  output logic [3:0][11:0]  data_base,
  output logic [3:0][1:0]   data_index,
  output logic [3:0][95:0]  data_contrib,
  input  logic [3:0]        data_take,

  output logic [11:0]       progress_q,
  output logic              pressure,
  output logic              section_drop,
  output logic              holding,
  output logic [11:0]       hdr,
  output logic [11:0]       position
);

  typedef enum logic [1:0] {
    L_IDLE,
    L_SEARCH,
    L_PLACED,
    L_DROP
  } lane_state_t;

  lane_state_t state;

  logic lane_rst;
  assign lane_rst = core_rst || !expected;

  function automatic logic [11:0] prb_base(input logic [11:0] header, input logic [8:0] index);
    return header + 12'd1 + {1'b0, index, 2'b00};
  endfunction

  // A section of the same eAxC with a later time comes after this one on
  // every link
  function automatic logic later_same(input logic [26:0] other, input logic [26:0] mine);
    logic [23:0] later;
    logic [23:0] earlier;
    logic [12:0] low;
    logic [11:0] high;
    logic [11:0] high_borrow;
    logic [23:0] step;
    later       = {other[7:0], other[11:8], other[17:12], other[23:18]};
    earlier     = {mine[7:0], mine[11:8], mine[17:12], mine[23:18]};
    low         = {1'b0, later[11:0]} - {1'b0, earlier[11:0]};
    high        = later[23:12] - earlier[23:12];
    high_borrow = later[23:12] - earlier[23:12] - 12'd1;
    step        = {low[12] ? high_borrow : high, low[11:0]};
    return other[26:24] == mine[26:24] && step != '0 && !step[23];
  endfunction

  function automatic logic behind_tail(input logic [11:0] addr, input logic [11:0] tail,
                                       input logic [11:0] ring_used);
    logic [11:0] distance;
    distance = addr - tail;
    return distance > ring_used;
  endfunction

  // A header the tail has just passed is still live while the tail sends its section
  logic pos_stale;
  logic cand_stale;
  logic ahead_stale;

  // Section on the lane
  logic [57:0] key;
  logic        in_section;
  logic [2:0]  beat;
  logic [8:0]  prb;
  logic [63:0] hold;

  assign claim_key = key;

  // Placement
  logic [11:0] pos;
  logic        open;
  logic [8:0]  stored;
  logic [11:0] cur_base;
  logic        base_ok;
  logic [8:0]  stored_now;
  logic        open_now;
  logic        head_now;
  logic        reserved_now;
  logic [8:0]  claimed_now;
  logic        truncated_now;

  // The lane's section is open at the head or in the reserved section
  assign head_now      = head_open && head_hdr == hdr;
  assign reserved_now  = res_valid && res_hdr == hdr;
  assign open_now      = open && (head_now || (res_open && reserved_now));
  assign claimed_now   = head_now ? head_claimed : res_claimed;
  assign truncated_now = head_now && head_truncated;
  assign stored_now    = open_now ? claimed_now :
                         (close_valid && close_hdr == hdr) ? close_stored :
                         reserved_now ? res_claimed : stored;

  // A lane whose copy ends while its section is still open at the head stands
  // after it, at the head, until the section closes or is reserved
  logic        after_open;
  logic        after_settled;
  logic        after_closed;
  logic [11:0] after_pos;

  assign after_closed  = close_valid && close_hdr == hdr;
  assign after_settled = after_open && (after_closed || reserved_now);
  assign after_pos     = prb_base(hdr, after_closed ? close_stored : res_num);

  // Word finished by this cycle's beat
  logic        word_now;
  logic [1:0]  index_now;
  logic [95:0] contrib_now;

  always_comb begin
    word_now = smp_valid && (beat == 3'd1 || beat == 3'd2 || beat == 3'd4 || beat == 3'd5);
    case (beat)
      3'd1:    index_now = 2'd0;
      3'd2:    index_now = 2'd1;
      3'd4:    index_now = 2'd2;
      default: index_now = 2'd3;
    endcase
    if (beat == 3'd1 || beat == 3'd4) begin
      contrib_now = {smp_data[31:0], hold};
    end else begin
      contrib_now = {smp_data, hold[31:0]};
    end
  end

  // Packer hold register
  logic hold_clk;

  ulc_clock_gate u_hold_gate (
    .clk         (core_clk),
    .enable      (smp_valid),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (beat == 3'd0 || beat == 3'd3) begin
      hold <= smp_data;
    end else begin
      hold[31:0] <= smp_data[63:32];
    end
  end

  // Waiting words, a FIFO whose head is offered to its pipe. A word whose
  // section is dropped leaves a hole, which the head skips. From three words
  // on, the lane is ranked first and its add goes ahead of header and tail
  // reads, so that only header writes, a flush, delayed writes and other
  // such lanes hold its head back. Six slots then absorb three refused
  // cycles in a row at the fastest word rate.
  localparam int SLOTS = 6;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int PRESSURE_WORDS = 3;

  function automatic logic [SLOT_BITS-1:0] slot_plus(input logic [SLOT_BITS-1:0] slot,
                                                     input logic [SLOT_BITS-1:0] step);
    logic [SLOT_BITS:0] sum;
    sum = {1'b0, slot} + {1'b0, step};
    if (sum >= (SLOT_BITS+1)'(SLOTS)) begin
      sum = sum - (SLOT_BITS+1)'(SLOTS);
    end
    return sum[SLOT_BITS-1:0];
  endfunction

  logic [SLOTS-1:0]        entry_valid;
  logic [SLOTS-1:0]        entry_resolved;
  logic [SLOTS-1:0]        entry_insert;
  logic [SLOTS-1:0][11:0]  entry_base;
  logic [SLOTS-1:0][1:0]   entry_index;
  logic [SLOTS-1:0][8:0]   entry_prb;
  logic [SLOTS-1:0][95:0]  entry_contrib;
  logic [SLOT_BITS-1:0]    fifo_head;
  logic [SLOT_BITS-1:0]    fifo_tail;
  logic [SLOT_BITS:0]      fifo_count;

  logic        new_stored;
  logic        new_claimable;

  // A search that outlasts the word buffer loses words, so the lane then sits
  // out that section as a whole rather than add part of it.
  logic        search_lost;
  logic        discard;

  assign new_stored    = state == L_PLACED && !discard && base_ok && prb < stored_now;
  assign new_claimable = state == L_PLACED && !discard && open_now && !truncated_now && prb >= claimed_now;

  // Offer of the head word to its pipe. Its place is a register copy of the
  // head slot's, so that the pipes' compares see no slot multiplexer. The
  // samples are read from the slot itself, which stays unchanged while offered.
  logic        offer_valid;
  logic [3:0]  offer_to;
  logic [11:0] offer_addr;
  logic [11:0] offer_base;
  logic [1:0]  offer_index;
  logic        head_taken;
  logic        head_pop;

  // A word is written only into a slot that was free at the start of the
  // cycle, so the write does not wait for the pipes' choice.
  logic new_keep;
  logic slot_free;

  assign new_keep  = word_now && (state == L_SEARCH || new_stored || new_claimable ||
                                  (state == L_PLACED && !discard && !base_ok));
  assign slot_free = fifo_count != (SLOT_BITS+1)'(SLOTS);

  // Hint for the pipes, decoded from the count register itself so that the
  // pool ranks the lane in the next cycle: the word buffer is nearly full
  assign pressure = fifo_count >= (SLOT_BITS+1)'(PRESSURE_WORDS);

  // Search state
  logic [11:0] cand;
  logic [1:0]  steps;
  logic        deep;
  logic        walk;
  logic        step_pending;
  logic [26:0] step_key;
  logic        step_later;
  logic        deciding;
  logic        deciding_late;
  logic        inserting;
  logic        joining;
  logic        in_insert;
  logic        pushed;
  logic        pos_skip;
  logic [11:0] ahead;
  logic        waiting;
  logic [11:0] request_addr;

  // Header cache. A new header replaces an empty entry, else the one
  // furthest from the lane's position, so the position and the sections
  // after it stay at hand.
  localparam int CACHE = 3;

  logic [CACHE-1:0]       cache_valid;
  logic [CACHE-1:0][11:0] cache_addr;
  logic [CACHE-1:0][57:0] cache_key;
  logic [CACHE-1:0][8:0]  cache_stored;
  logic [CACHE-1:0][16:0] cache_stamp;
  logic [1:0]             cache_victim;

  // Chosen a cycle ahead, as it only decides which header to keep
  always_ff @(posedge core_clk) begin
    logic [11:0] far;
    logic [11:0] reach;
    far = '0;
    for (int e = 0; e < CACHE; e++) begin
      reach = cache_valid[e] ? cache_addr[e] - pos : 12'hFFF;
      if (e == 0 || reach > far) begin
        cache_victim <= 2'(e);
        far = reach;
      end
    end
  end

  // Entries whose section the tail has freed, found a cycle late. A live
  // entry is less than 2,048 words ahead of the tail, so bit 11 of its
  // distance is set only once the tail has passed it, and the entry goes
  // long before the ring pointer comes round to its address again.
  logic [CACHE-1:0]       cache_freed;
  logic [CACHE-1:0][11:0] cache_distance;

  always_comb begin
    for (int e = 0; e < CACHE; e++) begin
      cache_distance[e] = cache_addr[e] - tail_ptr;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int e = 0; e < CACHE; e++) begin
      cache_freed[e] <= cache_distance[e][11] &&
                        !(tail_section_valid && cache_addr[e] == tail_section) &&
                        !(header_response && cache_victim == 2'(e));
    end
  end

  logic        cand_at_head;
  logic        past_open;
  logic        past_skip;
  logic        follow;
  logic [11:0] past_hdr;
  logic        cand_settling;
  logic        cand_known;
  logic        cand_cached;
  logic [8:0]  cand_stored;
  logic        cand_open;
  logic        cand_match;
  logic [26:0] cand_key;
  logic [16:0] cand_stamp;
  logic        cand_insert;
  logic [11:0] cand_next;
  logic        may_claim;
  logic        lead_claim;
  logic        head_refused;
  logic [11:0] sync_point;

  // Stamps and lag. A header's stamp is the cycle in which the claiming
  // lane's descriptor arrived, less that lane's lag, so stamps follow the
  // timing of one link. A lane's lag is measured at each placement by key.
  // Stamps within STAMP_BAND cycles of a descriptor's expected stamp are
  // taken as level with it.
  localparam logic [15:0] STAMP_BAND = 16'd8;

  // The difference of two stamps, with its upper byte selected by the
  // lower byte's borrow so that the two byte subtractors run side by side
  function automatic logic [15:0] stamp_step(input logic [15:0] minuend, input logic [15:0] subtrahend);
    logic [8:0] low;
    logic [7:0] high;
    logic [7:0] high_borrow;
    low         = {1'b0, minuend[7:0]} - {1'b0, subtrahend[7:0]};
    high        = minuend[15:8] - subtrahend[15:8];
    high_borrow = minuend[15:8] - subtrahend[15:8] - 8'd1;
    return {low[8] ? high_borrow : high, low[7:0]};
  endfunction

  function automatic logic stamp_after(input logic [15:0] stamp, input logic [15:0] expect_at);
    logic [15:0] step;
    step = stamp_step(stamp, expect_at);
    return !step[15] && step > STAMP_BAND;
  endfunction

  function automatic logic stamp_before(input logic [15:0] stamp, input logic [15:0] expect_at);
    logic [15:0] step;
    step = stamp_step(expect_at, stamp);
    return !step[15] && step > STAMP_BAND;
  endfunction

  logic [15:0] desc_time;
  logic [15:0] lag;
  logic        lag_known;
  logic [11:0] entry_window;
  logic [15:0] expect_stamp;
  logic [15:0] expect_next;
  logic        timed;
  logic        stamp_behind;
  logic        key_fresh;
  logic        search_whole;
  logic        search_overflow;
  logic [16:0] step_stamp;
  logic        step_after;
  logic        step_missing;
  logic        lag_take;
  logic [15:0] place_time;
  logic [16:0] place_stamp;
  logic [15:0] now_less_lag;
  logic        restart;
  logic        placed_match;
  logic        mark_pending;
  logic        claim_taken;
  logic        stamp_ahead;
  logic        jump_now;
  logic        step_usable;
  logic        place_usable;
  logic        cand_entry;
  logic        place_entry;
  logic [13:0] lag_age;
  logic        entry_claim;
  logic        entry_inserting;
  logic        entry_inserted;

  assign timed           = lag_known && !deep;

  // A lane with a lag whose descriptor is expected later than the last
  // claim at the head goes there at once, since its section cannot be in
  // the pool and the sections it passes are ones its link lost
  assign jump_now = state == L_SEARCH && timed && stamp_ahead && !cand_at_head && !(head_open && cand == head_hdr) && !key_fresh && !step_pending && !insert_hit &&
                    !deciding && !deciding_late && !inserting && !joining && !cand_stale && !cand_settling;
  // A search whose buffer is this full would sit out a section it claims,
  // which would close that section empty, so it claims nothing
  assign search_overflow = state == L_SEARCH &&
                           ((new_keep && !slot_free) || fifo_count >= (SLOT_BITS+1)'(SLOTS - 1));
  assign expect_next     = sec_valid ? now_less_lag : expect_stamp;
  assign claim_stamp     = {(!lag_known && others_timed) || entry_window != '0, expect_stamp};
  assign timed_out       = lag_known;

  // A lane without a lag makes its first claim at the head an insert while
  // another lane has a lag, since its link may lag one that lost the section
  assign entry_claim     = !lag_known && others_timed && !entry_inserted;
  assign claim_entry     = entry_inserting;

  assign sync_point  = tail_section_valid ? tail_section : tail_ptr;
  assign pos_stale   = behind_tail(pos, tail_ptr, used) && !(tail_section_valid && pos == tail_section);
  assign cand_stale  = behind_tail(cand, tail_ptr, used) && !(tail_section_valid && cand == tail_section);
  assign ahead_stale = behind_tail(ahead, tail_ptr, used) && !(tail_section_valid && ahead == tail_section);

  always_comb begin
    // Past the open head section the lane is at the head until that section
    // closes, however many PRBs it still claims
    cand_settling = past_open && ((close_valid && close_hdr == past_hdr) || (res_valid && res_hdr == past_hdr));
    cand_at_head = past_open ? !cand_settling : cand == head_ptr;
    // Each key source is compared with the lane's key at once, and only the
    // match bit of the source that holds the candidate is picked.
    cand_insert = 1'b0;
    cand_entry  = 1'b0;
    for (int e = 0; e < 4; e++) begin
      if (insert_valid[e] && insert_at[e] == cand) begin
        cand_insert = 1'b1;
        cand_entry  = insert_entry[e];
      end
    end
    cand_known = 1'b1;
    cand_open = 1'b0;
    cand_cached = 1'b0;
    cand_match = cache_key[0] == key;
    cand_key = cache_key[0][26:0];
    cand_stored = cache_stored[0];
    cand_stamp = cache_stamp[0];
    for (int e = 0; e < CACHE; e++) begin
      if (cache_valid[e] && cache_addr[e] == cand) begin
        cand_cached = 1'b1;
        cand_match = cache_key[e] == key;
        cand_key = cache_key[e][26:0];
        cand_stored = cache_stored[e];
        cand_stamp = cache_stamp[e];
      end
    end
    if (head_open && cand == head_hdr) begin
      cand_match = head_key == key;
      cand_key = head_key[26:0];
      cand_stamp = head_stamp;
      cand_stored = head_claimed;
      cand_open = 1'b1;
    end else if (res_valid && cand == res_hdr) begin
      cand_stored = res_claimed;
      cand_open = res_open;
      if (!cand_cached) begin
        cand_known = 1'b0;
      end
    end else if (tail_section_valid && cand == tail_section) begin
      cand_match = tail_key == key;
      cand_key = tail_key[26:0];
      cand_stamp = tail_stamp;
      cand_stored = tail_stored;
    end else if (!cand_cached) begin
      cand_known = 1'b0;
    end
    cand_next = (res_valid && cand == res_hdr) ? prb_base(cand, res_num) :
                cand_open ? head_ptr : prb_base(cand, cand_stored);
    // A lane with a lag claims at the head unless the last claim there was
    // stamped after its descriptor's expected stamp, which shows the section
    // missing from the pool, so it inserts it instead. A lane that has just
    // entered has no lag: it claims a time later than every time claimed for
    // its eAxC, or any time not earlier where its search covered the whole
    // pool without passing the open head section.
    lead_claim   = deep ? search_whole && !(past_open && !past_skip && !follow) :
                   (steps == 2'd0 && !(past_open && !past_skip && !follow)) ||
                   (steps == 2'd1 && past_open && !follow && head_insert);
    head_refused = head_repeated || (deep && head_earlier) || (pushed && !head_later);
    may_claim    = !head_refused && !search_lost && !search_overflow && !key_fresh &&
                   (timed ? !stamp_behind && !key_fresh && !insert_hit && !step_pending && !step_missing :
                            lead_claim || head_later);
  end

  // A claim is asked for from a register, a cycle after the lane decides
  // on it, so the pool's choice among the lanes starts from registers. A
  // request is withdrawn with the decision that ends the search.
  logic claim_want;

  assign claim_want = state == L_SEARCH && ((cand_at_head && may_claim && !inserting) ||
                                            (inserting && !search_lost && !search_overflow));
  assign claim_insert = inserting;
  assign position     = pos;
  logic unresolved_waiting;

  always_comb begin
    unresolved_waiting = 1'b0;
    for (int e = 0; e < SLOTS; e++) begin
      if (entry_valid[e] && !entry_resolved[e] && entry_prb[e] >= claimed_now) begin
        unresolved_waiting = 1'b1;
      end
    end
  end

  // PRB claims are asked for from registers, with the PRB's index, so a request
  // that was granted a cycle ago is not granted twice.
  logic claim_prb_next;

  assign claim_prb_next = state == L_PLACED && !discard && open_now && !truncated_now &&
                          ((smp_valid && prb >= claimed_now) || unresolved_waiting);

  function automatic logic header_needed(input logic [11:0] addr, input logic [CACHE-1:0] valid,
                                         input logic [CACHE-1:0][11:0] cached, input logic [11:0] head,
                                         input logic hopen, input logic [11:0] hhdr,
                                         input logic tvalid, input logic [11:0] tsection);
    logic needed;
    needed = addr != head && !(hopen && addr == hhdr) && !(tvalid && addr == tsection);
    for (int e = 0; e < CACHE; e++) begin
      if (valid[e] && cached[e] == addr) begin
        needed = 1'b0;
      end
    end
    return needed;
  endfunction

  // Lookahead: between searches the lane reads the headers of its position
  // and the three sections after it that are not in the head, tail or
  // reserved registers, one step a cycle, so that a search after up to three
  // sections lost on its link finds its match without a read.
  logic [11:0] look;
  logic [1:0]  look_depth;
  logic [11:0] look_from;
  logic        look_done;
  logic        look_known;
  logic        look_cached;
  logic [2:0]  look_fill;
  logic        look_at_head;
  logic [11:0] look_next;
  logic        prefetch;

  always_comb begin
    logic [8:0] look_stored;
    look_known  = 1'b0;
    look_stored = cache_stored[0];
    for (int e = 0; e < CACHE; e++) begin
      if (cache_valid[e] && cache_addr[e] == look) begin
        look_known  = 1'b1;
        look_stored = cache_stored[e];
      end
    end
    look_cached = look_known;
    if (tail_section_valid && look == tail_section) begin
      look_cached = 1'b0;
      look_known  = 1'b1;
      look_stored = tail_stored;
    end
    look_next = prb_base(look, look_stored);
    if (res_valid && look == res_hdr) begin
      look_cached = 1'b0;
      look_known  = 1'b1;
      look_next   = prb_base(look, res_num);
    end
    // Nothing after the head, or after the open head section, is known
    // yet, so the look waits there for the head to move on
    look_at_head = look == head_ptr || (head_open && look == head_hdr);
    prefetch  = state != L_SEARCH && !look_done && !look_known && !look_at_head && !pos_stale && !after_open &&
                !(behind_tail(look, tail_ptr, used) && !(tail_section_valid && look == tail_section));
  end

  always_ff @(posedge core_clk) begin
    if (lane_rst || pos != look_from || (behind_tail(look, tail_ptr, used) &&
                                         !(tail_section_valid && look == tail_section))) begin
      look       <= pos;
      look_from  <= pos;
      look_depth <= '0;
      look_fill  <= '0;
      look_done  <= 1'b0;
    end else if (!look_done && look_known && !look_at_head) begin
      // The look ends three sections after the position, or where the
      // headers it keeps fill the cache
      if (look_depth == 2'd3 || 32'(look_fill) + 32'(look_cached) == CACHE) begin
        look_done <= 1'b1;
      end else begin
        look       <= look_next;
        look_depth <= look_depth + 2'd1;
        look_fill  <= look_fill + 3'(look_cached);
      end
    end
  end

  // Header read requests are registered for the pipes. A request that was
  // taken is not raised again while its response is awaited.
  logic        read_wanted;
  logic [11:0] read_wanted_addr;
  logic        read_early;

  assign read_wanted = !lane_rst && !waiting &&
                       ((state == L_SEARCH && !cand_at_head && !cand_known && !cand_stale && !cand_settling && !pos_skip) ||
                        read_early || prefetch);
  assign read_wanted_addr = read_early ? cand_next : (state == L_SEARCH) ? cand : look;

  always_ff @(posedge core_clk) begin
    if (lane_rst) begin
      header_read <= 1'b0;
    end else begin
      header_read <= read_wanted && !(header_read && header_read_take);
    end
    header_read_addr <= read_wanted_addr;
  end

  // Progress: the oldest word the lane may still add to, registered for the tail
  logic [11:0] progress;

  always_comb begin
    progress = pos;
    if (state == L_PLACED && !in_insert) begin
      progress = (prb < stored_now) ? prb_base(hdr, prb) : prb_base(hdr, stored_now);
    end
    for (int k = SLOTS - 1; k >= 0; k--) begin
      logic [SLOT_BITS-1:0] e;
      e = slot_plus(fifo_head, SLOT_BITS'(k));
      if ((SLOT_BITS+1)'(k) < fifo_count && entry_valid[e] && entry_resolved[e] && !entry_insert[e]) begin
        progress = entry_base[e];
      end
    end
  end

  // Where the next descriptor's search starts: at the position, or where an
  // unfinished search of a rejoining lane stopped
  logic [11:0] search_start;

  always_comb begin
    search_start = after_settled ? after_pos : pos;
    if (deep) begin
      search_start = restart ? pos : (state == L_SEARCH && !cand_at_head) ? cand : ahead;
    end
  end

  // Evidence of a missing section, a cycle after each compare: the key
  // compared is registered first, so the time compare stays off the
  // candidate's paths
  assign step_later = step_pending && later_same(step_key, key[26:0]);
  assign step_after = step_pending && timed && step_usable &&
                      stamp_after(step_stamp[15:0], expect_stamp);

  // The pool compares a new key with the inserts two cycles after its
  // descriptor, so a hit in the first cycle of a search is the last key's
  logic in_step;

  assign in_step = state == L_SEARCH && !deep && !walk && !joining && !inserting;

  // Search step of this cycle
  logic        placed_now;
  logic [11:0] placed_hdr;
  logic        placed_open;
  logic        drop_now;
  logic        step_now;
  logic        walk_now;
  logic        skip_now;
  logic        decide_now;
  logic        insert_now;
  logic        join_now;
  logic        head_drop;
  logic        prb_done;
  logic        placed_late;
  logic        late_after;

  assign prb_done = smp_valid && beat == 3'd5;

  always_comb begin
    placed_now  = 1'b0;
    placed_match = 1'b0;
    placed_hdr  = cand;
    placed_open = cand_open;
    drop_now    = 1'b0;
    step_now    = 1'b0;
    walk_now    = 1'b0;
    skip_now    = 1'b0;
    decide_now  = 1'b0;
    insert_now  = 1'b0;
    join_now    = 1'b0;
    head_drop   = 1'b0;
    pos_skip    = 1'b0;
    if (state == L_SEARCH && inserting) begin
      if (claim_header_granted) begin
        placed_now  = 1'b1;
        placed_hdr  = claim_header_addr;
        placed_open = 1'b1;
      end else if (insert_hit) begin
        join_now = 1'b1;
      end else if (insert_refused || claim_header_full || search_lost || search_overflow) begin
        drop_now = 1'b1;
      end
    end else if (state == L_SEARCH && claim_header_granted) begin
      placed_now  = 1'b1;
      placed_hdr  = claim_header_addr;
      placed_open = 1'b1;
    end else begin
      if (state == L_SEARCH && !deciding && !deciding_late && !cand_stale && !cand_settling) begin
        if (jump_now) begin
          // Nothing in the pool was claimed as late as this section
        end else if (cand_at_head) begin
          if ((key_fresh || (timed && step_pending)) && !claim_header_full && !search_overflow) begin
            // The insert compare of the new key, or the evidence of the
            // compare just made, is a cycle away
          end else if (insert_hit && !claim_header_full && !search_overflow) begin
            join_now = 1'b1;
          end else if (timed && (stamp_behind || step_missing) && !pushed && !claim_header_full &&
                       !search_lost && !search_overflow) begin
            insert_now = 1'b1;
          end else if (entry_claim && may_claim && !claim_header_full) begin
            insert_now = 1'b1;
          end else if (claim_header_full || !may_claim) begin
            drop_now  = 1'b1;
            head_drop = 1'b1;
          end
        end else if (cand_known) begin
          if (cand_match) begin
            placed_now   = 1'b1;
            placed_match = 1'b1;
          end else if (joining) begin
            drop_now = 1'b1;
          end else if (cand_insert) begin
            // An insert stands out of order, so it is passed without counting
            step_now = 1'b1;
            skip_now = 1'b1;
          end else begin
            step_now   = 1'b1;
            decide_now = !deep && !walk && steps == 2'd3;
          end
        end else if (walk && pushed && steps == 2'd0) begin
          // Reading the header at a pushed position would halve the walk
          pos_skip = 1'b1;
        end
      end

      // A lane in step that misses joins an insert of its key, or inserts a
      // section that a compare two cycles ago shows to be missing, by a later
      // stamp or a later time of its eAxC. With neither after four compares
      // it walks on.
      if (in_step && !placed_now) begin
        if (insert_hit && !key_fresh) begin
          join_now = 1'b1;
          drop_now = 1'b0;
        end else if (step_missing && !pushed) begin
          insert_now = 1'b1;
          drop_now   = 1'b0;
        end else if (deciding_late) begin
          walk_now = 1'b1;
        end
      end
    end
    // A step asks for the next header in the cycle it moves there, which
    // saves a cycle of every walk step
    read_early = step_now && walk && !deep && steps != 2'd0 && !cand_open &&
                 !sec_valid &&
                 header_needed(cand_next, cache_valid, cache_addr, head_ptr, head_open, head_hdr,
                               tail_section_valid, tail_section);
    // A compare that places the lane as its next descriptor arrives comes too
    // late for the section's words, so the lane stands after that section
    placed_late = sec_valid && state == L_SEARCH && !inserting && !joining && !deciding && !deciding_late &&
                  !cand_stale &&
                  !cand_settling && !cand_at_head && cand_known && cand_match && !cand_insert;
  end

  // Still delivering an open section, for the pool's header claims
  logic holding_next;

  assign holding_next = placed_now ? placed_open && !search_lost && !(new_keep && !slot_free) :
                        state == L_PLACED && !discard && open_now && !(smp_valid && smp_sec_last) && !sec_valid;

  // State update

  always_ff @(posedge core_clk) begin
    section_drop <= 1'b0;
    if (lane_rst) begin
      state        <= L_IDLE;
      in_section   <= 1'b0;
      beat         <= '0;
      prb          <= '0;
      pos          <= sync_point;
      hdr          <= '0;
      open         <= 1'b0;
      stored       <= '0;
      base_ok      <= 1'b0;
      cand         <= '0;
      past_open    <= 1'b0;
      past_skip    <= 1'b0;
      steps        <= '0;
      deep         <= 1'b1;
      walk         <= 1'b0;
      step_pending <= 1'b0;
      step_missing <= 1'b0;
      deciding     <= 1'b0;
      deciding_late <= 1'b0;
      inserting    <= 1'b0;
      joining      <= 1'b0;
      in_insert    <= 1'b0;
      pushed       <= 1'b0;
      lag          <= '0;
      lag_known    <= 1'b0;
      lag_age      <= '0;
      entry_window <= '0;
      lag_take     <= 1'b0;
      entry_inserting <= 1'b0;
      entry_inserted  <= 1'b0;
      insert_placed   <= 1'b0;
      mark_pending <= 1'b0;
      stamp_ahead  <= 1'b0;
      claim_taken  <= 1'b0;
      restart      <= 1'b0;
      claim_header <= 1'b0;
      desc_time    <= '0;
      expect_stamp <= '0;
      stamp_behind   <= 1'b0;
      search_whole <= 1'b1;
      ahead        <= sync_point;
      waiting      <= 1'b0;
      cache_valid  <= '0;
      claim_prb    <= 1'b0;
      progress_q   <= sync_point;
      search_lost  <= 1'b0;
      discard      <= 1'b0;
      holding      <= 1'b0;
      after_open   <= 1'b0;
      follow       <= 1'b0;
      late_after   <= 1'b0;
    end else begin
      holding <= holding_next;
      claim_header <= claim_want && !sec_valid && !placed_now && !drop_now && !insert_now && !join_now;
      key_fresh <= sec_valid;
      step_pending <= step_now && !skip_now && !walk && !deep;
      step_key     <= cand_key;
      step_stamp   <= cand_stamp;
      step_usable  <= stamps_usable;
      step_missing <= step_later || step_after;

      // Expected stamp of the descriptor, and whether the last claim at the
      // head was stamped after it
      expect_stamp <= expect_next;
      stamp_ahead  <= (!last_known || stamp_before(last_stamp[15:0], expect_stamp)) && !(last_mark && mark_pending);
      stamp_behind <= (last_known && stamp_after(last_stamp[15:0], expect_stamp)) || (last_mark && mark_pending);
      if (sec_valid) begin
        desc_time <= now;
      end

      // Lag, from a placement by key a cycle ago
      lag_take   <= placed_match || placed_late;
      place_time  <= desc_time;
      place_stamp <= cand_stamp;
      place_usable <= stamps_usable;
      // An entry insert's stamp is its lane's own count, with no lag
      place_entry  <= cand_entry;
      // The count runs one a cycle, so this is the next cycle's now less the lag
      now_less_lag <= now + 16'd1 - lag;
      if (entry_window != '0) begin
        entry_window <= entry_window - 12'd1;
      end
      if (lag_age != '1) begin
        lag_age <= lag_age + 14'd1;
      end
      if (lag_take && place_usable && !place_entry) begin
        lag            <= place_time - place_stamp[15:0];
        lag_known      <= 1'b1;
        lag_age        <= '0;
        entry_window   <= '0;
        entry_inserted <= 1'b0;
      end

      // A lag that has not been measured or confirmed for 16,384 cycles may
      // have drifted out of the band, so an idle lane forgets it
      if (lag_known && lag_age == '1 && state == L_IDLE && !sec_valid) begin
        lag_known      <= 1'b0;
        entry_inserted <= 1'b0;
      end

      // A lane without a lag takes its first claim's timing, a cycle after
      // the grant, and marks its claims for a while so that lanes behind it
      // insert rather than pass them
      claim_taken <= claim_header_granted && !inserting;
      if (claim_taken) begin
        lag_age <= '0;
      end
      if (claim_taken && !lag_known) begin
        lag          <= '0;
        lag_known    <= 1'b1;
        entry_window <= others_timed ? '1 : '0;
      end

      // A marked claim of another lane is taken as later than any expected
      // stamp until the lane is next placed by key or claims
      if (foreign_mark) begin
        mark_pending <= 1'b1;
      end else if (lag_take || claim_taken || (placed_now && inserting)) begin
        mark_pending <= 1'b0;
      end
      // Beat counters
      if (sec_valid) begin
        in_section <= 1'b1;
        beat <= '0;
        prb <= '0;
      end else if (smp_valid) begin
        beat <= prb_done ? 3'd0 : beat + 3'd1;
        if (prb_done) begin
          prb <= prb + 9'd1;
        end
        if (smp_sec_last) begin
          in_section <= 1'b0;
        end
      end

      // Header reads and their responses, kept by address
      if (header_read && header_read_take) begin
        waiting <= 1'b1;
        request_addr <= header_read_addr;
      end
      for (int e = 0; e < CACHE; e++) begin
        if (cache_freed[e]) begin
          cache_valid[e] <= 1'b0;
        end
      end
      if (header_response) begin
        waiting <= 1'b0;
        cache_valid[cache_victim]  <= 1'b1;
        cache_addr[cache_victim]   <= request_addr;
        cache_key[cache_victim]    <= header_response_key;
        cache_stored[cache_victim] <= header_response_stored;
        cache_stamp[cache_victim]  <= header_response_stamp;
      end
      for (int e = 0; e < CACHE; e++) begin
        if (close_valid && cache_valid[e] && cache_addr[e] == close_hdr &&
            !(header_response && cache_victim == 2'(e))) begin
          cache_stored[e] <= close_stored;
        end
      end

      if (close_valid && open && hdr == close_hdr) begin
        open <= 1'b0;
        stored <= close_stored;
      end

      // A position the tail has passed moves to the tail's section
      if (state != L_PLACED && pos_stale) begin
        pos    <= sync_point;
        pushed <= 1'b1;
        if (!walk) begin
          ahead <= sync_point;
        end
      end
      if (ahead_stale) begin
        ahead <= sync_point;
      end
      late_after <= 1'b0;
      if (late_after) begin
        pos <= prb_base(hdr, reserved_now ? res_num : stored_now);
      end

      // Position after a section still open at the head
      if (after_settled) begin
        after_open <= 1'b0;
        pos        <= after_pos;
      end else if (after_open) begin
        pos <= head_ptr;
      end

      case (state)
        L_DROP: begin
          if (smp_valid && smp_sec_last) begin
            state <= L_IDLE;
          end
        end
        L_SEARCH: begin
          if (cand_settling) begin
            past_open <= 1'b0;
            follow    <= 1'b0;
            cand <= prb_base(past_hdr, (close_valid && close_hdr == past_hdr) ? close_stored : res_num);
          end else if (cand_stale) begin
            cand <= sync_point;
          end else if (jump_now) begin
            // The open head section is still compared, since it may have
            // been claimed with this key after the stamp was read
            cand <= head_open ? head_hdr : head_ptr;
          end else if (pos_skip) begin
            cand  <= ahead;
            steps <= 2'd1;
          end else if (step_now) begin
            // A walking lane checks its position, then goes on from where
            // its walk stopped
            cand <= (walk && steps == 2'd0 && !cand_open && !skip_now) ? ahead : cand_next;
            if (steps != 2'd3 && !skip_now) begin
              steps <= steps + 2'd1;
            end
            // An open insert passed at the head is followed like any open
            // head section, since the head moves on with its PRB claims
            if (cand_open) begin
              past_open <= 1'b1;
              past_skip <= skip_now;
              past_hdr  <= cand;
            end
            if (decide_now) begin
              deciding <= 1'b1;
            end
          end else if (drop_now && past_open) begin
            ahead <= past_hdr;
          end else if (drop_now && walk) begin
            ahead <= cand;
          end
          deciding_late <= deciding;
          if (deciding) begin
            deciding <= 1'b0;
          end
          if (walk_now) begin
            walk <= 1'b1;
          end
          if (join_now) begin
            cand      <= insert_hdr;
            joining   <= 1'b1;
            inserting <= 1'b0;
            deciding  <= 1'b0;
            deciding_late <= 1'b0;
          end
          if (insert_now) begin
            inserting <= 1'b1;
            entry_inserting <= !timed;
            deciding  <= 1'b0;
            deciding_late <= 1'b0;
          end
        end
        L_PLACED: begin
          // After its copy of an insert the lane is back at its position
          if (smp_valid && smp_sec_last) begin
            state      <= L_IDLE;
            if (!in_insert) begin
              pos        <= prb_base(hdr, reserved_now ? res_num : stored_now);
              after_open <= open && head_now;
            end
          end
        end
        default: begin
        end
      endcase

      if (state == L_SEARCH && new_keep && !slot_free) begin
        search_lost <= 1'b1;
      end
      insert_placed <= placed_now && (joining || inserting || (!claim_header_granted && !cand_at_head && cand_insert));
      if (placed_now) begin
        discard <= search_lost || (new_keep && !slot_free);
        if (search_lost || (new_keep && !slot_free)) begin
          section_drop <= 1'b1;
        end
        state  <= L_PLACED;
        hdr    <= placed_hdr;
        if (joining || inserting || (!claim_header_granted && !cand_at_head && cand_insert)) begin
          in_insert <= 1'b1;
        end else begin
          pos    <= placed_hdr;
          pushed <= 1'b0;
        end
        joining   <= 1'b0;
        inserting <= 1'b0;
        // A header just claimed is open with nothing stored
        if (claim_header_granted) begin
          open   <= 1'b1;
          stored <= '0;
        end else begin
          open   <= placed_open && !(close_valid && close_hdr == cand);
          stored <= (close_valid && close_hdr == cand) ? close_stored : cand_stored;
        end
        // An entry insert, its own or another lane's, keeps a new lane's
        // search from the oldest section
        deep   <= deep && (entry_inserting || cand_entry);
        walk   <= 1'b0;
        after_open <= 1'b0;
        if (entry_inserting || (deep && cand_entry)) begin
          entry_inserted <= 1'b1;
          restart        <= 1'b1;
        end
        entry_inserting <= 1'b0;
      end

      // A placed lane whose word finds the buffer full sits out the rest of
      // its section, as a search that outgrew the buffer does
      if (state == L_PLACED && new_keep && !slot_free) begin
        discard      <= 1'b1;
        section_drop <= 1'b1;
      end

      // A new lane's search that reached the head and may not claim there
      // starts its next search from the oldest section again
      if (drop_now && deep && head_drop && !search_lost && !search_overflow) begin
        restart <= 1'b1;
      end
      if (drop_now && entry_inserting) begin
        restart <= 1'b1;
      end
      if (drop_now) begin
        deciding  <= 1'b0;
        deciding_late <= 1'b0;
        joining   <= 1'b0;
        inserting <= 1'b0;
        entry_inserting <= 1'b0;
        section_drop <= 1'b1;
        state <= (in_section && !(smp_valid && smp_sec_last)) ? L_DROP : L_IDLE;
      end

      // A new descriptor starts a search, and one still searching is dropped
      if (sec_valid) begin
        // A search cut short by the next descriptor keeps how far it got
        if (state == L_SEARCH && !placed_now && !drop_now) begin
          section_drop <= 1'b1;
          if (!cand_at_head && !(walk && steps == 2'd0)) begin
            ahead <= cand;
          end
        end
        key   <= sec_key;
        state <= L_SEARCH;
        step_pending <= 1'b0;
        deciding  <= 1'b0;
        deciding_late <= 1'b0;
        inserting <= 1'b0;
        entry_inserting <= 1'b0;
        joining   <= 1'b0;
        in_insert <= 1'b0;
        search_lost <= 1'b0;
        steps <= '0;
        cand <= search_start;
        search_whole <= !deep || search_start == pos;
        restart      <= 1'b0;
        past_open <= after_open && !after_settled;
        past_skip <= 1'b0;
        follow <= after_open && !after_settled;
        past_hdr <= hdr;
        // The position follows a cycle later, as after a copy that ended
        if (placed_late) begin
          section_drop <= 1'b1;
          cand         <= cand_next;
          if (cand_open) begin
            after_open <= 1'b1;
            past_open  <= 1'b1;
            follow     <= 1'b1;
            past_hdr   <= cand;
          end else begin
            late_after <= 1'b1;
          end
        end
      end

      // Base address of the PRB on the lane, valid two cycles after a change
      cur_base <= prb_base(hdr, prb_done ? prb + 9'd1 : (sec_valid ? 9'd0 : prb));
      base_ok  <= !(placed_now || prb_done || sec_valid);
      if (state != L_PLACED && !placed_now) begin
        base_ok <= 1'b0;
      end

      // Waiting words
      progress_q <= progress;
      claim_prb <= claim_prb_next;
      claim_prb_index <= (smp_valid && prb == claimed_now) ? prb : claimed_now;
      claim_prb_reserved <= !head_now;
    end
  end

  // Word slots: placement of waiting words once their PRB is claimed, and
  // removal when their section is dropped. Waiting words whose place is known
  // are still added after the lane leaves the expected set, because it
  // delivered them while expected.
  logic                   fifo_write;
  logic [SLOTS-1:0]       valid_next;
  logic [SLOTS-1:0]       resolved_next;
  logic [SLOTS-1:0]       insert_next;
  logic [SLOTS-1:0][11:0] base_next;

  assign fifo_write = !lane_rst && new_keep && slot_free;

  always_comb begin
    valid_next    = entry_valid;
    resolved_next = entry_resolved;
    insert_next   = entry_insert;
    base_next     = entry_base;
    for (int e = 0; e < SLOTS; e++) begin
      if (head_taken && fifo_head == SLOT_BITS'(e)) begin
        valid_next[e] = 1'b0;
      end else if (lane_rst) begin
        if (core_rst || !entry_resolved[e]) begin
          valid_next[e] = 1'b0;
        end
      end else if (entry_valid[e] && !entry_resolved[e]) begin
        // The last word of a section placed a cycle before its end is
        // resolved after the section, while the lane still holds its place
        if ((state == L_PLACED || state == L_IDLE) && !discard && entry_prb[e] < stored_now) begin
          resolved_next[e] = 1'b1;
          insert_next[e]   = in_insert;
        end else if ((state == L_PLACED && (discard || !(open_now && !truncated_now))) ||
                     state == L_DROP || state == L_IDLE || drop_now || sec_valid) begin
          valid_next[e] = 1'b0;
        end
      end
    end
    // The place of a waiting word follows the lane's section until the word is
    // resolved, so only the resolved flag waits for the claim.
    for (int e = 0; e < SLOTS; e++) begin
      if (entry_valid[e] && !entry_resolved[e]) begin
        base_next[e] = prb_base(hdr, entry_prb[e]);
      end
    end
    if (fifo_write) begin
      valid_next[fifo_tail]    = 1'b1;
      resolved_next[fifo_tail] = new_stored;
      insert_next[fifo_tail]   = in_insert;
      base_next[fifo_tail]     = cur_base;
    end
  end

  always_ff @(posedge core_clk) begin
    entry_valid    <= valid_next;
    entry_resolved <= resolved_next;
    entry_insert   <= insert_next;
    entry_base     <= base_next;
    if (fifo_write) begin
      entry_index[fifo_tail]   <= index_now;
      entry_prb[fifo_tail]     <= prb;
      entry_contrib[fifo_tail] <= contrib_now;
    end
  end

  // Word FIFO pointers and the next offer. The head moves when its word is
  // taken or is a hole. The offer register loads the head slot, or the slot
  // after it, from the slot registers, so the pipes' choice only picks one
  // of the two. A change to a slot in this cycle reaches the offer a cycle
  // later, which only delays the word.
  logic [SLOT_BITS-1:0] head_after;
  logic [1:0]           offer_pipe_next;
  logic [SLOT_BITS:0]   count_kept;
  logic                 offer_kept;
  logic                 offer_after;

  assign head_taken  = (data_valid & data_take) != '0;
  assign head_pop    = head_taken || (fifo_count != '0 && !entry_valid[fifo_head]);
  assign head_after  = slot_plus(fifo_head, SLOT_BITS'(1));
  assign count_kept  = fifo_count + (SLOT_BITS+1)'(fifo_write);
  assign offer_kept  = fifo_count != '0 && entry_valid[fifo_head] && entry_resolved[fifo_head];
  assign offer_after = fifo_count > (SLOT_BITS+1)'(1) && entry_valid[head_after] && entry_resolved[head_after];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      fifo_head   <= '0;
      fifo_tail   <= '0;
      fifo_count  <= '0;
      offer_valid <= 1'b0;
      offer_to    <= '0;
    end else begin
      if (head_pop) begin
        fifo_head <= head_after;
      end
      if (fifo_write) begin
        fifo_tail <= slot_plus(fifo_tail, SLOT_BITS'(1));
      end
      fifo_count  <= head_pop ? count_kept - (SLOT_BITS+1)'(1) : count_kept;
      offer_valid <= head_pop ? offer_after : offer_kept;
      for (int p = 0; p < 4; p++) begin
        offer_to[p] <= (head_pop ? offer_after : offer_kept) && offer_pipe_next == p[1:0];
      end
    end
  end

  // An offered word is resolved and never changes, so the offer holds until
  // it is taken. The pipes' choice then only enables the load, and the slot
  // to load is known from registers.
  logic                 offer_load;
  logic [SLOT_BITS-1:0] offer_slot;
  logic [SLOT_BITS-1:0] offer_from;

  assign offer_load = head_taken || !offer_valid;
  assign offer_slot = (offer_valid || head_pop) ? head_after : fifo_head;

  // The offer's pipe is kept decoded, one valid bit for each pipe
  logic [1:0] pipe_at_head;
  logic [1:0] pipe_after;

  assign pipe_at_head    = entry_base[fifo_head][1:0] + entry_index[fifo_head];
  assign pipe_after      = entry_base[head_after][1:0] + entry_index[head_after];
  assign offer_pipe_next = !offer_load ? offer_addr[1:0] :
                           (offer_valid || head_pop) ? pipe_after : pipe_at_head;

  always_ff @(posedge core_clk) begin
    if (offer_load) begin
      offer_addr    <= entry_base[offer_slot] + {10'd0, entry_index[offer_slot]};
      offer_base    <= entry_base[offer_slot];
      offer_index   <= entry_index[offer_slot];
      offer_from    <= offer_slot;
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      data_valid[p]   = offer_to[p];
      data_addr[p]    = offer_addr;
      data_base[p]    = offer_base;
      data_index[p]   = offer_index;
      data_contrib[p] = entry_contrib[offer_from];
    end
  end

  // Checks on the lane's marks and on the word buffer
  always_ff @(posedge core_clk) begin
    if (!lane_rst && smp_valid && in_section) begin
      assert (smp_prb_first == (beat == 3'd0))
        else $error("lane beat counter disagrees with smp_prb_first");
      assert (smp_prb_last == (beat == 3'd5))
        else $error("lane beat counter disagrees with smp_prb_last");
    end
    if (!core_rst) begin
      assert (fifo_head < SLOT_BITS'(SLOTS) && fifo_tail < SLOT_BITS'(SLOTS) && offer_from < SLOT_BITS'(SLOTS))
        else $error("pool lane slot index beyond the word buffer");
    end
  end

endmodule
