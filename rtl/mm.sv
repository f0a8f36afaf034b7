// 256-QAM moment matching of one symbol a cycle, as two windowed 16-PAM dimensions.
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
  output logic signed [30:0] out_tv_i,        // extrinsic mean t, 64 a unit
  output logic signed [30:0] out_tv_q,
  output logic [47:0]        out_cavity,      // the cavity word read with the symbol
  output logic               out_llr_valid,
  output logic [31:0]        out_llr
);

  // VALID AND CAVITY DELAY
  // Every input is registered first, because the sample and the cavity word
  // come through the slot engines' bank and slot multiplexers.
  logic [MM_STAGES:1] valid_pipe;
  logic [47:0]        cavity_pipe [1:MM_STAGES];
  logic [31:0]        sample_s1;
  logic [31:0]        prior_s1;

  always_ff @(posedge clk) begin
    valid_pipe <= {valid_pipe[MM_STAGES-1:1], in_valid};
    cavity_pipe[1] <= in_cavity[47:0];
    for (int s = 2; s <= MM_STAGES; s++) begin
      cavity_pipe[s] <= cavity_pipe[s-1];
    end
    sample_s1 <= in_sample;
    prior_s1 <= in_prior;
  end

  // PASS CONSTANTS
  // The pass constant is registered with the first symbol and once more with
  // the input registers, and nine times the curvature one cycle later.
  logic [13:0] gain_s1;
  logic [13:0] curve_s1;
  logic [13:0] gain;
  logic [13:0] curve;
  logic [17:0] curve_nine;

  always_ff @(posedge clk) begin
    gain_s1 <= pass_const.gain;
    curve_s1 <= pass_const.curve;
    gain <= gain_s1;
    curve <= curve_s1;
    curve_nine <= 18'(curve) + (18'(curve) << 3);
  end

  // DIMENSIONS
  logic [15:0]        llr_i;
  logic [15:0]        llr_q;
  logic signed [17:0] mean_i;
  logic signed [17:0] mean_q;
  logic [13:0]        var_i;
  logic [13:0]        var_q;
  logic signed [11:0] t_i;
  logic signed [11:0] t_q;

  pam_dimension u_dim_i (
    .clk(clk), .sample($signed(sample_s1[15:0])), .mean($signed(cavity_pipe[1][15:0])),
    .mean_s2($signed(cavity_pipe[3][15:0])), .prior(prior_s1[15:0]),
    .gain(gain), .curve(curve), .curve_nine(curve_nine),
    .out_llr(llr_i), .out_mean(mean_i), .out_var(var_i), .out_t(t_i)
  );

  pam_dimension u_dim_q (
    .clk(clk), .sample($signed(sample_s1[31:16])), .mean($signed(cavity_pipe[1][31:16])),
    .mean_s2($signed(cavity_pipe[3][31:16])), .prior(prior_s1[31:16]),
    .gain(gain), .curve(curve), .curve_nine(curve_nine),
    .out_llr(llr_q), .out_mean(mean_q), .out_var(var_q), .out_t(t_q)
  );

  assign out_llr = {llr_q, llr_i};
  assign out_llr_valid = valid_pipe[LLR_LATENCY] && final_pass;

  // POSTERIOR VARIANCE WITH FLOOR
  // Each dimension variance is at 2**10 a squared window unit, four
  // squared units, so their sum is s2 at 256 a squared unit. The outputs
  // come from the registers of stage 15, and the cavity update registers
  // them first.
  logic [14:0] var_sum;

  assign var_sum = 15'(var_i) + 15'(var_q);
  assign out_post_var = (var_sum < 15'(S2_FLOOR)) ? S2_FLOOR : 16'(var_sum);
  assign out_mean_i = mean_i;
  assign out_mean_q = mean_q;
  assign out_tv_i = 31'(t_i);
  assign out_tv_q = 31'(t_q);
  assign out_cavity = cavity_pipe[MM_STAGES];
  assign out_valid = valid_pipe[MM_STAGES];

endmodule
