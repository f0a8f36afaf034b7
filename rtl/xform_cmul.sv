// Sample times Q2.14 twiddle, rounded and saturated, three cycles.
module xform_cmul (
  input  logic        clk,
  input  logic        in_valid,
  input  logic [31:0] in_sample,    // I in 15:0, Q in 31:16
  input  logic [31:0] in_sample_copy,
  input  logic [31:0] in_twiddle,   // re in 31:16, im in 15:0
  input  logic [31:0] in_twiddle_copy,
  output logic        out_valid,
  output logic [31:0] out_sample
);

  // PARTIAL PRODUCTS
  // Each 16x16 product is split on the twiddle's low byte so that a stage
  // holds one 16x8 multiply. Where the inputs come as two equal register
  // copies, each copy feeds half of the products.
  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic signed [15:0] t_re;
  logic signed [15:0] t_im;
  logic signed [15:0] x_re_copy;
  logic signed [15:0] x_im_copy;
  logic signed [15:0] t_re_copy;
  logic signed [15:0] t_im_copy;
  assign x_re = in_sample[15:0];
  assign x_im = in_sample[31:16];
  assign t_re = in_twiddle[31:16];
  assign t_im = in_twiddle[15:0];
  assign x_re_copy = in_sample_copy[15:0];
  assign x_im_copy = in_sample_copy[31:16];
  assign t_re_copy = in_twiddle_copy[31:16];
  assign t_im_copy = in_twiddle_copy[15:0];

  logic signed [24:0] rr_hi;
  logic signed [24:0] rr_lo;
  logic signed [24:0] ii_hi;
  logic signed [24:0] ii_lo;
  logic signed [24:0] ri_hi;
  logic signed [24:0] ri_lo;
  logic signed [24:0] ir_hi;
  logic signed [24:0] ir_lo;
  logic               valid_1;

  always_ff @(posedge clk) begin
    valid_1 <= in_valid;
    rr_hi   <= x_re * $signed(t_re[15:8]);
    rr_lo   <= x_re * $signed({1'b0, t_re[7:0]});
    ii_hi   <= x_im_copy * $signed(t_im_copy[15:8]);
    ii_lo   <= x_im_copy * $signed({1'b0, t_im_copy[7:0]});
    ri_hi   <= x_re_copy * $signed(t_im[15:8]);
    ri_lo   <= x_re_copy * $signed({1'b0, t_im[7:0]});
    ir_hi   <= x_im * $signed(t_re_copy[15:8]);
    ir_lo   <= x_im * $signed({1'b0, t_re_copy[7:0]});
  end

  // SUMS
  logic signed [33:0] sum_re;
  logic signed [33:0] sum_im;
  logic               valid_2;

  always_ff @(posedge clk) begin
    valid_2 <= valid_1;
    sum_re  <= (34'(rr_hi) <<< 8) + 34'(rr_lo) - (34'(ii_hi) <<< 8) - 34'(ii_lo);
    sum_im  <= (34'(ri_hi) <<< 8) + 34'(ri_lo) + (34'(ir_hi) <<< 8) + 34'(ir_lo);
  end

  // ROUND AND SATURATE
  function automatic logic [15:0] round14(input logic signed [33:0] value);
    logic signed [33:0] shifted;
    shifted = (value + 34'sd8192) >>> 14;
    if (shifted > 34'sd32767) begin
      return 16'h7fff;
    end
    if (shifted < -34'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  always_ff @(posedge clk) begin
    out_valid  <= valid_2;
    out_sample <= {round14(sum_im), round14(sum_re)};
  end

endmodule
