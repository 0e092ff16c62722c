// Pipelined square of a signed value, split at bit LOW so that each stage holds
// small multipliers only
module ulc_dsp_square #(
  parameter int WIDTH = 19,
  parameter int LOW = 10
) (
  input  logic                    clk,
  input  logic signed [WIDTH-1:0] value,
  output logic [2*WIDTH-1:0]      square
);

  localparam int HIGH = WIDTH - LOW;

  logic signed [HIGH-1:0] high_part;
  logic signed [LOW:0]    low_part;

  assign high_part = value[WIDTH-1:LOW];
  assign low_part = $signed({1'b0, value[LOW-1:0]});

  // Partial products
  logic [2*HIGH-1:0]     high_high;
  logic signed [WIDTH:0] high_low;
  logic [2*LOW-1:0]      low_low;

  always_ff @(posedge clk) begin
    high_high <= high_part * high_part;
    high_low <= high_part * low_part;
    low_low <= value[LOW-1:0] * value[LOW-1:0];
  end

  // Sum, exact modulo 2^(2 WIDTH) because the square is below that
  logic [2*WIDTH-1:0] term_high;
  logic [2*WIDTH-1:0] term_cross;
  logic [2*WIDTH-1:0] term_low;

  assign term_high = {{(2*WIDTH-2*HIGH){1'b0}}, high_high} << (2*LOW);
  assign term_cross = {{(WIDTH-1){high_low[WIDTH]}}, high_low} << (LOW + 1);
  assign term_low = {{(2*WIDTH-2*LOW){1'b0}}, low_low};

  always_ff @(posedge clk) begin
    square <= term_high + term_cross + term_low;
  end

endmodule
