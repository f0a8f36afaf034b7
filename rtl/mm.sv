// 256-QAM moment matching of one symbol a cycle, as two 16-PAM dimensions.
module mm
  import ep_pkg::*;
(
  input  logic               clk,
  input  logic               in_valid,
  input  logic [31:0]        in_sample,       // inverse-transform output Q, I
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]        in_cavity,       // zero, variance, mean Q, mean I
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]        in_prior,
  /* verilator lint_off UNUSEDSIGNAL */
  input  ep_pass_t           pass_const,      // inv_ve is taken by the cavity update
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               final_pass,
  output logic               out_valid,
  output logic signed [17:0] out_mean_i,      // posterior mean, 2**12 a unit
  output logic signed [17:0] out_mean_q,
  output logic [15:0]        out_post_var,    // posterior variance, 256 a squared unit
  output logic signed [30:0] out_tv_i,        // t / ve, 2**16 per unit
  output logic signed [30:0] out_tv_q,
  output logic [47:0]        out_cavity,      // the cavity word read with the symbol
  output logic               out_llr_valid,
  output logic [31:0]        out_llr
);

  // VALID AND CAVITY DELAY
  logic [MM_STAGES:1] valid_pipe;
  logic [47:0]        cavity_pipe [1:MM_STAGES];

  always_ff @(posedge clk) begin
    valid_pipe <= {valid_pipe[MM_STAGES-1:1], in_valid};
    cavity_pipe[1] <= in_cavity[47:0];
    for (int s = 2; s <= MM_STAGES; s++) begin
      cavity_pipe[s] <= cavity_pipe[s-1];
    end
  end

  // PASS CONSTANTS
  // The pass constant is registered with the first symbol, and the quadratic
  // terms one cycle later, before their first use in stage 4.
  logic [19:0]      coef_x;
  logic [19:0]      coef_mu;
  logic [15:0]      quad;
  logic [7:0][23:0] quad_multiple;

  always_ff @(posedge clk) begin
    coef_x <= pass_const.coef_x;
    coef_mu <= pass_const.coef_mu;
    quad <= pass_const.quad;
    for (int j = 0; j < 8; j++) begin
      quad_multiple[j] <= 24'(quad) * 24'((2 * j + 1) * (2 * j + 1));
    end
  end

  // DIMENSIONS
  logic [15:0]        llr_i;
  logic [15:0]        llr_q;
  logic signed [20:0] mean_i;
  logic signed [20:0] mean_q;
  logic signed [25:0] var_i;
  logic signed [25:0] var_q;
  logic signed [30:0] tv_i;
  logic signed [30:0] tv_q;

  pam_dimension u_dim_i (
    .clk(clk), .sample($signed(in_sample[15:0])), .mean($signed(in_cavity[15:0])), .prior(in_prior[15:0]),
    .coef_x(coef_x), .coef_mu(coef_mu), .quad_multiple(quad_multiple),
    .out_llr(llr_i), .out_mean(mean_i), .out_var(var_i), .out_tv(tv_i)
  );

  pam_dimension u_dim_q (
    .clk(clk), .sample($signed(in_sample[31:16])), .mean($signed(in_cavity[31:16])), .prior(in_prior[31:16]),
    .coef_x(coef_x), .coef_mu(coef_mu), .quad_multiple(quad_multiple),
    .out_llr(llr_q), .out_mean(mean_q), .out_var(var_q), .out_tv(tv_q)
  );

  assign out_llr = {llr_q, llr_i};
  assign out_llr_valid = valid_pipe[LLR_LATENCY] && final_pass;

  // STAGE 16: POSTERIOR VARIANCE WITH FLOOR
  logic signed [26:0] var_sum;
  logic signed [18:0] var_rounded;

  always_comb begin
    var_sum = 27'(var_i) + 27'(var_q) + 27'sd128;
    var_rounded = 19'(var_sum >>> 8);
  end

  always_ff @(posedge clk) begin
    if (var_rounded < $signed({3'b000, S2_FLOOR})) begin
      out_post_var <= S2_FLOOR;
    end else if (var_rounded > 19'sd65535) begin
      out_post_var <= 16'hFFFF;
    end else begin
      out_post_var <= var_rounded[15:0];
    end
    out_mean_i <= 18'((22'(mean_i) + 22'sd8) >>> 4);
    out_mean_q <= 18'((22'(mean_q) + 22'sd8) >>> 4);
    out_tv_i <= tv_i;
    out_tv_q <= tv_q;
  end

  assign out_cavity = cavity_pipe[MM_STAGES];
  assign out_valid = valid_pipe[MM_STAGES];

endmodule
