// Header claims that two lanes place at the deskew pool's head in one cycle while a section is reserved
`timescale 1ns/1ps

module ulc_pool_claim_probe (
  input logic       core_clk,
  input logic       core_rst,
  input logic [3:0] claim_header,
  input logic [3:0] claim_header_granted,
  input logic       header_claim,
  input logic       reserve_needed,
  input logic [8:0] head_rest,
  input logic       res_valid,
  input logic       res_closed
);

  int         cycle = 0;
  logic [3:0] waiting = '0;
  int         placed [4];

  // Without the probe the bench prints that it did not count
  initial ulc_top_tb.claim_probe_bound = 1'b1;

  always @(posedge core_clk) begin
    if (core_rst) begin
      cycle = 0;
      waiting = '0;
    end else begin
      cycle++;

      // cycle in which each lane's pending claim was placed
      for (int lane = 0; lane < 4; lane++) begin
        if (claim_header[lane] && !waiting[lane])
          placed[lane] = cycle;
        waiting[lane] = claim_header[lane] && !claim_header_granted[lane];
      end

      // at a grant, the claims placed in the same cycle as the lowest claiming lane's
      if (header_claim) begin
        int    first;
        int    together;
        string lanes;
        first = -1;
        together = 0;
        lanes = "";
        for (int lane = 0; lane < 4; lane++)
          if (claim_header[lane] && first < 0)
            first = lane;
        for (int lane = 0; lane < 4; lane++)
          if (claim_header[lane] && placed[lane] == placed[first]) begin
            together++;
            lanes = {lanes, $sformatf(" %0d", lane)};
          end
        if (together >= 2) begin
          if (reserve_needed) begin
            ulc_top_tb.claim_pairs++;
            $display("%0.1f ns CLAIM_PAIR lanes%s placed header claims in pool cycle %0d, granted in cycle %0d, reserving %0d PRBs of the open head section",
                     $realtime, lanes, placed[first], cycle, head_rest);
          end else if (res_valid && !res_closed) begin
            ulc_top_tb.claim_pairs++;
            $display("%0.1f ns CLAIM_PAIR lanes%s placed header claims in pool cycle %0d, granted in cycle %0d, with a section reserved",
                     $realtime, lanes, placed[first], cycle);
          end
        end
      end
    end
  end

endmodule

bind ulc_deskew_pool ulc_pool_claim_probe u_claim_probe (
  .core_clk             (core_clk),
  .core_rst             (core_rst),
  .claim_header         (claim_header),
  .claim_header_granted (claim_header_granted),
  .header_claim         (header_claim),
  .reserve_needed       (reserve_needed),
  .head_rest            (head_rest),
  .res_valid            (res_valid),
  .res_closed           (res_closed)
);
