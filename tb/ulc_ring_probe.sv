// Prints every register read that comes back on the top's ring port, with its node
`timescale 1ns/1ps

module ulc_ring_probe (
  input logic       ring_clk,
  input logic       ring_rst_n,
  input logic [7:0] in_data,
  input logic       in_frame,
  input logic [7:0] out_data,
  input logic       out_frame
);

  // Packets leave and return in order, so the node and address of each sent packet wait here
  // until its reply comes back. A packet's first symbol carries its hop count only on the way in.
  logic [11:0] sent [$];
  int          in_count = 0;
  logic [3:0]  in_head;
  int          out_count = 0;
  logic [7:0]  out_head;
  logic [7:0]  out_address;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      sent.delete();
      in_count = 0;
      out_count = 0;
    end else begin
      // outgoing packets
      if (in_frame === 1'b1) begin
        in_head = {in_data[7:5], in_data[4]};
        in_count = 1;
      end else if (in_count == 1) begin
        sent.push_back({in_head, in_data});
        in_count = 0;
      end

      // replies
      if (out_frame === 1'b1) begin
        out_head = out_data;
        out_count = 1;
      end else if (out_count == 1) begin
        out_address = out_data;
        out_count = 2;
      end else if (out_count == 2) begin
        logic [11:0] request;
        out_count = 0;
        if (sent.size() == 0)
          $display("RING_UNMATCHED address %02x data %02x", out_address, out_data);
        else begin
          request = sent.pop_front();
          if (out_address !== request[7:0])
            $display("RING_UNMATCHED address %02x data %02x", out_address, out_data);
          else if (!out_head[3])
            $display("RING_NO_NODE node %0d address %02x", request[11:9], request[7:0]);
          else if (!request[8])
            $display("RING_READ node %0d address %02x data %02x", request[11:9], request[7:0], out_data);
        end
      end
    end
  end

  final
    $display("END_TIME_NS %0.1f", $realtime);

endmodule

bind ulc_top_tb ulc_ring_probe u_ring_probe (
  .ring_clk   (ring_clk),
  .ring_rst_n (ring_rst_n),
  .in_data    (ring_in_data),
  .in_frame   (ring_in_frame),
  .out_data   (ring_out_data),
  .out_frame  (ring_out_frame)
);
