// Combine latency probe around the testbench: from a PRB's last RE leaving the latest elastic
// buffer to the accepted MAC beat that carries the PRB's last byte, in core cycles
`timescale 1ns/1ps

module ulc_top_tb_latency;

  localparam int WORDS = 65536;
  localparam int MAP_LINES = 16384;

  ulc_top_tb bench ();

  logic [63:0] word_map [0:MAP_LINES-1];
  logic [71:0] stream [4][WORDS];
  int          stream_length [4];
  int          read_cycle [4][WORDS];
  int          pointer [4] = '{0, 0, 0, 0};
  int          mismatches = 0;
  int          core_cycle = 0;
  int          limit = 32;
  int          worst = 0;
  int          worst_prb = -1;
  int          measured = 0;
  int          prb_index = 0;
  int          frame_offset = 0;
  longint      total = 0;

  initial begin
    string test_name;
    for (int i = 0; i < MAP_LINES; i++)
      word_map[i] = '1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "latency";
    $value$plusargs("limit=%d", limit);
    $readmemh($sformatf("tests/cases/%s.words.hex", test_name), word_map);
    #0.001;
    // the links' words in order, idle runs written out
    for (int n = 0; n < 4; n++) begin
      int length;
      length = 0;
      for (int line = 0; line < 32768 && length < WORDS; line++) begin
        logic [75:0] entry;
        case (n)
          0: entry = bench.g_link[0].u_player.words[line];
          1: entry = bench.g_link[1].u_player.words[line];
          2: entry = bench.g_link[2].u_player.words[line];
          default: entry = bench.g_link[3].u_player.words[line];
        endcase
        if (entry[75:72] == 4'h0) begin
          stream[n][length] = entry[71:0];
          length++;
        end else if (entry[75:72] == 4'h1) begin
          for (longint k = 0; k < longint'(entry[63:0]) && length < WORDS; k++) begin
            stream[n][length] = {8'hff, 64'h0707070707070707};
            length++;
          end
        end else
          break;
      end
      stream_length[n] = length;
    end
  end

  // A lane's buffer reads follow its link's words once the first start word is read.
  task automatic buffer_read(input int lane, input logic [71:0] word);
    if (pointer[lane] >= stream_length[lane])
      return;
    if (word == stream[lane][pointer[lane]]) begin
      read_cycle[lane][pointer[lane]] = core_cycle;
      pointer[lane]++;
    end else if (pointer[lane] > 0) begin
      mismatches++;
      if (mismatches <= 5)
        $display("LATENCY ERROR lane %0d read %018x, expected word %0d %018x", lane, word, pointer[lane],
                 stream[lane][pointer[lane]]);
    end
  endtask

  always @(posedge bench.core_clk) begin
    core_cycle <= core_cycle + 1;
    if (bench.dut.u_lane0.u_front.u_elastic_buffer.pop === 1'b1)
      buffer_read(0, bench.dut.u_lane0.u_front.u_elastic_buffer.read_word);
    if (bench.dut.u_lane1.u_front.u_elastic_buffer.pop === 1'b1)
      buffer_read(1, bench.dut.u_lane1.u_front.u_elastic_buffer.read_word);
    if (bench.dut.u_lane2.u_front.u_elastic_buffer.pop === 1'b1)
      buffer_read(2, bench.dut.u_lane2.u_front.u_elastic_buffer.read_word);
    if (bench.dut.u_lane3.u_front.u_elastic_buffer.pop === 1'b1)
      buffer_read(3, bench.dut.u_lane3.u_front.u_elastic_buffer.read_word);

    // the beat that carries a PRB's last byte closes that PRB
    if (bench.mac_valid === 1'b1 && bench.mac_ready) begin
      int count;
      count = 0;
      for (int i = 0; i < 8; i++)
        if (bench.mac_keep[i])
          count++;
      for (int offset = frame_offset; offset < frame_offset + count; offset++) begin
        if (offset >= 32 && (offset - 32) % 28 == 27) begin
          int latest;
          logic [63:0] words;
          words = word_map[prb_index];
          latest = -1;
          for (int n = 0; n < 4; n++) begin
            int index;
            index = int'(words[16 * n +: 16]);
            if (index != 16'hffff) begin
              if (index >= pointer[n])
                latest = 1 << 30;
              else if (read_cycle[n][index] > latest)
                latest = read_cycle[n][index];
            end
          end
          if (latest >= 0 && latest < (1 << 30)) begin
            int latency;
            latency = core_cycle - latest;
            total += latency;
            measured++;
            if (latency > worst) begin
              worst = latency;
              worst_prb = prb_index;
            end
          end else
            mismatches++;
          prb_index++;
        end
      end
      frame_offset = bench.mac_last === 1'b1 ? 0 : frame_offset + count;
    end
  end

  final begin
    $display("FIGURE combine_latency_cycles %0d", worst);
    $display("%0d PRBs measured, mean %0.1f cycles, worst at PRB %0d, limit %0d", measured,
             measured ? real'(total) / measured : 0.0, worst_prb, limit);
    if (measured == 0 || mismatches != 0 || worst > limit)
      $display("LATENCY FAIL: %0d unmatched reads or PRBs", mismatches);
    else
      $display("LATENCY PASS");
  end

endmodule
