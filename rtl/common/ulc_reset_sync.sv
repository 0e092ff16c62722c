// Reset synchronizer: asserted asynchronously, released after two clock edges
module ulc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst
);

  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // In scan shift the raw reset drives the domain directly, so the tester holds it.
  assign rst = scan_mode ? !rst_n_in : !stage2_n;

endmodule
