// Per-tone MMSE solve of pass X against the prior mean and average variance.
module ep_solve
  import ep_pkg::*;
(
  input  logic        clk,
  input  logic        in_valid,
  input  logic [31:0] in_tone,      // prior mean Q, I
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] in_obs,       // zero, g, z Q, z I
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0] avg_var,
  input  logic [15:0] noise_var,
  output logic        out_valid,
  output logic [31:0] out_tone,     // solved tone Q, I
  output logic [15:0] out_term      // noise_var / (g * avg_var + noise_var), Q0.16
);

  // VALID AND DELAY LINES
  logic [SOLVE_LATENCY:1]  valid_pipe;
  logic [31:0]             mean_pipe [1:10];
  logic signed [15:0]      error_i_pipe [4:8];
  logic signed [15:0]      error_q_pipe [4:8];
  logic [15:0]             term_pipe [8:10];

  always_ff @(posedge clk) begin
    valid_pipe <= {valid_pipe[SOLVE_LATENCY-1:1], in_valid};
    mean_pipe[1] <= in_tone;
    for (int s = 2; s <= 10; s++) begin
      mean_pipe[s] <= mean_pipe[s-1];
    end
    term_pipe[9] <= term_pipe[8];
    term_pipe[10] <= term_pipe[9];
  end

  // STAGE 1: INPUT REGISTERS
  // The average variance is taken with 10 significant bits.
  logic [15:0] gain_s1;
  logic [31:0] z_s1;
  logic [2:0]  vbar_width;
  logic [9:0]  vbar;
  logic [2:0]  vbar_shift;
  logic [15:0] sigma2;

  always_comb begin
    vbar_width = '0;
    for (int b = 10; b <= 15; b++) begin
      if (avg_var[b]) begin
        vbar_width = 3'(b - 9);
      end
    end
  end

  always_ff @(posedge clk) begin
    gain_s1 <= in_obs[47:32];
    z_s1 <= in_obs[31:0];
    sigma2 <= noise_var;
    vbar_shift <= vbar_width;
    vbar <= 10'(avg_var >> vbar_width);
  end

  // STAGES 2-4: DENOMINATOR AND RESIDUAL
  // The gain times the prior mean is taken in four partial products, below
  // and above gain bit 9, and summed in stage 3, because the residual is not
  // needed before stage 9.
  logic signed [16:0] gain;
  logic signed [9:0]  gain_low;
  logic signed [7:0]  gain_high;
  logic signed [22:0] gain_var_low;
  logic signed [22:0] gain_var_high;
  logic signed [21:0] mean_i_low_low;
  logic signed [20:0] mean_i_low_high;
  logic signed [20:0] mean_i_high_low;
  logic signed [19:0] mean_i_high_high;
  logic signed [21:0] mean_q_low_low;
  logic signed [20:0] mean_q_low_high;
  logic signed [20:0] mean_q_high_low;
  logic signed [19:0] mean_q_high_high;
  logic [31:0]        z_s2;
  logic [31:0]        z_s3;

  assign gain = $signed({1'b0, gain_s1});
  assign gain_low = $signed({1'b0, gain_s1[8:0]});
  assign gain_high = $signed({1'b0, gain_s1[15:9]});

  mult_partial #(.A_WIDTH(17), .B_WIDTH(11)) u_gain_var (
    .clk(clk), .a(gain), .b($signed({1'b0, vbar})), .low(gain_var_low), .high(gain_var_high)
  );

  mult_partial #(.A_WIDTH(16), .B_WIDTH(10)) u_gain_mean_i_low (
    .clk(clk), .a($signed(mean_pipe[1][15:0])), .b(gain_low), .low(mean_i_low_low), .high(mean_i_low_high)
  );

  mult_partial #(.A_WIDTH(16), .B_WIDTH(8)) u_gain_mean_i_high (
    .clk(clk), .a($signed(mean_pipe[1][15:0])), .b(gain_high), .low(mean_i_high_low), .high(mean_i_high_high)
  );

  mult_partial #(.A_WIDTH(16), .B_WIDTH(10)) u_gain_mean_q_low (
    .clk(clk), .a($signed(mean_pipe[1][31:16])), .b(gain_low), .low(mean_q_low_low), .high(mean_q_low_high)
  );

  mult_partial #(.A_WIDTH(16), .B_WIDTH(8)) u_gain_mean_q_high (
    .clk(clk), .a($signed(mean_pipe[1][31:16])), .b(gain_high), .low(mean_q_high_low), .high(mean_q_high_high)
  );

  always_ff @(posedge clk) begin
    z_s2 <= z_s1;
    z_s3 <= z_s2;
  end

  function automatic logic signed [15:0] saturate16(input logic signed [24:0] value);
    if (value > 25'sd32767) begin
      return 16'sh7FFF;
    end
    if (value < -25'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  logic [32:0]        denominator_s3;
  logic signed [33:0] gain_mean_i_s3;
  logic signed [33:0] gain_mean_q_s3;

  // The +1 keeps the denominator nonzero for g = 0 and zero noise.
  always_ff @(posedge clk) begin
    denominator_s3 <= (33'(gain_var_low) << vbar_shift) + (33'(gain_var_high) << (4'd5 + 4'(vbar_shift)))
                      + {9'd0, sigma2, 8'd0} + 33'd1;
    gain_mean_i_s3 <= 34'(mean_i_low_low) + (34'(mean_i_low_high) <<< 5)
                      + (34'(mean_i_high_low) <<< 9) + (34'(mean_i_high_high) <<< 13) + 34'sd2048;
    gain_mean_q_s3 <= 34'(mean_q_low_low) + (34'(mean_q_low_high) <<< 5)
                      + (34'(mean_q_high_low) <<< 9) + (34'(mean_q_high_high) <<< 13) + 34'sd2048;
    error_i_pipe[4] <= saturate16(25'($signed(z_s3[15:0])) - 25'(gain_mean_i_s3 >>> 12));
    error_q_pipe[4] <= saturate16(25'($signed(z_s3[31:16])) - 25'(gain_mean_q_s3 >>> 12));
    for (int s = 5; s <= 8; s++) begin
      error_i_pipe[s] <= error_i_pipe[s-1];
      error_q_pipe[s] <= error_q_pipe[s-1];
    end
  end

  // STAGES 4-5: RECIPROCAL OF THE DENOMINATOR
  // The shift is held at 26. Below 2**6 the denominator has no noise part,
  // so the term is zero, and with vbar at 8 or more the weight saturates
  // at the held shift as well.
  function automatic logic [4:0] leading_zeros(input logic [32:0] value);
    logic [4:0] count;
    count = 5'd26;
    for (int b = 6; b <= 32; b++) begin
      if (value[b]) begin
        count = 5'(32 - b);
      end
    end
    return count;
  endfunction

  logic [4:0]  zeros;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] normalized;                  // index is bits 31:25
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]  index_s4;
  logic [4:0]  shift_pipe [4:7];
  logic [9:0]  recip_s5;

  always_comb begin
    zeros = leading_zeros(denominator_s3);
    normalized = denominator_s3 << zeros;
  end

  always_ff @(posedge clk) begin
    index_s4 <= normalized[31:25];
    shift_pipe[4] <= zeros;
    for (int s = 5; s <= 7; s++) begin
      shift_pipe[s] <= shift_pipe[s-1];
    end
    recip_s5 <= RECIPROCAL[index_s4];
  end

  // STAGES 6-8: WEIGHT AND TERM
  logic signed [10:0] recip_signed;
  logic signed [16:0] weight_low;
  logic signed [16:0] weight_high;
  logic signed [22:0] term_low;
  logic signed [22:0] term_high;

  assign recip_signed = $signed({1'b0, recip_s5});

  mult_partial #(.A_WIDTH(11), .B_WIDTH(11)) u_weight (
    .clk(clk), .a($signed({1'b0, vbar})), .b(recip_signed), .low(weight_low), .high(weight_high)
  );

  mult_partial #(.A_WIDTH(17), .B_WIDTH(11)) u_term (
    .clk(clk), .a($signed({1'b0, sigma2})), .b(recip_signed), .low(term_low), .high(term_high)
  );

  logic [20:0] weight_s7;
  logic [4:0]  weight_amount_s7;
  logic [25:0] term_s7;

  // The shift and vbar shift add up to 32 at most, so the amount fits 5 bits.
  always_ff @(posedge clk) begin
    weight_s7 <= 21'(weight_low) + (21'(weight_high) << 5);
    weight_amount_s7 <= 5'(6'd32 - 6'(shift_pipe[6]) - 6'(vbar_shift));
    term_s7 <= 26'(term_low) + (26'(term_high) << 5);
  end

  // Scale by 2**(shift + vbar shift - 22) and 2**(shift - 18), as right
  // shifts of the products moved up by 10 and 6, with one more bit for
  // rounding. The term's amount wraps for a shift above 24, where sigma2 and
  // so the term are zero.
  logic [31:0] weight_shifted;
  logic [32:0] term_shifted;
  logic [31:0] weight_rounded;
  logic [32:0] term_rounded;
  logic [15:0] weight_s8;

  always_comb begin
    weight_shifted = {weight_s7, 11'd0} >> weight_amount_s7;
    term_shifted = {term_s7, 7'd0} >> (5'd24 - shift_pipe[7]);
    weight_rounded = (weight_shifted + 32'd1) >> 1;
    term_rounded = (term_shifted + 33'd1) >> 1;
  end

  always_ff @(posedge clk) begin
    weight_s8 <= (weight_rounded > 32'd65535) ? 16'hFFFF : weight_rounded[15:0];
    term_pipe[8] <= (term_rounded > 33'd65535) ? 16'hFFFF : term_rounded[15:0];
  end

  // STAGES 9-10: WEIGHT TIMES RESIDUAL
  // The weight is split at bit 8 into two 16x9 products.
  logic signed [24:0] update_i_low;
  logic signed [24:0] update_i_high;
  logic signed [24:0] update_q_low;
  logic signed [24:0] update_q_high;

  mult_partial #(.A_WIDTH(16), .B_WIDTH(17)) u_update_i (
    .clk(clk), .a(error_i_pipe[8]), .b($signed({1'b0, weight_s8})), .low(update_i_low), .high(update_i_high)
  );

  mult_partial #(.A_WIDTH(16), .B_WIDTH(17)) u_update_q (
    .clk(clk), .a(error_q_pipe[8]), .b($signed({1'b0, weight_s8})), .low(update_q_low), .high(update_q_high)
  );

  logic signed [23:0] update_i_s10;
  logic signed [23:0] update_q_s10;

  always_ff @(posedge clk) begin
    update_i_s10 <= 24'((33'(update_i_low) + (33'(update_i_high) <<< 8) + 33'sd128) >>> 8);
    update_q_s10 <= 24'((33'(update_q_low) + (33'(update_q_high) <<< 8) + 33'sd128) >>> 8);
  end

  // STAGE 11: SOLVED TONE
  logic signed [24:0] sum_i;
  logic signed [24:0] sum_q;

  always_comb begin
    sum_i = 25'($signed(mean_pipe[10][15:0])) + 25'(update_i_s10);
    sum_q = 25'($signed(mean_pipe[10][31:16])) + 25'(update_q_s10);
  end

  always_ff @(posedge clk) begin
    out_tone <= {saturate16(sum_q), saturate16(sum_i)};
    out_term <= term_pipe[10];
  end

  assign out_valid = valid_pipe[SOLVE_LATENCY];

endmodule
