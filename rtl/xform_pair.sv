// One lane of a stage pair: input twiddle, two radix stages, pair twiddle.
module xform_pair (
  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  ra,
  input  logic [2:0]  rb,
  input  logic        shift_a,
  input  logic        shift_b,
  input  logic        inverse,
  input  logic        in_valid,
  input  logic [31:0] in_sample,
  input  logic [31:0] in_twiddle,
  output logic        out_valid,
  output logic [31:0] out_sample
);

  import xform_pkg::*;

  // INPUT TWIDDLE
  logic        turned_valid;
  logic [31:0] turned;

  xform_cmul u_input_twiddle (
    .clk        (clk),
    .in_valid   (in_valid),
    .in_sample  (in_sample),
    .in_twiddle (in_twiddle),
    .out_valid  (turned_valid),
    .out_sample (turned)
  );

  // STAGES
  // The forward pair runs the interleaved stage first, the inverse pair last.
  // The direction is fixed for a pass and copied here for its fanout.
  logic        turn;

  always_ff @(posedge clk) begin
    turn <= inverse;
  end

  logic        a_in_valid;
  logic [31:0] a_in;
  logic        a_out_valid;
  logic [31:0] a_out;
  logic        b_in_valid;
  logic [31:0] b_in;
  logic        b_out_valid;
  logic [31:0] b_out;
  logic        mid_in_valid;
  logic [31:0] mid_in;
  logic        mid_out_valid;
  logic [31:0] mid_out;

  assign a_in_valid   = turn ? mid_out_valid : turned_valid;
  assign a_in         = turn ? mid_out : turned;
  assign b_in_valid   = turn ? turned_valid : mid_out_valid;
  assign b_in         = turn ? turned : mid_out;
  assign mid_in_valid = turn ? b_out_valid : a_out_valid;
  assign mid_in       = turn ? b_out : a_out;
  assign out_valid    = turn ? a_out_valid : b_out_valid;
  assign out_sample   = turn ? a_out : b_out;

  radix_stage #(.COLUMNS(5)) u_stage_a (
    .clk        (clk),
    .rst        (rst),
    .radix      (ra),
    .columns    (rb),
    .shift      (shift_a),
    .inverse    (inverse),
    .in_valid   (a_in_valid),
    .in_sample  (a_in),
    .out_valid  (a_out_valid),
    .out_sample (a_out)
  );

  radix_stage #(.COLUMNS(1)) u_stage_b (
    .clk        (clk),
    .rst        (rst),
    .radix      (rb),
    .columns    (3'd1),
    .shift      (shift_b),
    .inverse    (inverse),
    .in_valid   (b_in_valid),
    .in_sample  (b_in),
    .out_valid  (b_out_valid),
    .out_sample (b_out)
  );

  // PAIR TWIDDLE
  // W_G^(ka*b), ka the outer and b the inner index of the first stage's
  // output. The root of the next sample is looked up one cycle ahead.
  logic [2:0]  outer;
  logic [2:0]  inner;
  logic [2:0]  next_outer;
  logic [2:0]  next_inner;
  logic [4:0]  pair_size;
  logic [31:0] next_root;
  logic [31:0] pair_root;

  always_comb begin
    next_outer = outer;
    next_inner = inner + 3'd1;
    if (inner == rb - 3'd1) begin
      next_inner = '0;
      next_outer = (outer == ra - 3'd1) ? 3'd0 : outer + 3'd1;
    end
    next_root = pair_twiddle(pair_size, 5'(next_outer * next_inner));
  end

  always_ff @(posedge clk) begin
    pair_size <= 5'(ra * rb);
    if (rst) begin
      outer     <= '0;
      inner     <= '0;
      pair_root <= {16'sd16384, 16'sd0};
    end else if (mid_in_valid) begin
      outer     <= next_outer;
      inner     <= next_inner;
      pair_root <= inverse ? {next_root[31:16], -next_root[15:0]} : next_root;
    end
  end

  xform_cmul u_pair_twiddle (
    .clk        (clk),
    .in_valid   (mid_in_valid),
    .in_sample  (mid_in),
    .in_twiddle (pair_root),
    .out_valid  (mid_out_valid),
    .out_sample (mid_out)
  );

endmodule
