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
  logic [31:0]             mean_pipe [1:11];
  logic [17:0]             error_i_pipe [3:9];
  logic [17:0]             error_q_pipe [3:9];
  logic [5:0]              shift_pipe [3:8];
  logic [15:0]             term_pipe [9:11];

  always_ff @(posedge clk) begin
    valid_pipe <= {valid_pipe[SOLVE_LATENCY-1:1], in_valid};
    mean_pipe[1] <= in_tone;
    for (int s = 2; s <= 11; s++) begin
      mean_pipe[s] <= mean_pipe[s-1];
    end
  end

  // STAGES 1-2: DENOMINATOR AND GAIN TIMES MEAN
  logic signed [16:0] gain;
  logic signed [25:0] gain_var_low;
  logic signed [25:0] gain_var_high;
  logic signed [25:0] gain_mean_i_low;
  logic signed [24:0] gain_mean_i_high;
  logic signed [25:0] gain_mean_q_low;
  logic signed [24:0] gain_mean_q_high;
  logic signed [15:0] z_i_s1;
  logic signed [15:0] z_q_s1;

  assign gain = $signed({1'b0, in_obs[47:32]});

  mult_partial #(.A_WIDTH(17), .B_WIDTH(17)) u_gain_var (
    .clk(clk), .a(gain), .b($signed({1'b0, avg_var})), .low(gain_var_low), .high(gain_var_high)
  );

  mult_partial #(.A_WIDTH(17), .B_WIDTH(16)) u_gain_mean_i (
    .clk(clk), .a(gain), .b($signed(in_tone[15:0])), .low(gain_mean_i_low), .high(gain_mean_i_high)
  );

  mult_partial #(.A_WIDTH(17), .B_WIDTH(16)) u_gain_mean_q (
    .clk(clk), .a(gain), .b($signed(in_tone[31:16])), .low(gain_mean_q_low), .high(gain_mean_q_high)
  );

  always_ff @(posedge clk) begin
    z_i_s1 <= $signed(in_obs[15:0]);
    z_q_s1 <= $signed(in_obs[31:16]);
  end

  logic [32:0]        denominator_s2;
  logic signed [20:0] gain_mean_i_s2;
  logic signed [20:0] gain_mean_q_s2;
  logic signed [15:0] z_i_s2;
  logic signed [15:0] z_q_s2;
  logic signed [33:0] gain_mean_i_full;
  logic signed [33:0] gain_mean_q_full;

  // The +1 keeps the denominator nonzero for g = 0 and zero noise.
  always_comb begin
    gain_mean_i_full = 34'(gain_mean_i_low) + (34'(gain_mean_i_high) <<< 8) + 34'sd2048;
    gain_mean_q_full = 34'(gain_mean_q_low) + (34'(gain_mean_q_high) <<< 8) + 34'sd2048;
  end

  always_ff @(posedge clk) begin
    denominator_s2 <= 33'(gain_var_low) + (33'(gain_var_high) << 8) + {9'd0, noise_var, 8'd0} + 33'd1;
    gain_mean_i_s2 <= 21'(gain_mean_i_full >>> 12);
    gain_mean_q_s2 <= 21'(gain_mean_q_full >>> 12);
    z_i_s2 <= z_i_s1;
    z_q_s2 <= z_q_s1;
  end

  // STAGE 3: RESIDUAL AND NORMALIZATION
  function automatic logic signed [17:0] saturate18(input logic signed [21:0] value);
    if (value > 22'sd131071) begin
      return 18'sd131071;
    end
    if (value < -22'sd131072) begin
      return -18'sd131072;
    end
    return value[17:0];
  endfunction

  function automatic logic [5:0] leading_zeros33(input logic [32:0] value);
    logic [5:0] count;
    count = 6'd33;
    for (int b = 0; b <= 32; b++) begin
      if (value[b]) begin
        count = 6'(32 - b);
      end
    end
    return count;
  endfunction

  logic [5:0]  zeros_s2;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] normalized_s2;       // mantissa is the top 16 bits
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] mantissa_s3;

  assign zeros_s2 = leading_zeros33(denominator_s2);
  assign normalized_s2 = denominator_s2 << zeros_s2;

  always_ff @(posedge clk) begin
    mantissa_s3 <= normalized_s2[32:17];
    error_i_pipe[3] <= saturate18(22'(z_i_s2) - 22'(gain_mean_i_s2));
    error_q_pipe[3] <= saturate18(22'(z_q_s2) - 22'(gain_mean_q_s2));
    shift_pipe[3] <= zeros_s2;
    for (int s = 4; s <= 9; s++) begin
      error_i_pipe[s] <= error_i_pipe[s-1];
      error_q_pipe[s] <= error_q_pipe[s-1];
    end
    for (int s = 4; s <= 8; s++) begin
      shift_pipe[s] <= shift_pipe[s-1];
    end
  end

  // STAGE 4: SEED
  logic [15:0] mantissa_s4;
  logic [9:0]  seed_s4;

  always_ff @(posedge clk) begin
    mantissa_s4 <= mantissa_s3;
    seed_s4 <= SEED[mantissa_s3[14:8]];
  end

  // STAGES 5-6: MANTISSA, AVERAGE AND NOISE TIMES SEED
  logic signed [10:0] seed_signed;
  logic signed [22:0] check_low;
  logic signed [22:0] check_high;
  logic signed [22:0] var_seed_low;
  logic signed [22:0] var_seed_high;
  logic signed [22:0] noise_seed_low;
  logic signed [22:0] noise_seed_high;

  assign seed_signed = $signed({1'b0, seed_s4});

  mult_partial #(.A_WIDTH(17), .B_WIDTH(11)) u_check (
    .clk(clk), .a($signed({1'b0, mantissa_s4})), .b(seed_signed), .low(check_low), .high(check_high)
  );

  mult_partial #(.A_WIDTH(17), .B_WIDTH(11)) u_var_seed (
    .clk(clk), .a($signed({1'b0, avg_var})), .b(seed_signed), .low(var_seed_low), .high(var_seed_high)
  );

  mult_partial #(.A_WIDTH(17), .B_WIDTH(11)) u_noise_seed (
    .clk(clk), .a($signed({1'b0, noise_var})), .b(seed_signed), .low(noise_seed_low), .high(noise_seed_high)
  );

  /* verilator lint_off UNUSEDSIGNAL */
  logic [25:0] check;               // correction uses bits 25:9
  /* verilator lint_on UNUSEDSIGNAL */
  logic [16:0] check_s6;
  logic [25:0] var_seed_s6;
  logic [25:0] noise_seed_s6;

  assign check = 26'(check_low) + (26'(check_high) << 5);

  always_ff @(posedge clk) begin
    check_s6 <= check[25:9];
    var_seed_s6 <= 26'(var_seed_low) + (26'(var_seed_high) << 5);
    noise_seed_s6 <= 26'(noise_seed_low) + (26'(noise_seed_high) << 5);
  end

  // STAGES 7-8: NEWTON CORRECTION
  logic signed [17:0] correction;
  logic signed [36:0] weight_low;
  logic signed [35:0] weight_high;
  logic signed [36:0] term_low;
  logic signed [35:0] term_high;

  assign correction = $signed({1'b0, ~check_s6});

  mult_partial #(.A_WIDTH(27), .B_WIDTH(18)) u_weight (
    .clk(clk), .a($signed({1'b0, var_seed_s6})), .b(correction), .low(weight_low), .high(weight_high)
  );

  mult_partial #(.A_WIDTH(27), .B_WIDTH(18)) u_term (
    .clk(clk), .a($signed({1'b0, noise_seed_s6})), .b(correction), .low(term_low), .high(term_high)
  );

  logic [42:0] weight_s8;
  logic [42:0] term_s8;

  always_ff @(posedge clk) begin
    weight_s8 <= 43'(weight_low) + (43'(weight_high) << 9);
    term_s8 <= 43'(term_low) + (43'(term_high) << 9);
  end

  // STAGE 9: DENORMALIZE
  logic [43:0] weight_shifted;
  logic [43:0] term_shifted;
  logic [43:0] weight_rounded;
  logic [43:0] term_rounded;
  logic [17:0] weight_s9;

  always_comb begin
    weight_shifted = {weight_s8, 1'b0} >> (6'd32 - shift_pipe[8]);
    term_shifted = {term_s8, 1'b0} >> (6'd34 - shift_pipe[8]);
    weight_rounded = (weight_shifted + 44'd1) >> 1;
    term_rounded = (term_shifted + 44'd1) >> 1;
  end

  always_ff @(posedge clk) begin
    weight_s9 <= (weight_rounded > 44'd262143) ? 18'h3FFFF : weight_rounded[17:0];
    term_pipe[9] <= (term_rounded > 44'd65535) ? 16'hFFFF : term_rounded[15:0];
    term_pipe[10] <= term_pipe[9];
    term_pipe[11] <= term_pipe[10];
  end

  // STAGES 10-11: WEIGHT TIMES RESIDUAL
  logic signed [28:0] update_i_low;
  logic signed [27:0] update_i_high;
  logic signed [28:0] update_q_low;
  logic signed [27:0] update_q_high;

  mult_partial #(.A_WIDTH(19), .B_WIDTH(18)) u_update_i (
    .clk(clk), .a($signed({1'b0, weight_s9})), .b(error_i_pipe[9]), .low(update_i_low), .high(update_i_high)
  );

  mult_partial #(.A_WIDTH(19), .B_WIDTH(18)) u_update_q (
    .clk(clk), .a($signed({1'b0, weight_s9})), .b(error_q_pipe[9]), .low(update_q_low), .high(update_q_high)
  );

  logic signed [36:0] update_i_s11;
  logic signed [36:0] update_q_s11;

  always_ff @(posedge clk) begin
    update_i_s11 <= 37'(update_i_low) + (37'(update_i_high) <<< 9) + 37'sd8192;
    update_q_s11 <= 37'(update_q_low) + (37'(update_q_high) <<< 9) + 37'sd8192;
  end

  // STAGE 12: ADD TO THE PRIOR MEAN
  function automatic logic [15:0] saturate16(input logic signed [23:0] value);
    if (value > 24'sd32767) begin
      return 16'h7FFF;
    end
    if (value < -24'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  logic signed [23:0] sum_i;
  logic signed [23:0] sum_q;

  always_comb begin
    sum_i = 24'($signed(mean_pipe[11][15:0])) + 24'(update_i_s11 >>> 14);
    sum_q = 24'($signed(mean_pipe[11][31:16])) + 24'(update_q_s11 >>> 14);
  end

  always_ff @(posedge clk) begin
    out_tone <= {saturate16(sum_q), saturate16(sum_i)};
    out_term <= term_pipe[11];
  end

  assign out_valid = valid_pipe[SOLVE_LATENCY];

endmodule
