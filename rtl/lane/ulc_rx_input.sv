// PCS receive word register
module ulc_rx_input (
  input  logic        rx_clk,
  input  logic [63:0] pcs_data,
  input  logic [7:0]  pcs_ctrl,
  output logic [63:0] rx_data,
  output logic [7:0]  rx_ctrl
);

  always_ff @(posedge rx_clk) begin
    rx_data <= pcs_data;
    rx_ctrl <= pcs_ctrl;
  end

endmodule
