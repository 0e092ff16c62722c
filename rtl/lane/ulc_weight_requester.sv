// Weight requests, one per PRB in section order.
// A section is taken as soon as its header is known, so its first request leaves in
// the cycle after the header when the rules allow. Requests are at least six cycles
// apart, and a request holds a token until its weight has been used, which keeps at
// most four requests outstanding and at most four weights waiting in the lane.
module ulc_weight_requester (
  input  logic       clk,
  input  logic       rst,

  input  logic       section_valid,
  input  logic [2:0] section_eaxc,
  input  logic [8:0] section_start_prb,
  input  logic       section_rb,
  input  logic [8:0] section_num_prb,
  output logic       section_take,

  input  logic       weight_used,

  output logic       req_valid,
  output logic [2:0] req_eaxc,
  output logic [8:0] req_prb
);

  localparam int TOKENS = 4;
  localparam int SPACING = 6;

  logic       busy;
  logic [2:0] current_eaxc;
  logic [8:0] current_prb;
  logic [8:0] current_left;
  logic       current_rb;
  logic [2:0] tokens;
  logic [2:0] wait_count;

  // Request from the section in progress or from a new one
  logic       have_request;
  logic [2:0] source_eaxc;
  logic [8:0] source_prb;
  logic [8:0] source_left;
  logic       source_rb;

  // A section without PRBs is taken and asks for nothing
  assign section_take = !busy && section_valid;
  assign have_request = busy || (section_valid && (section_num_prb != 9'd0));
  assign source_eaxc = busy ? current_eaxc : section_eaxc;
  assign source_prb = busy ? current_prb : section_start_prb;
  assign source_left = busy ? current_left : section_num_prb;
  assign source_rb = busy ? current_rb : section_rb;

  assign req_valid = have_request && (tokens != 3'(TOKENS)) && (wait_count == 3'd0);
  assign req_eaxc = source_eaxc;
  assign req_prb = source_prb;

  // Section in progress
  always_ff @(posedge clk) begin
    if (rst)
      busy <= 1'b0;
    else if (req_valid)
      busy <= (source_left != 9'd1);
    else if (section_take)
      busy <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (section_take || (busy && req_valid)) begin
      current_eaxc <= source_eaxc;
      current_rb <= source_rb;
      current_prb <= req_valid ? source_prb + (source_rb ? 9'd2 : 9'd1) : source_prb;
      current_left <= req_valid ? source_left - 9'd1 : source_left;
    end
  end

  // Tokens and spacing
  always_ff @(posedge clk) begin
    if (rst)
      tokens <= 3'd0;
    else if (req_valid && !weight_used)
      tokens <= tokens + 3'd1;
    else if (!req_valid && weight_used)
      tokens <= tokens - 3'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      wait_count <= 3'd0;
    else if (req_valid)
      wait_count <= 3'(SPACING - 1);
    else if (wait_count != 3'd0)
      wait_count <= wait_count - 3'd1;
  end

endmodule
