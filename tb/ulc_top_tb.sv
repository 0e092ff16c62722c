// Self-checking testbench of ulc_top, driven by the cases in tests/cases
`timescale 1ns/1ps

module ulc_top_tb;

  localparam int EXPECT_LINES = 1 << 17;
  localparam int SCRIPT_LINES = 1 << 13;
  localparam int MAX_RECORDS  = 1 << 13;
  localparam int MAX_ALTERNATIVES = 1 << 14;
  localparam int MAX_FRAME    = 32 + 28 * 511;
  localparam real WATCHDOG_NS = 400000.0;

  // Clocks and resets

  logic       core_clk = 1'b0;
  logic [3:0] rx_clk = 4'h0;
  logic       ring_clk = 1'b0;
  logic       scan_clk = 1'b0;
  logic       core_rst_n = 1'b1;
  logic [3:0] rx_rst_n = 4'hf;
  logic       ring_rst_n = 1'b1;

  // Resets fall at time 0, so that the synchronizers assert on the edge from any start state.
  initial begin
    core_rst_n = 1'b0;
    rx_rst_n = 4'h0;
    ring_rst_n = 1'b0;
  end

  // The design's assertions start once the core reset has reached every
  // register. At the first core clock edge the reset copies behind the
  // synchronizer still hold their power-up state, which a run from a random
  // start (gate-level, seeds 2 and 3) shows.
  initial begin
    $assertoff(0, dut);
    repeat (4) @(posedge core_clk);
    $asserton(0, dut);
  end

  real core_half_ns = 0.452112;
  real rx_half_ns [4] = '{1.28, 1.28, 1.28, 1.28};

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      core_half_ns = period_ns / 2.0;
  end

  // Edges are placed at absolute times, so a period finer than the time step
  // keeps its average frequency.
  initial begin : core_clock
    real next_edge;
    next_edge = 0.0;
    forever begin
      next_edge = next_edge + core_half_ns;
      #(next_edge - $realtime);
      core_clk = ~core_clk;
    end
  end

  for (genvar link = 0; link < 4; link++) begin : g_rx_clock
    initial begin
      real next_edge;
      next_edge = 0.1 * (link + 1);
      forever begin
        next_edge = next_edge + rx_half_ns[link];
        #(next_edge - $realtime);
        rx_clk[link] = ~rx_clk[link];
      end
    end
  end

  initial begin : ring_clock
    #0.37;
    forever #2.5 ring_clk = ~ring_clk;
  end

  initial begin : scan_clock
    #1.13;
    forever #5.0 scan_clk = ~scan_clk;
  end

  // Design under test

  logic [63:0] pcs_data [4];
  logic [7:0]  pcs_ctrl [4];
  logic [63:0] mac_data;
  logic [7:0]  mac_keep;
  logic        mac_last;
  logic        mac_valid;
  logic        mac_ready = 1'b0;
  logic [7:0]  ring_in_data = 8'h00;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [13:0] scan_out;

  ulc_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_clk0        (rx_clk[0]),
    .rx_clk1        (rx_clk[1]),
    .rx_clk2        (rx_clk[2]),
    .rx_clk3        (rx_clk[3]),
    .rx_rst0_n      (rx_rst_n[0]),
    .rx_rst1_n      (rx_rst_n[1]),
    .rx_rst2_n      (rx_rst_n[2]),
    .rx_rst3_n      (rx_rst_n[3]),
    .pcs0_data      (pcs_data[0]),
    .pcs0_ctrl      (pcs_ctrl[0]),
    .pcs1_data      (pcs_data[1]),
    .pcs1_ctrl      (pcs_ctrl[1]),
    .pcs2_data      (pcs_data[2]),
    .pcs2_ctrl      (pcs_ctrl[2]),
    .pcs3_data      (pcs_data[3]),
    .pcs3_ctrl      (pcs_ctrl[3]),
    .mac_data       (mac_data),
    .mac_keep       (mac_keep),
    .mac_last       (mac_last),
    .mac_valid      (mac_valid),
    .mac_ready      (mac_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_clk       (scan_clk),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (14'h0),
    .scan_out       (scan_out)
  );

  // Link players

  int   link_go [4] = '{0, 0, 0, 0};
  logic [3:0] link_paused;
  logic [3:0] link_finished;

  for (genvar link = 0; link < 4; link++) begin : g_link
    ulc_top_tb_link #(.LINK(link)) u_player (
      .rx_clk   (rx_clk[link]),
      .go_count (link_go[link]),
      .pcs_data (pcs_data[link]),
      .pcs_ctrl (pcs_ctrl[link]),
      .paused   (link_paused[link]),
      .finished (link_finished[link])
    );
  end

  // Errors

  int errors = 0;
  int data_errors = 0;
  string test_name;

  // Mismatches of frame contents come in bursts, so their messages are limited apart from the rest.
  task automatic fail(input string message, input bit frame_data = 1'b0);
    errors++;
    if (frame_data)
      data_errors++;
    if (frame_data ? data_errors <= 12 : errors - data_errors <= 40)
      $display("%0.1f ns ERROR %s", $realtime, message);
  endtask

  // Case files

  logic [63:0] expect_mem [0:EXPECT_LINES-1];
  logic [63:0] script_mem [0:SCRIPT_LINES-1];

  int  record_line [MAX_RECORDS];
  int  record_flags [MAX_RECORDS];
  int  record_prbs [MAX_RECORDS];
  real record_deadline [MAX_RECORDS];
  int  record_alternatives [MAX_RECORDS];
  int  record_first_alternative [MAX_RECORDS];
  int  alternative_prb [MAX_ALTERNATIVES];
  int  alternative_line [MAX_ALTERNATIVES];
  int  alternative_count = 0;
  int  record_count = 0;

  localparam int FLAG_OPTIONAL    = 1;
  localparam int FLAG_LOSSY       = 2;
  localparam int FLAG_ANYDATA     = 4;
  localparam int FLAG_ALTERNATIVE = 8;

  initial begin
    int seed;
    int line;
    for (int i = 0; i < EXPECT_LINES; i++)
      expect_mem[i] = 64'he000000000000000;
    for (int i = 0; i < SCRIPT_LINES; i++)
      script_mem[i] = 64'h0f00000000000000;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      test_name = $sformatf("%s_seed%0d", test_name, seed);
    $readmemh($sformatf("tests/cases/%s.expect.hex", test_name), expect_mem);
    $readmemh($sformatf("tests/cases/%s.script.hex", test_name), script_mem);

    // A missing file leaves an empty script and no expected frames, which would pass.
    for (int file = 0; file < 6; file++) begin
      string file_name;
      int    handle;
      if (file < 4)
        file_name = $sformatf("tests/cases/%s.link%0d.hex", test_name, file);
      else
        file_name = $sformatf("tests/cases/%s.%s.hex", test_name, file == 4 ? "expect" : "script");
      handle = $fopen(file_name, "r");
      if (handle == 0)
        fail($sformatf("case file %s cannot be read", file_name));
      else
        $fclose(handle);
    end

    // index the expected frames; each one's other accepted PRBs follow it
    line = 0;
    while (expect_mem[line][63:56] == 8'ha5) begin
      if ((int'(expect_mem[line][55:48]) & FLAG_ALTERNATIVE) != 0) begin
        alternative_prb[alternative_count]  = int'(expect_mem[line][47:32]);
        alternative_line[alternative_count] = line + 1;
        alternative_count++;
        record_alternatives[record_count - 1]++;
        line = line + 5;
      end else begin
        int prbs;
        prbs = int'(expect_mem[line][47:32]);
        record_line[record_count]              = line;
        record_flags[record_count]             = int'(expect_mem[line][55:48]);
        record_prbs[record_count]              = prbs;
        record_deadline[record_count]          = real'(expect_mem[line][31:0]);
        record_alternatives[record_count]      = 0;
        record_first_alternative[record_count] = alternative_count;
        record_count++;
        line = line + 1 + (32 + 28 * prbs + 7) / 8;
      end
    end
    if (expect_mem[line][63:60] != 4'he)
      fail($sformatf("expected frames of %s are malformed at line %0d", test_name, line));
    $display("case %s: %0d expected frames", test_name, record_count);
  end

  function automatic logic [7:0] expected_byte(input int line, input int offset);
    logic [63:0] word;
    word = expect_mem[line + 1 + offset / 8];
    return word[8 * (offset % 8) +: 8];
  endfunction

  // MAC port: protocol checks, frame collection and comparison

  logic [7:0] frame_bytes [MAX_FRAME];
  int  frame_length = 0;
  int  next_record = 0;
  int  records_skipped = 0;
  int  seen_lost_prbs = 0;
  int  seen_prbs = 0;
  int  seen_frames = 0;
  int  seen_m256 = 0;

  // Set by tb/ulc_pool_claim_probe.sv, which only scripts/sim_claim_pair.sh binds to the
  // pool, because the sign-off bench may not reach inside the design
  bit  claim_probe_bound = 1'b0;
  int  claim_pairs = 0;

  int  sequence_count [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  logic        held_valid = 1'b0;
  logic [63:0] held_data;
  logic [7:0]  held_keep;
  logic        held_last;
  logic [1:0]  core_reset_seen = 2'b00;
  logic        window_open = 1'b0;
  real         window_start_ns;
  longint      window_prb_bytes = 0;

  function automatic int keep_bytes(input logic [7:0] keep);
    int count;
    count = 0;
    for (int i = 0; i < 8; i++)
      if (keep[i])
        count++;
    return count;
  endfunction

  function automatic bit prb_matches(input int line, input int prb);
    for (int i = 0; i < 28; i++)
      if (frame_bytes[32 + 28 * prb + i] !== expected_byte(line, 32 + 28 * prb + i))
        return 1'b0;
    return 1'b1;
  endfunction

  // an alternative PRB's 28 bytes start at its own line
  function automatic bit alternative_matches(input int line, input int prb);
    for (int i = 0; i < 28; i++) begin
      logic [63:0] word;
      word = expect_mem[line + i / 8];
      if (frame_bytes[32 + 28 * prb + i] !== word[8 * (i % 8) +: 8])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit prb_is_zero(input int prb);
    for (int i = 0; i < 28; i++)
      if (frame_bytes[32 + 28 * prb + i] !== 8'h00)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit header_matches(input int line);
    for (int i = 0; i < 32; i++)
      if (i != 20 && frame_bytes[i] !== expected_byte(line, i))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int count_m256(input int prbs);
    int count;
    count = 0;
    for (int prb = 0; prb < prbs; prb++)
      for (int value = 0; value < 24; value++) begin
        int bit_at;
        logic [8:0] mantissa;
        bit_at = 8 * (32 + 28 * prb + 1) + 9 * value;
        for (int b = 0; b < 9; b++)
          mantissa[8 - b] = frame_bytes[(bit_at + b) / 8][7 - (bit_at + b) % 8];
        if (mantissa == 9'h100)
          count++;
      end
    return count;
  endfunction

  task automatic check_frame();
    int  eaxc;
    int  prbs;
    int  line;
    bit  found;
    string key;

    seen_frames++;
    if (frame_length < 32 || (frame_length - 32) % 28 != 0) begin
      fail($sformatf("MAC frame of %0d bytes is not a header and whole PRBs", frame_length));
      return;
    end
    prbs = (frame_length - 32) / 28;
    eaxc = int'(frame_bytes[19][2:0]);
    key = $sformatf("frame %0d symbol %0d eAxC %0d section %0d start %0d", frame_bytes[23],
                    frame_bytes[25][5:0], eaxc, {frame_bytes[26], frame_bytes[27][7:4]},
                    {frame_bytes[27][1:0], frame_bytes[28]});
    if (frame_bytes[20] !== 8'(sequence_count[eaxc]) || frame_bytes[21] !== 8'h80)
      fail($sformatf("%s: ecpriSeqid %02x%02x, expected %02x80", key, frame_bytes[20],
                     frame_bytes[21], 8'(sequence_count[eaxc])));
    sequence_count[eaxc] = (sequence_count[eaxc] + 1) % 256;
    seen_prbs += prbs;
    seen_m256 += count_m256(prbs);

    // find the expected frame, passing optional ones
    found = 1'b0;
    while (!found && next_record < record_count) begin
      line = record_line[next_record];
      if (record_prbs[next_record] == prbs && header_matches(line))
        found = 1'b1;
      else if ((record_flags[next_record] & FLAG_OPTIONAL) != 0) begin
        next_record++;
        records_skipped++;
      end else
        break;
    end
    if (!found) begin
      fail($sformatf("unexpected MAC frame (%s, %0d PRBs); expected frame %0d", key, prbs, next_record), 1'b1);
      return;
    end
    if ($realtime > record_deadline[next_record] && record_deadline[next_record] > 0.0)
      fail($sformatf("%s: frame %0d ends at %0.1f ns, after its deadline %0.0f ns", key, next_record,
                     $realtime, record_deadline[next_record]));

    // PRBs: the model's value, one of its alternatives, or zeros where the pool may be full
    if ((record_flags[next_record] & FLAG_ANYDATA) == 0) begin
      for (int prb = 0; prb < prbs; prb++) begin
        bit matched;
        matched = prb_matches(line, prb);
        for (int a = record_first_alternative[next_record];
             a < record_first_alternative[next_record] + record_alternatives[next_record] && !matched; a++)
          if (alternative_prb[a] == prb)
            matched = alternative_matches(alternative_line[a], prb);
        if (!matched && (record_flags[next_record] & FLAG_LOSSY) != 0 && prb_is_zero(prb)) begin
          matched = 1'b1;
          seen_lost_prbs++;
        end
        if (!matched) begin
          fail($sformatf("%s: PRB %0d of frame %0d differs from the model", key, prb, next_record), 1'b1);
          if (data_errors <= 4) begin
            string seen;
            string wanted;
            seen = "";
            wanted = "";
            for (int i = 0; i < 28; i++) begin
              seen = {seen, $sformatf("%02x", frame_bytes[32 + 28 * prb + i])};
              wanted = {wanted, $sformatf("%02x", expected_byte(line, 32 + 28 * prb + i))};
            end
            $display("  seen   %s\n  model  %s", seen, wanted);
          end
        end
      end
    end
    next_record++;
  endtask

  always @(posedge core_clk) begin
    core_reset_seen <= {core_reset_seen[0], !core_rst_n};

    if (!core_rst_n) begin
      // a frame cut by the core reset is dropped, and the sequence counts restart
      frame_length = 0;
      for (int i = 0; i < 8; i++)
        sequence_count[i] = 0;
      seen_lost_prbs = 0;
      seen_prbs = 0;
      seen_frames = 0;
      if (core_reset_seen[0] && mac_valid !== 1'b0 && $realtime > 50.0)
        fail("mac_valid is not low during core reset");
      held_valid <= 1'b0;
    end else if (core_reset_seen != 2'b00 || $realtime < 50.0) begin
      held_valid <= 1'b0;
    end else begin
      if (mac_valid !== 1'b0 && mac_valid !== 1'b1)
        fail("mac_valid is unknown");
      if (held_valid && (mac_valid !== 1'b1 || mac_data !== held_data || mac_keep !== held_keep
                         || mac_last !== held_last))
        fail("MAC beat changed before it was accepted");
      held_valid <= mac_valid === 1'b1 && !mac_ready;
      held_data  <= mac_data;
      held_keep  <= mac_keep;
      held_last  <= mac_last;

      if (mac_valid === 1'b1 && mac_ready) begin
        int count;
        count = keep_bytes(mac_keep);
        if (mac_keep !== 8'hff && (mac_last !== 1'b1 || (mac_keep & (mac_keep + 8'd1)) != 8'h00
                                   || mac_keep == 8'h00))
          fail($sformatf("mac_keep %02x on a beat with mac_last %b", mac_keep, mac_last));
        for (int i = 0; i < count; i++) begin
          if (frame_length < MAX_FRAME)
            frame_bytes[frame_length] = mac_data[8 * i +: 8];
          if (window_open && frame_length >= 32)
            window_prb_bytes++;
          frame_length++;
        end
        if (mac_last === 1'b1) begin
          check_frame();
          frame_length = 0;
        end
      end
    end
  end

  // mac_ready pattern

  int ready_mode = 1;
  int ready_per_mille = 1000;

  always @(posedge core_clk) begin
    case (ready_mode)
      0: mac_ready <= 1'b0;
      1: mac_ready <= 1'b1;
      default: mac_ready <= ($urandom % 1000) < ready_per_mille;
    endcase
  end

  // Ring: driver, monitor and expected packets

  int ring_cycle = 0;
  logic [8:0] ring_sent [1024];
  logic [8:0] ring_queue [$];
  int  pending_kind [$];
  logic [63:0] pending_info [$];
  int  ring_out_state = 0;
  logic [7:0] ring_symbol0;
  logic [7:0] ring_symbol1;
  int  ring_read_low = 0;
  int  ring_quiet_until = 0;

  // one register stage in each of the five nodes
  localparam int RING_LATENCY = 5;

  localparam int RING_WRITE = 0;
  localparam int RING_READ  = 1;
  localparam int RING_LOW   = 2;
  localparam int RING_HIGH  = 3;
  localparam int RING_RAW   = 4;

  task automatic ring_packet(input logic [7:0] symbol0, input logic [7:0] address, input logic [7:0] data,
                             input int kind, input logic [63:0] info);
    ring_queue.push_back({1'b1, symbol0});
    ring_queue.push_back({1'b0, address});
    ring_queue.push_back({1'b0, data});
    pending_kind.push_back(kind);
    pending_info.push_back(info);
  endtask

  string figure_names [6] = '{"", "pool_high_water", "eb_high_water_lane0", "eb_high_water_lane1",
                              "eb_high_water_lane2", "eb_high_water_lane3"};

  task automatic ring_response(input logic [7:0] symbol0, input logic [7:0] address, input logic [7:0] data);
    int kind;
    logic [63:0] info;
    if (pending_kind.size() == 0) begin
      fail($sformatf("ring packet %02x %02x %02x returned with none outstanding", symbol0, address, data));
      return;
    end
    kind = pending_kind.pop_front();
    info = pending_info.pop_front();
    if (kind != RING_RAW && symbol0 !== {3'd0, info[12], 1'b1, 3'd0})
      fail($sformatf("ring packet to node %0d address %02x came back as %02x", info[10:8], address, symbol0));
    case (kind)
      RING_READ:
        if (info[16] && data !== info[47:40] && data !== info[39:32])
          fail($sformatf("ring read of node %0d address %02x gave %02x, expected %02x", info[10:8], address,
                         data, info[47:40]));
      RING_LOW:
        ring_read_low = int'(data);
      RING_HIGH: begin
        int value;
        value = int'(data) * 256 + ring_read_low;
        if (info[7:0] != 0)
          $display("FIGURE %s %0d", figure_names[info[2:0]], value);
        if (value < int'(info[63:48]) || value > int'(info[47:32]))
          fail($sformatf("counter at node %0d address %02x reads %0d, expected %0d to %0d", info[10:8],
                         address - 8'd1, value, info[63:48], info[47:32]));
      end
      RING_RAW:
        if (symbol0 !== info[47:40] || (info[31:24] != 0 && data !== info[39:32]))
          fail($sformatf("ring packet came back as %02x %02x %02x, expected %02x .. %02x", symbol0, address,
                         data, info[47:40], info[39:32]));
      default: ;
    endcase
  endtask

  always @(posedge ring_clk) begin
    logic [8:0] symbol;
    logic [8:0] sent;
    ring_cycle <= ring_cycle + 1;

    // driver: packets from the queue, random idle symbols between them
    if (ring_queue.size() != 0 && ring_rst_n)
      symbol = ring_queue.pop_front();
    else
      symbol = {1'b0, 8'($urandom)};
    ring_in_frame <= symbol[8];
    ring_in_data  <= symbol[7:0];
    ring_sent[ring_cycle % 1024] = symbol;

    // monitor: every symbol comes out RING_LATENCY + 1 edges after it was driven
    sent = ring_sent[(ring_cycle + 1024 - RING_LATENCY - 1) % 1024];
    if (!ring_rst_n) begin
      ring_quiet_until = ring_cycle + RING_LATENCY + 4;
      ring_out_state = 0;
      if (ring_cycle > 2 && ring_out_frame !== 1'b0 && $realtime > 50.0)
        fail("ring_out_frame is not low during ring reset");
    end else begin
      // just after a ring reset the nodes still send idle symbols of their own
      bit settled;
      settled = ring_cycle > ring_quiet_until;
      if (ring_out_frame !== 1'b0 && ring_out_frame !== 1'b1)
        fail("ring_out_frame is unknown");
      case (ring_out_state)
        0: begin
          if (ring_out_frame === 1'b1) begin
            ring_symbol0 = ring_out_data;
            ring_out_state = 1;
            if (sent[8] !== 1'b1)
              fail("ring packet out of step with the symbols sent");
          end else if (settled && sent[8] === 1'b0 && ring_out_data !== sent[7:0])
            fail($sformatf("idle ring symbol %02x came out as %02x", sent[7:0], ring_out_data));
        end
        1: begin
          ring_symbol1 = ring_out_data;
          ring_out_state = 2;
          if (ring_out_frame !== 1'b0)
            fail("framing bit set inside a ring packet");
        end
        default: begin
          ring_out_state = 0;
          if (ring_out_frame !== 1'b0)
            fail("framing bit set inside a ring packet");
          ring_response(ring_symbol0, ring_symbol1, ring_out_data);
        end
      endcase
    end
  end

  // Script

  localparam int OP_WAIT            = 'h01;
  localparam int OP_RX_PERIOD       = 'h02;
  localparam int OP_RESET           = 'h03;
  localparam int OP_RING_WRITE      = 'h04;
  localparam int OP_RING_READ       = 'h05;
  localparam int OP_RING_READ16     = 'h06;
  localparam int OP_RING_RAW        = 'h07;
  localparam int OP_RING_SYNC       = 'h08;
  localparam int OP_LINK_GO         = 'h09;
  localparam int OP_MAC_READY       = 'h0a;
  localparam int OP_WINDOW          = 'h0b;
  localparam int OP_WAIT_OUTPUT     = 'h0c;
  localparam int OP_WAIT_EDGES      = 'h0d;
  localparam int OP_READ16_OBSERVED = 'h0e;
  localparam int OP_END             = 'h0f;
  localparam int OP_DELAY           = 'h10;
  localparam int OP_EXPECT_COUNT    = 'h11;
  localparam int OP_EXPECT_AT_LEAST = 'h12;

  bit script_done = 1'b0;

  string seen_names [6] = '{"", "lost PRBs", "PRBs", "frames", "mantissas of -256",
                            "header claim pairs during a reservation"};

  function automatic int seen_count(input int which);
    case (which)
      1: return seen_lost_prbs;
      2: return seen_prbs;
      3: return seen_frames;
      4: return seen_m256;
      5: return claim_probe_bound ? claim_pairs : -1;
      default: return -1;
    endcase
  endfunction

  // Ends on the falling edge after the last rising edge, so what the script does next is
  // taken at the following rising edge without a race.
  task automatic wait_edges(input int domain, input int count);
    repeat (count) begin
      case (domain)
        0: @(posedge core_clk);
        1: @(posedge rx_clk[0]);
        2: @(posedge rx_clk[1]);
        3: @(posedge rx_clk[2]);
        4: @(posedge rx_clk[3]);
        default: @(posedge ring_clk);
      endcase
    end
    case (domain)
      0: @(negedge core_clk);
      1: @(negedge rx_clk[0]);
      2: @(negedge rx_clk[1]);
      3: @(negedge rx_clk[2]);
      4: @(negedge rx_clk[3]);
      default: @(negedge ring_clk);
    endcase
  endtask

  task automatic set_reset(input int domain, input bit release_reset);
    // a release comes just after a falling edge, so its first rising edge is a full half period away
    if (release_reset) begin
      case (domain)
        0: @(negedge core_clk);
        1: @(negedge rx_clk[0]);
        2: @(negedge rx_clk[1]);
        3: @(negedge rx_clk[2]);
        4: @(negedge rx_clk[3]);
        default: @(negedge ring_clk);
      endcase
    end
    case (domain)
      0: core_rst_n = release_reset;
      1: rx_rst_n[0] = release_reset;
      2: rx_rst_n[1] = release_reset;
      3: rx_rst_n[2] = release_reset;
      4: rx_rst_n[3] = release_reset;
      default: ring_rst_n = release_reset;
    endcase
  endtask

  initial begin : script
    int pc;
    logic [63:0] op;
    real deadline;
    #0.01;
    pc = 0;
    while (!script_done) begin
      op = script_mem[pc];
      pc++;
      case (int'(op[63:56]))
        OP_WAIT: begin
          if (real'(op[47:0]) + 1.0 < $realtime)
            fail($sformatf("script is behind: step %0d wanted %0d ns", pc - 1, op[47:0]));
          else
            #(real'(op[47:0]) - $realtime);
        end
        OP_DELAY:
          #(real'(op[47:0]));
        OP_RX_PERIOD:
          rx_half_ns[op[49:48]] = real'(op[47:0]) / 2.0e6;
        OP_RESET:
          set_reset(int'(op[51:48]), op[40]);
        OP_RING_WRITE:
          ring_packet({op[50:48], 1'b1, 1'b0, 3'd0}, op[47:40], op[39:32], RING_WRITE,
                      {51'd0, 1'b1, 1'b0, op[50:48], 8'd0});
        OP_RING_READ:
          ring_packet({op[50:48], 1'b0, 1'b0, 3'd0}, op[47:40], 8'h00, RING_READ,
                      {16'd0, op[39:32], op[31:24], 15'd0, op[16], 5'd0, op[50:48], 8'd0});
        OP_RING_READ16: begin
          ring_packet({op[50:48], 1'b0, 1'b0, 3'd0}, op[47:40], 8'h00, RING_LOW, {53'd0, op[50:48], 8'd0});
          ring_packet({op[50:48], 1'b0, 1'b0, 3'd0}, op[47:40] + 8'd1, 8'h00, RING_HIGH,
                      {op[31:16], op[15:0], 16'd0, 5'd0, op[50:48], op[39:32]});
        end
        OP_RING_RAW:
          ring_packet(op[55:48], op[47:40], op[39:32], RING_RAW, {16'd0, op[31:24], op[23:16], op[15:8], 24'd0});
        OP_RING_SYNC: begin
          deadline = $realtime + 20000.0;
          while ((ring_queue.size() != 0 || pending_kind.size() != 0) && $realtime < deadline)
            @(posedge ring_clk);
          if (pending_kind.size() != 0) begin
            fail($sformatf("%0d ring packets did not come back", pending_kind.size()));
            pending_kind.delete();
            pending_info.delete();
          end
        end
        OP_LINK_GO:
          link_go[op[49:48]]++;
        OP_MAC_READY: begin
          ready_mode = int'(op[49:48]);
          ready_per_mille = int'(op[15:0]);
        end
        OP_WINDOW:
          if (!op[48]) begin
            window_open = 1'b1;
            window_start_ns = $realtime;
            window_prb_bytes = 0;
          end else begin
            window_open = 1'b0;
            $display("FIGURE mre_per_s %0.1f",
                     real'(window_prb_bytes) * 12.0 / 28.0 / ($realtime - window_start_ns) * 1000.0);
          end
        OP_WAIT_OUTPUT: begin
          deadline = 0.0;
          for (int r = 0; r < record_count; r++)
            if (record_deadline[r] > deadline)
              deadline = record_deadline[r];
          deadline = (deadline > $realtime ? deadline : $realtime) + 2000.0;
          while (next_record < record_count && $realtime < deadline)
            @(posedge core_clk);
        end
        OP_WAIT_EDGES:
          wait_edges(int'(op[51:48]), int'(op[15:0]));
        OP_READ16_OBSERVED: begin
          int value;
          value = seen_count(int'(op[39:32]));
          ring_packet({op[50:48], 1'b0, 1'b0, 3'd0}, op[47:40], 8'h00, RING_LOW, {53'd0, op[50:48], 8'd0});
          ring_packet({op[50:48], 1'b0, 1'b0, 3'd0}, op[47:40] + 8'd1, 8'h00, RING_HIGH,
                      {16'(value - int'(op[15:0])), 16'(value + int'(op[15:0])), 21'd0, op[50:48], 8'd0});
        end
        OP_EXPECT_COUNT:
          if (seen_count(int'(op[39:32])) != int'(op[31:0]))
            fail($sformatf("count %0d is %0d, the model has %0d", op[39:32], seen_count(int'(op[39:32])),
                           op[31:0]));
        OP_EXPECT_AT_LEAST: begin
          int value;
          value = seen_count(int'(op[39:32]));
          if (value < 0)
            $display("NOTE %s are not counted without the pool probe", seen_names[op[34:32]]);
          else if (value < int'(op[31:0]))
            fail($sformatf("%s: %0d seen, the case needs at least %0d", seen_names[op[34:32]], value, op[31:0]));
          else
            $display("%s: %0d seen, the case needs at least %0d", seen_names[op[34:32]], value, op[31:0]);
        end
        OP_END:
          script_done = 1'b1;
        default: begin
          fail($sformatf("script step %0d has unknown operation %02x", pc - 1, op[63:56]));
          script_done = 1'b1;
        end
      endcase
    end

    // every frame that the model requires must have come
    for (int r = next_record; r < record_count; r++)
      if ((record_flags[r] & FLAG_OPTIONAL) == 0) begin
        fail($sformatf("expected frame %0d of %0d never came", r, record_count));
        break;
      end
    if (frame_length != 0)
      fail($sformatf("MAC frame left open with %0d bytes", frame_length));
    $display("%0d frames, %0d PRBs, %0d optional frames passed, %0d expected frames not seen, %0d PRBs sent as lost, %0d mantissas of -256",
             seen_frames, seen_prbs, records_skipped, record_count - next_record, seen_lost_prbs, seen_m256);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

  // Watchdog

  initial begin : watchdog
    #(WATCHDOG_NS);
    $display("BENCH FAIL: watchdog at %0.0f ns", WATCHDOG_NS);
    $finish;
  end

  // Deadlines of expected frames that have not come

  always @(posedge core_clk) begin
    if (next_record < record_count && record_deadline[next_record] > 0.0
        && $realtime > record_deadline[next_record] + 1.0 && core_rst_n
        && (record_flags[next_record] & FLAG_OPTIONAL) == 0) begin
      fail($sformatf("expected frame %0d has not come by its deadline %0.0f ns", next_record,
                     record_deadline[next_record]));
      record_deadline[next_record] = 0.0;
    end
  end

endmodule
