// Tail of the pool: sends the ring in order and frees it behind itself.
// At a header it hands the section's descriptor to the formatter, then takes
// each PRB in turn: its words arrive forwarded from the pipes' adds, or read
// once every expected lane has passed them or the PRB has aged out. PRBs that
// were never stored go to the recompressor as zero PRBs.
module ulc_pool_tail (
  input  logic              core_clk,
  input  logic              core_rst,
  input  logic              scan_en,

  input  logic [11:0]       head_ptr,
  output logic [11:0]       tail_ptr,
  input  logic [3:0]        expected,
  input  logic [3:0][11:0]  lane_progress,
  input  logic [15:0]       now,
  input  logic [11:0]       age_limit,

  // Head section
  input  logic              head_open,
  input  logic [11:0]       head_hdr,
  input  logic [88:0]       head_word,
  input  logic [8:0]        head_claimed,
  input  logic              head_truncated,
  input  logic              close_valid,
  input  logic [11:0]       close_hdr,
  input  logic [8:0]        close_stored,
  output logic              force_close,

  // Reserved section
  input  logic              res_valid,
  input  logic              res_closed,
  input  logic [11:0]       res_hdr,
  input  logic [8:0]        res_claimed,

  // Claim times of recent PRBs
  input  logic [4:0]        fresh_valid,
  input  logic [4:0][11:0]  fresh_base,
  input  logic [4:0][15:0]  fresh_time,

  // Reads, one offer to each pipe
  output logic [3:0]        read_valid,
  output logic [3:0][11:0]  read_addr,
  output logic [11:0]       read_base,
  output logic [3:0][1:0]   read_index,
  output logic [3:0]        read_final,
  output logic [3:0]        read_header,
  input  logic [3:0]        read_take,

  // Results from the pipes
  input  logic [3:0]        deliver,
  input  logic [3:0][1:0]   deliver_index,
  input  logic [3:0]        read_back,
  input  logic [3:0]        probe_done,
  input  logic [3:0][1:0]   probe_index,
  input  logic [3:0][15:0]  probe_time,
  input  logic [3:0]        header_result,
  input  logic [3:0][88:0]  header_result_word,

  // PRB being sent
  output logic              prb_valid,
  output logic [11:0]       prb_base,
  output logic [3:0]        prb_got,
  output logic              forward_ok,

  // Section being sent, for lanes that fall back to it
  output logic              section_valid,
  output logic [11:0]       section_hdr,
  output logic [57:0]       section_key,
  output logic [16:0]       section_stamp,
  output logic [8:0]        section_stored,

  // Keys of the last four sections sent, newest first
  output logic [3:0]        sent_valid,
  output logic              sent_new,
  output logic [3:0][57:0]  sent_key,

  // Recompressor
  output logic              rec_zero_prb,
  input  logic              rec_taken,

  // Formatter
  output logic              hdr_valid,
  output logic [62:0]       hdr_word,
  input  logic              hdr_ready,

  output logic              lost_prb
);

  typedef enum logic [1:0] {
    T_HEADER,
    T_HEADER_WAIT,
    T_PRB
  } tail_state_t;

  tail_state_t state;

  logic [8:0]  prb;
  logic [8:0]  num_prb;
  logic        open;
  logic [8:0]  stored;
  logic        rec_busy;
  logic        time_known;
  logic [15:0] prb_time;
  logic [11:0] wait_count;
  logic [3:0]  prb_read_issued;

  assign section_key = hdr_word[57:0];
  assign num_prb = section_key[57:49];
  assign forward_ok = !rec_busy || rec_taken;
  assign section_valid = state == T_PRB;


  // PRB status. The PRBs of a reserved section that its lanes left hold
  // their words, which are freed as they are sent as zeros.
  logic still_open;
  logic reserved;

  assign still_open = open && head_open && head_hdr == section_hdr;
  assign reserved   = res_valid && res_hdr == section_hdr;
  assign section_stored = still_open ? head_claimed :
                          reserved ? res_claimed :
                          (close_valid && close_hdr == section_hdr) ? close_stored : stored;

  logic prb_stored;
  logic prb_zero;
  logic prb_unclaimed;

  assign prb_stored    = state == T_PRB && prb != num_prb && prb < section_stored;
  assign prb_unclaimed = state == T_PRB && prb != num_prb &&
                         ((still_open && !head_truncated && prb >= head_claimed) ||
                          (reserved && !res_closed && prb >= res_claimed));
  assign prb_zero      = state == T_PRB && prb != num_prb && !prb_stored && !prb_unclaimed;
  assign prb_valid     = prb_stored;
  assign prb_base      = tail_ptr;

  // Completion by lane positions, and age
  logic [3:0]  position_done;
  logic        aged;
  logic [3:0]  delivered;
  logic [15:0] fresh_stamp;
  logic        fresh_hit;

  always_comb begin
    // Distances count from the section's header, so a lane that is behind the
    // tail inside this section still holds its words.
    for (int w = 0; w < 4; w++) begin
      position_done[w] = 1'b1;
      for (int lane = 0; lane < 4; lane++) begin
        if (expected[lane] && !((lane_progress[lane] - section_hdr) > (tail_ptr - section_hdr + 12'(w)))) begin
          position_done[w] = 1'b0;
        end
      end
    end
    fresh_hit = 1'b0;
    fresh_stamp = fresh_time[0];
    for (int e = 0; e < 5; e++) begin
      if (fresh_valid[e] && fresh_base[e] == tail_ptr) begin
        fresh_hit = 1'b1;
        fresh_stamp = fresh_time[e];
      end
    end
    aged = time_known && (now - prb_time) >= 16'(age_limit);
    delivered = prb_got;
    for (int p = 0; p < 4; p++) begin
      if (deliver[p]) begin
        delivered = delivered | (4'b0001 << deliver_index[p]);
      end
    end
  end

  logic [3:0][11:0] word_addr;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      word_addr[w] = tail_ptr + 12'(w);
    end
  end

  // A word every lane has passed is read only after the pipes have had time to
  // forward the last lane's add, so the usual case costs no SRAM read.
  logic [3:0][1:0] settled;

  always_ff @(posedge core_clk) begin
    for (int w = 0; w < 4; w++) begin
      if (core_rst || !position_done[w] || !prb_stored) begin
        settled[w] <= '0;
      end else if (settled[w] != 2'd3) begin
        settled[w] <= settled[w] + 2'd1;
      end
    end
  end

  // Read offers: words every lane has passed, aged words, and one probe for the
  // claim time. They are registered, so an offer may be a cycle old when a pipe
  // takes it, and it counts only while its PRB is still the one being sent.
  logic [3:0]       offer_valid;
  logic [3:0][11:0] offer_addr;
  logic [3:0][1:0]  offer_index;
  logic [3:0]       offer_final;
  logic [3:0]       offer_header;
  logic [3:0] read_wanted;
  logic [3:0] offer_current;
  logic [3:0] taking;
  logic       probe_needed;

  // Until the PRB's claim time is known every missing word is read once. A
  // word that has aged by then is sent at once, and the first word back gives
  // the time for the others.
  always_comb begin
    probe_needed = !time_known && !fresh_hit;
    // A word that a pipe takes in this cycle is not offered again, so the
    // other word of its pipe pair can follow it at once.
    taking = '0;
    for (int p = 0; p < 4; p++) begin
      if (offer_current[p]) begin
        taking[read_index[p]] = 1'b1;
      end
    end
    for (int w = 0; w < 4; w++) begin
      read_wanted[w] = prb_stored && forward_ok && !prb_got[w] && !prb_read_issued[w] && !taking[w] &&
                       ((position_done[w] && settled[w] == 2'd3) || aged || probe_needed);
    end
    for (int p = 0; p < 4; p++) begin
      offer_valid[p]  = 1'b0;
      offer_addr[p]   = tail_ptr;
      offer_index[p]  = '0;
      offer_final[p]  = 1'b0;
      offer_header[p] = 1'b0;
      if (state == T_HEADER_WAIT) begin
        offer_valid[p]  = 1'b0;
      end else if (state == T_HEADER) begin
        offer_valid[p]  = tail_ptr != head_ptr && !(head_open && head_hdr == tail_ptr) &&
                         tail_ptr[1:0] == p[1:0];
        offer_header[p] = 1'b1;
      end else begin
        for (int w = 3; w >= 0; w--) begin
          if (read_wanted[w] && word_addr[w][1:0] == p[1:0]) begin
            offer_valid[p] = 1'b1;
            offer_addr[p]  = word_addr[w];
            offer_index[p] = 2'(w);
            offer_final[p] = (position_done[w] && settled[w] == 2'd3) || aged;
          end
        end
      end
    end

    // Pipes p and p + 2 share a recompressor port, so only one of them reads at a time
    for (int p = 0; p < 2; p++) begin
      if (offer_valid[p]) begin
        offer_valid[p + 2] = 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_valid <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        read_valid[p] <= offer_valid[p] && !(read_valid[p] && read_take[p] && read_addr[p] == offer_addr[p]);
      end
    end
    read_addr   <= offer_addr;
    read_base   <= tail_ptr;
    read_index  <= offer_index;
    read_final  <= offer_final;
    read_header <= offer_header;
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      offer_current[p] = read_valid[p] && read_take[p] && !read_header[p] && read_base == tail_ptr &&
                         state == T_PRB;
    end
  end

  // Header capture, from the head register or from a read
  logic        fetched;
  logic [88:0] fetched_word;
  logic        header_known;
  logic [88:0] header_word;
  logic        header_go;

  always_comb begin
    header_known = 1'b0;
    header_word = head_word;
    if (state == T_HEADER && tail_ptr != head_ptr && head_open && head_hdr == tail_ptr) begin
      header_known = 1'b1;
    end
    if (state == T_HEADER_WAIT && fetched) begin
      header_known = 1'b1;
      header_word = fetched_word;
    end
  end

  assign header_go = header_known && (!hdr_valid || hdr_ready);

  // A section counts as sent when the tail starts it, in the cycle in which
  // its header is loaded for the formatter. Its key is taken from that
  // register a cycle later.
  logic header_sent;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      header_sent <= 1'b0;
      sent_new    <= 1'b0;
      sent_valid  <= '0;
    end else begin
      header_sent <= header_go;
      sent_new    <= header_sent;
      if (header_sent) begin
        sent_valid <= {sent_valid[2:0], 1'b1};
      end
    end
  end

  logic sent_clk;

  ulc_clock_gate u_sent_gate (
    .clk         (core_clk),
    .enable      (header_sent),
    .test_enable (scan_en),
    .gated_clk   (sent_clk)
  );

  always_ff @(posedge sent_clk) begin
    sent_key <= {sent_key[2:0], section_key};
  end

  // Waiting on a PRB no lane has delivered
  assign force_close = prb_unclaimed && wait_count >= age_limit;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      state           <= T_HEADER;
      tail_ptr        <= '0;
      prb             <= '0;
      open            <= 1'b0;
      stored          <= '0;
      section_hdr     <= '0;
      rec_busy        <= 1'b0;
      prb_got         <= '0;
      prb_read_issued <= '0;
      time_known      <= 1'b0;
      wait_count      <= '0;
      hdr_valid       <= 1'b0;
      fetched         <= 1'b0;
      rec_zero_prb    <= 1'b0;
      lost_prb        <= 1'b0;
    end else begin
      rec_zero_prb <= 1'b0;
      lost_prb     <= 1'b0;
      if (rec_taken) begin
        rec_busy <= 1'b0;
      end
      if (hdr_valid && hdr_ready) begin
        hdr_valid <= 1'b0;
      end
      if (close_valid && open && section_hdr == close_hdr) begin
        open <= 1'b0;
        stored <= close_stored;
      end

      case (state)
        T_HEADER: begin
          if (header_go) begin
            hdr_valid   <= 1'b1;
            hdr_word    <= header_word[62:0];
            section_stamp <= header_word[88:72];
            section_hdr <= tail_ptr;
            open        <= 1'b1;
            stored      <= header_word[71:63];
            tail_ptr    <= tail_ptr + 12'd1;
            prb         <= '0;
            state       <= T_PRB;
          end else if (read_valid[tail_ptr[1:0]] && read_take[tail_ptr[1:0]] && read_header[tail_ptr[1:0]] &&
                       read_addr[tail_ptr[1:0]] == tail_ptr) begin
            state <= T_HEADER_WAIT;
          end
        end
        T_HEADER_WAIT: begin
          for (int p = 0; p < 4; p++) begin
            if (header_result[p]) begin
              fetched      <= 1'b1;
              fetched_word <= header_result_word[p];
            end
          end
          if (header_go) begin
            fetched     <= 1'b0;
            hdr_valid   <= 1'b1;
            hdr_word    <= header_word[62:0];
            section_stamp <= header_word[88:72];
            section_hdr <= tail_ptr;
            open        <= 1'b0;
            stored      <= header_word[71:63];
            tail_ptr    <= tail_ptr + 12'd1;
            prb         <= '0;
            state       <= T_PRB;
          end
        end
        T_PRB: begin
          if (prb == num_prb) begin
            state <= T_HEADER;
          end else if (prb_zero) begin
            if (forward_ok) begin
              rec_zero_prb <= 1'b1;
              rec_busy     <= 1'b1;
              lost_prb     <= 1'b1;
              prb          <= prb + 9'd1;
              if (reserved) begin
                tail_ptr <= tail_ptr + 12'd4;
              end
            end
          end else if (prb_stored) begin
            for (int p = 0; p < 4; p++) begin
              if (offer_current[p]) begin
                prb_read_issued[read_index[p]] <= 1'b1;
              end
              if (read_back[p]) begin
                time_known <= 1'b1;
                prb_time <= probe_time[p];
              end
              if (probe_done[p]) begin
                prb_read_issued[probe_index[p]] <= 1'b0;
              end
            end
            if (fresh_hit && !time_known) begin
              time_known <= 1'b1;
              prb_time <= fresh_stamp;
            end
            prb_got <= delivered;
            if (delivered == 4'b1111) begin
              rec_busy        <= 1'b1;
              tail_ptr        <= tail_ptr + 12'd4;
              prb             <= prb + 9'd1;
              prb_got         <= '0;
              prb_read_issued <= '0;
              time_known      <= 1'b0;
            end
          end
        end
        default: begin
          state <= T_HEADER;
        end
      endcase

      if (prb_unclaimed) begin
        wait_count <= (wait_count == 12'hFFF) ? wait_count : wait_count + 12'd1;
      end else begin
        wait_count <= '0;
      end
    end
  end

endmodule
