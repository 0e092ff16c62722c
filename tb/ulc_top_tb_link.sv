// Plays one link's PCS words from tests/cases on its recovered clock
`timescale 1ns/1ps

module ulc_top_tb_link #(
  parameter int LINK  = 0,
  parameter int WORDS = 32768
) (
  input  logic        rx_clk,
  input  int          go_count,
  output logic [63:0] pcs_data,
  output logic [7:0]  pcs_ctrl,
  output logic        paused,
  output logic        finished
);

  localparam logic [63:0] IDLE_DATA = 64'h0707070707070707;

  logic [75:0] words [0:WORDS-1];
  int          index;
  longint      idle_left;
  logic        playing;
  int          segment;

  initial begin
    string test_name;
    string file_name;
    int    seed;

    for (int i = 0; i < WORDS; i++)
      words[i] = {4'hf, 72'h0};
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      test_name = $sformatf("%s_seed%0d", test_name, seed);
    file_name = $sformatf("tests/cases/%s.link%0d.hex", test_name, LINK);
    $readmemh(file_name, words);
  end

  initial begin
    pcs_data  = IDLE_DATA;
    pcs_ctrl  = 8'hff;
    index     = 0;
    idle_left = 0;
    playing   = 1'b0;
    paused    = 1'b1;
    finished  = 1'b0;
    segment   = 0;
  end

  always @(posedge rx_clk) begin
    logic [75:0] line;

    if (!playing && go_count > segment) begin
      playing = 1'b1;
      paused  <= 1'b0;
    end

    if (!playing || finished) begin
      pcs_data <= IDLE_DATA;
      pcs_ctrl <= 8'hff;
    end else if (idle_left > 0) begin
      pcs_data  <= IDLE_DATA;
      pcs_ctrl  <= 8'hff;
      idle_left = idle_left - 1;
    end else begin
      line = words[index];
      case (line[75:72])
        4'h0: begin
          pcs_data <= line[63:0];
          pcs_ctrl <= line[71:64];
          index = index + 1;
        end
        4'h1: begin
          pcs_data  <= IDLE_DATA;
          pcs_ctrl  <= 8'hff;
          idle_left = longint'(line[63:0]) - 1;
          index = index + 1;
        end
        4'h2: begin
          // pause: wait for the script's next go, then play from the following line
          pcs_data <= IDLE_DATA;
          pcs_ctrl <= 8'hff;
          index = index + 1;
          segment = segment + 1;
          playing = 1'b0;
          paused  <= 1'b1;
        end
        default: begin
          pcs_data <= IDLE_DATA;
          pcs_ctrl <= 8'hff;
          finished <= 1'b1;
        end
      endcase
    end
  end

endmodule
