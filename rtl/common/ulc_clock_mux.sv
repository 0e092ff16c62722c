// Static clock select for scan
module ulc_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic select_scan,
  output logic clk_out
);

  logic select_func;

  // Kit cells, so that case analysis on the select cuts the unused clock cleanly.
  // A mux from synthesis carries a consensus term that keeps both arcs alive.
  INVx1_ASAP7_75t_L u_select_inv (
    .A (select_scan),
    .Y (select_func)
  );

  AO22x2_ASAP7_75t_L u_select (
    .A1 (clk_func),
    .A2 (select_func),
    .B1 (clk_scan),
    .B2 (select_scan),
    .Y  (clk_out)
  );

endmodule
