// Writer's view of each elastic buffer: the most words held, as the full check counts them
`timescale 1ns/1ps

module ulc_eb_probe (
  input logic       rx_clk,
  input logic       write_rst,
  input logic [5:0] held
);

  int most = 0;

  always @(posedge rx_clk)
    if (!write_rst && int'(held) > most)
      most = int'(held);

  final
    $display("EB_HELD %m %0d", most);

endmodule

bind ulc_elastic_buffer ulc_eb_probe u_probe (
  .rx_clk    (rx_clk),
  .write_rst (write_rst),
  .held      (6'(fill(write_index, to_index(read_gray_rx))))
);
