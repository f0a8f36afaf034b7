// First stage of a two-stage signed multiply, two registered partial products.
module mult_partial #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  localparam int LOW = B_WIDTH / 2
) (
  input  logic                                clk,
  input  logic signed [A_WIDTH-1:0]           a,
  input  logic signed [B_WIDTH-1:0]           b,
  output logic signed [A_WIDTH+LOW:0]         low,    // a * b[LOW-1:0]
  output logic signed [A_WIDTH+B_WIDTH-LOW-1:0] high  // a * b[B_WIDTH-1:LOW], weight 2**LOW
);

  logic signed [LOW:0]             b_low;
  logic signed [B_WIDTH-LOW-1:0]   b_high;

  assign b_low = $signed({1'b0, b[LOW-1:0]});
  assign b_high = b[B_WIDTH-1:LOW];

  always_ff @(posedge clk) begin
    low <= (A_WIDTH+LOW+1)'(a * b_low);
    high <= (A_WIDTH+B_WIDTH-LOW)'(a * b_high);
  end

endmodule
