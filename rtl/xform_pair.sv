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
  input  logic [31:0] in_sample_copy,
  input  logic [31:0] in_twiddle,
  input  logic [31:0] in_twiddle_copy,
  output logic        out_valid,
  output logic [31:0] out_sample
);

  import xform_pkg::*;

  // INPUT TWIDDLE
  logic        turned_valid;
  logic [31:0] turned;

  xform_cmul u_input_twiddle (
    .clk             (clk),
    .in_valid        (in_valid),
    .in_sample       (in_sample),
    .in_sample_copy  (in_sample_copy),
    .in_twiddle      (in_twiddle),
    .in_twiddle_copy (in_twiddle_copy),
    .out_valid       (turned_valid),
    .out_sample      (turned)
  );

  // SETTINGS
  // The stage settings are fixed for a pass and copied into each pair unit,
  // so that their fanout stays local. The copy lags by a cycle, long before
  // the first sample of a pass arrives.
  logic [2:0] stage_ra;
  logic [2:0] stage_rb;
  logic       stage_shift_a;
  logic       stage_shift_b;
  logic       stage_inverse;

  always_ff @(posedge clk) begin
    stage_ra      <= ra;
    stage_rb      <= rb;
    stage_shift_a <= shift_a;
    stage_shift_b <= shift_b;
    stage_inverse <= inverse;
  end

  // STAGES
  // The forward pair runs the interleaved stage first, the inverse pair last.
  // The direction is fixed for a pass and copied here once for each half
  // of every stage multiplexer, to keep the fanout short. The pair twiddle
  // gets two copies of its input, one for each half of its products.
  logic       turn;
  logic [1:0] turn_a;
  logic [1:0] turn_b;
  logic [3:0] turn_mid;
  logic [1:0] turn_out;

  always_ff @(posedge clk) begin
    turn     <= inverse;
    turn_a   <= {2{inverse}};
    turn_b   <= {2{inverse}};
    turn_mid <= {4{inverse}};
    turn_out <= {2{inverse}};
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
  logic [31:0] mid_in_copy;
  logic        mid_out_valid;
  logic [31:0] mid_out;

  assign a_in_valid   = turn ? mid_out_valid : turned_valid;
  assign b_in_valid   = turn ? turned_valid : mid_out_valid;
  assign mid_in_valid = turn ? b_out_valid : a_out_valid;
  assign out_valid    = turn ? a_out_valid : b_out_valid;

  for (genvar h = 0; h < 2; h++) begin : g_half
    assign a_in[16 * h +: 16]        = turn_a[h] ? mid_out[16 * h +: 16] : turned[16 * h +: 16];
    assign b_in[16 * h +: 16]        = turn_b[h] ? turned[16 * h +: 16] : mid_out[16 * h +: 16];
    assign mid_in[16 * h +: 16]      = turn_mid[h] ? b_out[16 * h +: 16] : a_out[16 * h +: 16];
    assign mid_in_copy[16 * h +: 16] = turn_mid[2 + h] ? b_out[16 * h +: 16] : a_out[16 * h +: 16];
    assign out_sample[16 * h +: 16]  = turn_out[h] ? a_out[16 * h +: 16] : b_out[16 * h +: 16];
  end

  radix_stage #(.COLUMNS(5)) u_stage_a (
    .clk        (clk),
    .rst        (rst),
    .radix      (stage_ra),
    .columns    (stage_rb),
    .shift      (stage_shift_a),
    .inverse    (stage_inverse),
    .in_valid   (a_in_valid),
    .in_sample  (a_in),
    .out_valid  (a_out_valid),
    .out_sample (a_out)
  );

  radix_stage #(.COLUMNS(1)) u_stage_b (
    .clk        (clk),
    .rst        (rst),
    .radix      (stage_rb),
    .columns    (3'd1),
    .shift      (stage_shift_b),
    .inverse    (stage_inverse),
    .in_valid   (b_in_valid),
    .in_sample  (b_in),
    .out_valid  (b_out_valid),
    .out_sample (b_out)
  );

  // PAIR TWIDDLE
  // W_G^(ka*b), ka the outer and b the inner index of the first stage's
  // output. The root of the next sample is looked up one cycle ahead. The
  // product ka*b is stepped by ka, since b runs fastest, and the inverse
  // takes the root at G - ka*b, which is the conjugate in the table.
  logic [2:0]  outer;
  logic [2:0]  inner;
  logic [4:0]  product;
  logic [2:0]  next_outer;
  logic [2:0]  next_inner;
  logic [4:0]  next_product;
  logic [4:0]  root_index;
  logic [2:0]  inner_last;
  logic [2:0]  outer_last;
  logic [4:0]  pair_size;
  logic [31:0] pair_root;
  logic [31:0] pair_root_copy;

  always_comb begin
    next_outer   = outer;
    next_inner   = inner + 3'd1;
    next_product = product + 5'(outer);
    if (inner == inner_last) begin
      next_inner   = '0;
      next_product = '0;
      next_outer   = (outer == outer_last) ? 3'd0 : outer + 3'd1;
    end
    root_index = stage_inverse ? pair_size - next_product : next_product;
  end

  always_ff @(posedge clk) begin
    pair_size  <= 5'(stage_ra * stage_rb);
    inner_last <= stage_rb - 3'd1;
    outer_last <= stage_ra - 3'd1;
    if (rst) begin
      outer     <= '0;
      inner     <= '0;
      product   <= '0;
      pair_root      <= {16'sd16384, 16'sd0};
      pair_root_copy <= {16'sd16384, 16'sd0};
    end else if (mid_in_valid) begin
      outer     <= next_outer;
      inner     <= next_inner;
      product   <= next_product;
      pair_root      <= pair_twiddle(pair_size, root_index);
      pair_root_copy <= pair_twiddle(pair_size, root_index);
    end
  end

  xform_cmul u_pair_twiddle (
    .clk             (clk),
    .in_valid        (mid_in_valid),
    .in_sample       (mid_in),
    .in_sample_copy  (mid_in_copy),
    .in_twiddle      (pair_root),
    .in_twiddle_copy (pair_root_copy),
    .out_valid       (mid_out_valid),
    .out_sample      (mid_out)
  );

endmodule
