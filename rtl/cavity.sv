// Damped EP cavity update of one symbol a cycle.
module cavity
  import ep_pkg::*;
(
  input  logic               clk,
  input  logic               in_valid,
  input  logic signed [17:0] in_mean_i,       // posterior mean, 2**12 a unit
  input  logic signed [17:0] in_mean_q,
  input  logic [15:0]        in_post_var,     // posterior variance, at least S2_FLOOR
  input  logic signed [30:0] in_tv_i,         // t / ve, 2**16 per unit
  input  logic signed [30:0] in_tv_q,
  input  logic [47:0]        in_cavity,       // old variance, mean Q, mean I
  input  logic [22:0]        inv_ve,          // 2**24 / ve
  input  logic [15:0]        damping,         // unsigned Q1.15, above 1.0 taken as 1.0
  output logic               out_valid,
  output logic [63:0]        out_cavity,
  output logic [15:0]        out_var_term
);

  // VALID AND DELAY LINES
  logic [CAVITY_STAGES:1] valid_pipe;
  logic signed [17:0]     mean_i_pipe [1:7];
  logic signed [17:0]     mean_q_pipe [1:7];
  logic [31:0]            mean_short_pipe [1:15];     // posterior mean rounded to 256 a unit
  logic signed [30:0]     tv_i_pipe [1:9];
  logic signed [30:0]     tv_q_pipe [1:9];
  logic [47:0]            cavity_pipe [1:16];
  logic [4:0]             shift_pipe [1:6];

  function automatic logic [15:0] short_mean(input logic signed [17:0] value);
    logic signed [18:0] rounded;
    rounded = (19'(value) + 19'sd8) >>> 4;
    if (rounded > 19'sd32767) begin
      return 16'h7FFF;
    end
    if (rounded < -19'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  always_ff @(posedge clk) begin
    valid_pipe <= {valid_pipe[CAVITY_STAGES-1:1], in_valid};
    mean_i_pipe[1] <= in_mean_i;
    mean_q_pipe[1] <= in_mean_q;
    mean_short_pipe[1] <= {short_mean(in_mean_q), short_mean(in_mean_i)};
    tv_i_pipe[1] <= in_tv_i;
    tv_q_pipe[1] <= in_tv_q;
    cavity_pipe[1] <= in_cavity;
    for (int s = 2; s <= 7; s++) begin
      mean_i_pipe[s] <= mean_i_pipe[s-1];
      mean_q_pipe[s] <= mean_q_pipe[s-1];
    end
    for (int s = 2; s <= 15; s++) begin
      mean_short_pipe[s] <= mean_short_pipe[s-1];
    end
    for (int s = 2; s <= 9; s++) begin
      tv_i_pipe[s] <= tv_i_pipe[s-1];
      tv_q_pipe[s] <= tv_q_pipe[s-1];
    end
    for (int s = 2; s <= 16; s++) begin
      cavity_pipe[s] <= cavity_pipe[s-1];
    end
  end

  // STAGE 1: NORMALIZE THE POSTERIOR VARIANCE
  function automatic logic [4:0] leading_zeros16(input logic [15:0] value);
    logic [4:0] count;
    count = 5'd16;
    for (int b = 0; b <= 15; b++) begin
      if (value[b]) begin
        count = 5'(15 - b);
      end
    end
    return count;
  endfunction

  logic [4:0]  var_zeros;
  logic [15:0] var_mantissa_s1;

  assign var_zeros = leading_zeros16(in_post_var);

  always_ff @(posedge clk) begin
    var_mantissa_s1 <= in_post_var << var_zeros;
    shift_pipe[1] <= var_zeros;
    for (int s = 2; s <= 6; s++) begin
      shift_pipe[s] <= shift_pipe[s-1];
    end
  end

  // STAGES 2-7: RECIPROCAL OF THE POSTERIOR VARIANCE
  logic [15:0] var_mantissa_s2;
  logic [9:0]  var_seed_s2;

  always_ff @(posedge clk) begin
    var_mantissa_s2 <= var_mantissa_s1;
    var_seed_s2 <= SEED[var_mantissa_s1[14:8]];
  end

  logic signed [22:0] var_check_low;
  logic signed [22:0] var_check_high;
  logic [9:0]         var_seed_s3;

  mult_partial #(.A_WIDTH(17), .B_WIDTH(11)) u_var_check (
    .clk(clk), .a($signed({1'b0, var_mantissa_s2})), .b($signed({1'b0, var_seed_s2})),
    .low(var_check_low), .high(var_check_high)
  );

  /* verilator lint_off UNUSEDSIGNAL */
  logic [25:0] var_check;                   // correction uses bits 25:9
  /* verilator lint_on UNUSEDSIGNAL */
  logic [16:0] var_check_s4;
  logic [9:0]  var_seed_s4;

  assign var_check = 26'(var_check_low) + (26'(var_check_high) << 5);

  always_ff @(posedge clk) begin
    var_seed_s3 <= var_seed_s2;
    var_seed_s4 <= var_seed_s3;
    var_check_s4 <= var_check[25:9];
  end

  logic signed [20:0] var_recip_low;
  logic signed [19:0] var_recip_high;

  mult_partial #(.A_WIDTH(11), .B_WIDTH(18)) u_var_recip (
    .clk(clk), .a($signed({1'b0, var_seed_s4})), .b($signed({1'b0, ~var_check_s4})),
    .low(var_recip_low), .high(var_recip_high)
  );

  logic [26:0] var_recip_s6;

  always_ff @(posedge clk) begin
    var_recip_s6 <= 27'(var_recip_low) + (27'(var_recip_high) << 9);
  end

  logic [27:0] recip_shifted;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0] recip_rounded;               // at most 2**24
  /* verilator lint_on UNUSEDSIGNAL */
  logic [24:0] recip_s7;

  always_comb begin
    recip_shifted = {var_recip_s6, 1'b0} >> (5'd17 - shift_pipe[6]);
    recip_rounded = (recip_shifted + 28'd1) >> 1;
  end

  always_ff @(posedge clk) begin
    recip_s7 <= recip_rounded[24:0];
  end

  // STAGES 8-9: PRECISION DIFFERENCE AND MEAN TIMES RECIPROCAL
  logic signed [25:0] precision_s8;
  logic signed [31:0] mean_recip_i_low;
  logic signed [30:0] mean_recip_i_high;
  logic signed [31:0] mean_recip_q_low;
  logic signed [30:0] mean_recip_q_high;

  always_ff @(posedge clk) begin
    precision_s8 <= $signed({1'b0, recip_s7}) - $signed({3'b000, inv_ve});
  end

  mult_partial #(.A_WIDTH(18), .B_WIDTH(26)) u_mean_recip_i (
    .clk(clk), .a(mean_i_pipe[7]), .b($signed({1'b0, recip_s7})), .low(mean_recip_i_low), .high(mean_recip_i_high)
  );

  mult_partial #(.A_WIDTH(18), .B_WIDTH(26)) u_mean_recip_q (
    .clk(clk), .a(mean_q_pipe[7]), .b($signed({1'b0, recip_s7})), .low(mean_recip_q_low), .high(mean_recip_q_high)
  );

  function automatic logic [4:0] leading_zeros26(input logic [25:0] value);
    logic [4:0] count;
    count = 5'd26;
    for (int b = 0; b <= 25; b++) begin
      if (value[b]) begin
        count = 5'(25 - b);
      end
    end
    return count;
  endfunction

  logic [4:0]         precision_zeros;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [25:0]        precision_normalized;     // mantissa is bits 25:10
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]        precision_mantissa_s9;
  logic               clamp_pipe [9:15];
  logic [4:0]         precision_shift_pipe [9:14];
  logic signed [43:0] mean_recip_i_s9;
  logic signed [43:0] mean_recip_q_s9;

  assign precision_zeros = leading_zeros26(precision_s8);
  assign precision_normalized = precision_s8 << precision_zeros;

  always_ff @(posedge clk) begin
    precision_mantissa_s9 <= precision_normalized[25:10];
    clamp_pipe[9] <= (precision_s8 <= 0);
    precision_shift_pipe[9] <= precision_zeros;
    for (int s = 10; s <= 14; s++) begin
      precision_shift_pipe[s] <= precision_shift_pipe[s-1];
    end
    for (int s = 10; s <= 15; s++) begin
      clamp_pipe[s] <= clamp_pipe[s-1];
    end
    mean_recip_i_s9 <= 44'(mean_recip_i_low) + (44'(mean_recip_i_high) <<< 13) + 44'sd2048;
    mean_recip_q_s9 <= 44'(mean_recip_q_low) + (44'(mean_recip_q_high) <<< 13) + 44'sd2048;
  end

  // STAGE 10: SEED OF THE PRECISION AND MEAN NUMERATOR
  function automatic logic signed [29:0] saturate30(input logic signed [33:0] value);
    if (value > 34'sd536870911) begin
      return 30'sd536870911;
    end
    if (value < -34'sd536870912) begin
      return -30'sd536870912;
    end
    return value[29:0];
  endfunction

  logic [15:0]        precision_mantissa_s10;
  logic [9:0]         precision_seed_s10;
  logic signed [29:0] numerator_i_s10;
  logic signed [29:0] numerator_q_s10;

  always_ff @(posedge clk) begin
    precision_mantissa_s10 <= precision_mantissa_s9;
    precision_seed_s10 <= SEED[precision_mantissa_s9[14:8]];
    numerator_i_s10 <= saturate30(34'(mean_recip_i_s9 >>> 12) - 34'(tv_i_pipe[9]));
    numerator_q_s10 <= saturate30(34'(mean_recip_q_s9 >>> 12) - 34'(tv_q_pipe[9]));
  end

  // STAGES 11-12: SEED PRODUCTS
  logic signed [10:0] precision_seed;
  logic signed [22:0] precision_check_low;
  logic signed [22:0] precision_check_high;
  logic signed [35:0] numerator_i_low;
  logic signed [35:0] numerator_i_high;
  logic signed [35:0] numerator_q_low;
  logic signed [35:0] numerator_q_high;
  logic [9:0]         precision_seed_s11;

  assign precision_seed = $signed({1'b0, precision_seed_s10});

  mult_partial #(.A_WIDTH(17), .B_WIDTH(11)) u_precision_check (
    .clk(clk), .a($signed({1'b0, precision_mantissa_s10})), .b(precision_seed),
    .low(precision_check_low), .high(precision_check_high)
  );

  mult_partial #(.A_WIDTH(30), .B_WIDTH(11)) u_numerator_i (
    .clk(clk), .a(numerator_i_s10), .b(precision_seed), .low(numerator_i_low), .high(numerator_i_high)
  );

  mult_partial #(.A_WIDTH(30), .B_WIDTH(11)) u_numerator_q (
    .clk(clk), .a(numerator_q_s10), .b(precision_seed), .low(numerator_q_low), .high(numerator_q_high)
  );

  /* verilator lint_off UNUSEDSIGNAL */
  logic [25:0]        precision_check;          // correction uses bits 25:9
  logic signed [40:0] numerator_i_seed;         // bits 9:0 dropped
  logic signed [40:0] numerator_q_seed;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [16:0]        precision_check_s12;
  logic [9:0]         precision_seed_s12;
  logic signed [29:0] numerator_i_s12;
  logic signed [29:0] numerator_q_s12;

  always_comb begin
    precision_check = 26'(precision_check_low) + (26'(precision_check_high) << 5);
    numerator_i_seed = 41'(numerator_i_low) + (41'(numerator_i_high) <<< 5);
    numerator_q_seed = 41'(numerator_q_low) + (41'(numerator_q_high) <<< 5);
  end

  always_ff @(posedge clk) begin
    precision_seed_s11 <= precision_seed_s10;
    precision_seed_s12 <= precision_seed_s11;
    precision_check_s12 <= precision_check[25:9];
    numerator_i_s12 <= numerator_i_seed[39:10];
    numerator_q_s12 <= numerator_q_seed[39:10];
  end

  // STAGES 13-14: NEWTON CORRECTION
  logic signed [17:0] precision_correction;
  logic signed [20:0] var_new_low;
  logic signed [19:0] var_new_high;
  logic signed [39:0] mean_new_i_low;
  logic signed [38:0] mean_new_i_high;
  logic signed [39:0] mean_new_q_low;
  logic signed [38:0] mean_new_q_high;

  assign precision_correction = $signed({1'b0, ~precision_check_s12});

  mult_partial #(.A_WIDTH(11), .B_WIDTH(18)) u_var_new (
    .clk(clk), .a($signed({1'b0, precision_seed_s12})), .b(precision_correction),
    .low(var_new_low), .high(var_new_high)
  );

  mult_partial #(.A_WIDTH(30), .B_WIDTH(18)) u_mean_new_i (
    .clk(clk), .a(numerator_i_s12), .b(precision_correction), .low(mean_new_i_low), .high(mean_new_i_high)
  );

  mult_partial #(.A_WIDTH(30), .B_WIDTH(18)) u_mean_new_q (
    .clk(clk), .a(numerator_q_s12), .b(precision_correction), .low(mean_new_q_low), .high(mean_new_q_high)
  );

  logic [26:0]        var_new_s14;
  logic signed [47:0] mean_new_i_s14;
  logic signed [47:0] mean_new_q_s14;

  always_ff @(posedge clk) begin
    var_new_s14 <= 27'(var_new_low) + (27'(var_new_high) << 9);
    mean_new_i_s14 <= 48'(mean_new_i_low) + (48'(mean_new_i_high) <<< 9);
    mean_new_q_s14 <= 48'(mean_new_q_low) + (48'(mean_new_q_high) <<< 9);
  end

  // STAGE 15: DENORMALIZE
  function automatic logic [15:0] saturate16(input logic signed [48:0] value);
    if (value > 49'sd32767) begin
      return 16'h7FFF;
    end
    if (value < -49'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  logic [27:0]        var_shifted;
  logic [27:0]        var_rounded;
  logic signed [48:0] mean_i_shifted;
  logic signed [48:0] mean_q_shifted;
  logic [15:0]        var_new_s15;
  logic [15:0]        mean_new_i_s15;
  logic [15:0]        mean_new_q_s15;

  always_comb begin
    var_shifted = {var_new_s14, 1'b0} >> (5'd27 - precision_shift_pipe[14]);
    var_rounded = (var_shifted + 28'd1) >> 1;
    mean_i_shifted = (($signed({mean_new_i_s14, 1'b0}) >>> (6'd33 - 6'(precision_shift_pipe[14]))) + 49'sd1) >>> 1;
    mean_q_shifted = (($signed({mean_new_q_s14, 1'b0}) >>> (6'd33 - 6'(precision_shift_pipe[14]))) + 49'sd1) >>> 1;
  end

  always_ff @(posedge clk) begin
    var_new_s15 <= (var_rounded > 28'd65535) ? 16'hFFFF : var_rounded[15:0];
    mean_new_i_s15 <= saturate16(mean_i_shifted);
    mean_new_q_s15 <= saturate16(mean_q_shifted);
  end

  // STAGE 16: VARIANCE CLAMP
  // Kept to a comparator and a multiplexer so that a programmable floor fits here later.
  logic [15:0] var_clamped_s16;
  logic [31:0] mean_clamped_s16;

  always_ff @(posedge clk) begin
    if (clamp_pipe[15] || var_new_s15 < V_FLOOR) begin
      var_clamped_s16 <= V_FLOOR;
      mean_clamped_s16 <= mean_short_pipe[15];
    end else begin
      var_clamped_s16 <= var_new_s15;
      mean_clamped_s16 <= {mean_new_q_s15, mean_new_i_s15};
    end
  end

  // STAGES 17-18: DAMPING
  logic [15:0] beta;
  logic [15:0] keep;

  always_ff @(posedge clk) begin
    beta <= (damping > DAMPING_ONE) ? DAMPING_ONE : damping;
    keep <= DAMPING_ONE - ((damping > DAMPING_ONE) ? DAMPING_ONE : damping);
  end

  logic signed [25:0] new_var_low;
  logic signed [25:0] new_var_high;
  logic signed [25:0] old_var_low;
  logic signed [25:0] old_var_high;
  logic signed [25:0] new_mean_i_low;
  logic signed [24:0] new_mean_i_high;
  logic signed [25:0] old_mean_i_low;
  logic signed [24:0] old_mean_i_high;
  logic signed [25:0] new_mean_q_low;
  logic signed [24:0] new_mean_q_high;
  logic signed [25:0] old_mean_q_low;
  logic signed [24:0] old_mean_q_high;

  mult_partial #(.A_WIDTH(17), .B_WIDTH(17)) u_new_var (
    .clk(clk), .a($signed({1'b0, beta})), .b($signed({1'b0, var_clamped_s16})), .low(new_var_low), .high(new_var_high)
  );

  mult_partial #(.A_WIDTH(17), .B_WIDTH(17)) u_old_var (
    .clk(clk), .a($signed({1'b0, keep})), .b($signed({1'b0, cavity_pipe[16][47:32]})), .low(old_var_low), .high(old_var_high)
  );

  mult_partial #(.A_WIDTH(17), .B_WIDTH(16)) u_new_mean_i (
    .clk(clk), .a($signed({1'b0, beta})), .b($signed(mean_clamped_s16[15:0])), .low(new_mean_i_low), .high(new_mean_i_high)
  );

  mult_partial #(.A_WIDTH(17), .B_WIDTH(16)) u_old_mean_i (
    .clk(clk), .a($signed({1'b0, keep})), .b($signed(cavity_pipe[16][15:0])), .low(old_mean_i_low), .high(old_mean_i_high)
  );

  mult_partial #(.A_WIDTH(17), .B_WIDTH(16)) u_new_mean_q (
    .clk(clk), .a($signed({1'b0, beta})), .b($signed(mean_clamped_s16[31:16])), .low(new_mean_q_low), .high(new_mean_q_high)
  );

  mult_partial #(.A_WIDTH(17), .B_WIDTH(16)) u_old_mean_q (
    .clk(clk), .a($signed({1'b0, keep})), .b($signed(cavity_pipe[16][31:16])), .low(old_mean_q_low), .high(old_mean_q_high)
  );

  logic signed [35:0] var_damped;
  logic signed [35:0] mean_i_damped;
  logic signed [35:0] mean_q_damped;
  logic [15:0]        var_out;

  always_comb begin
    var_damped = (36'(new_var_low) + (36'(new_var_high) <<< 8) + 36'(old_var_low) + (36'(old_var_high) <<< 8) + 36'sd16384) >>> 15;
    mean_i_damped = (36'(new_mean_i_low) + (36'(new_mean_i_high) <<< 8) + 36'(old_mean_i_low) + (36'(old_mean_i_high) <<< 8) + 36'sd16384) >>> 15;
    mean_q_damped = (36'(new_mean_q_low) + (36'(new_mean_q_high) <<< 8) + 36'(old_mean_q_low) + (36'(old_mean_q_high) <<< 8) + 36'sd16384) >>> 15;
    var_out = (var_damped > 36'sd65535) ? 16'hFFFF : var_damped[15:0];
  end

  always_ff @(posedge clk) begin
    out_cavity <= {16'd0, var_out, saturate16(49'(mean_q_damped)), saturate16(49'(mean_i_damped))};
    out_var_term <= var_out;
  end

  assign out_valid = valid_pipe[CAVITY_STAGES];

endmodule
