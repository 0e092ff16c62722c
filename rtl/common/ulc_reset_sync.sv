// Reset synchronizer: asserted asynchronously, released after two clock edges
module ulc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst
);

  logic stage1_n;
  logic stage2_n;
  logic raw_active;
  logic sync_active;
  logic func_mode;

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
  // Kit cells keep the bypass a plain AND-OR, which case analysis on scan_mode cuts.
  INVx1_ASAP7_75t_L u_raw_inv (
    .A (rst_n_in),
    .Y (raw_active)
  );

  INVx1_ASAP7_75t_L u_sync_inv (
    .A (stage2_n),
    .Y (sync_active)
  );

  INVx1_ASAP7_75t_L u_mode_inv (
    .A (scan_mode),
    .Y (func_mode)
  );

  AO22x2_ASAP7_75t_L u_bypass (
    .A1 (raw_active),
    .A2 (scan_mode),
    .B1 (sync_active),
    .B2 (func_mode),
    .Y  (rst)
  );

endmodule
