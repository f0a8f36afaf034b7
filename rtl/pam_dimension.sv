// Moment matching of one 16-PAM dimension, with its max-log extrinsic LLRs.
module pam_dimension
  import ep_pkg::*;
(
  input  logic               clk,
  input  logic signed [15:0] sample,
  input  logic signed [15:0] mean,
  input  logic [15:0]        prior,                 // LLR j in bits 4j+3:4j
  input  logic [19:0]        coef_x,
  input  logic [19:0]        coef_mu,
  input  logic [7:0][23:0]   quad_multiple,         // k*k*quad for k = 1, 3, .. 15
  output logic [15:0]        out_llr,               // stage 7
  output logic signed [20:0] out_mean,              // stage 14, 2**16 a unit
  output logic signed [25:0] out_var,               // stage 14, 2**16 a squared unit
  output logic signed [30:0] out_tv                 // stage 14, t / ve at 2**16
);

  // PRIOR DELAY
  logic [15:0] prior_pipe [1:6];

  always_ff @(posedge clk) begin
    prior_pipe[1] <= prior;
    for (int s = 2; s <= 6; s++) begin
      prior_pipe[s] <= prior_pipe[s-1];
    end
  end

  // STAGES 1-2: LINEAR METRIC TERM
  logic signed [26:0] sample_low;
  logic signed [26:0] sample_high;
  logic signed [26:0] cavity_mean_low;
  logic signed [26:0] cavity_mean_high;

  mult_partial #(.A_WIDTH(16), .B_WIDTH(21)) u_sample (
    .clk(clk), .a(sample), .b($signed({1'b0, coef_x})), .low(sample_low), .high(sample_high)
  );

  mult_partial #(.A_WIDTH(16), .B_WIDTH(21)) u_mean (
    .clk(clk), .a(mean), .b($signed({1'b0, coef_mu})), .low(cavity_mean_low), .high(cavity_mean_high)
  );

  logic signed [36:0] linear_full;
  logic signed [25:0] linear_rounded;
  logic signed [21:0] linear_s2;
  logic signed [28:0] linear_fine_s2;

  always_comb begin
    linear_full = 37'(sample_low) + (37'(sample_high) <<< 10) - 37'(cavity_mean_low) - (37'(cavity_mean_high) <<< 10);
    linear_rounded = 26'((linear_full + 37'sd2048) >>> 12);
  end

  // Half-label priors: -(c0 L0 + c1 L1) and -(c2 L2 + c3 L3), for each bit pair.
  logic signed [5:0] prior_upper_s2 [4];
  logic signed [5:0] prior_lower_s2 [4];

  always_ff @(posedge clk) begin
    if (linear_rounded > 26'sd2097151) begin
      linear_s2 <= 22'sd2097151;
    end else if (linear_rounded < -26'sd2097152) begin
      linear_s2 <= -22'sd2097152;
    end else begin
      linear_s2 <= linear_rounded[21:0];
    end
    linear_fine_s2 <= 29'(linear_full >>> 8);
    for (int c = 0; c < 4; c++) begin
      prior_upper_s2[c] <= -((c[1] ? 6'($signed(prior_pipe[1][3:0])) : 6'sd0) + (c[0] ? 6'($signed(prior_pipe[1][7:4])) : 6'sd0));
      prior_lower_s2[c] <= -((c[1] ? 6'($signed(prior_pipe[1][11:8])) : 6'sd0) + (c[0] ? 6'($signed(prior_pipe[1][15:12])) : 6'sd0));
    end
  end

  // STAGES 3-4: t / ve FOR THE CAVITY UPDATE
  logic signed [37:0] tv_low;
  logic signed [36:0] tv_high;
  logic signed [43:0] tv_full;
  logic signed [30:0] tv_pipe [4:14];

  mult_partial #(.A_WIDTH(29), .B_WIDTH(16)) u_tv (
    .clk(clk), .a(linear_fine_s2), .b(16'sd22713), .low(tv_low), .high(tv_high)
  );

  assign tv_full = (44'(tv_low) + (44'(tv_high) <<< 8) + 44'sd2048) >>> 12;

  always_ff @(posedge clk) begin
    if (tv_full > 44'sd1073741823) begin
      tv_pipe[4] <= 31'sd1073741823;
    end else if (tv_full < -44'sd1073741824) begin
      tv_pipe[4] <= -31'sd1073741824;
    end else begin
      tv_pipe[4] <= tv_full[30:0];
    end
    for (int s = 5; s <= 14; s++) begin
      tv_pipe[s] <= tv_pipe[s-1];
    end
  end

  // STAGE 3: POINT METRICS
  // Metrics are in 1/256 of a bit; only metric >>> 4 is kept.
  logic signed [22:0] metric_s3 [16];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      metric_s3[i] <= 23'((27'(2 * i - 15) * 27'(linear_s2)
                         - 27'(quad_multiple[(i < 8) ? 7 - i : i - 8])
                         + (27'(prior_upper_s2[POINT_LABEL[i][3:2]]) <<< 8)
                         + (27'(prior_lower_s2[POINT_LABEL[i][1:0]]) <<< 8)) >>> 4);
    end
  end

  // STAGES 4-5: DISTANCE TO THE LARGEST METRIC
  // Each element adds up what it lost in every round of a four-round
  // tournament, which equals its distance to the overall largest metric.
  function automatic logic [7:0] limit255(input logic [9:0] value);
    return (value > 10'd255) ? 8'd255 : value[7:0];
  endfunction

  function automatic logic [7:0] gap(input logic signed [23:0] diff, input logic left);
    logic [23:0] lost;
    lost = left ? 24'(-diff) : 24'(diff);
    if ((left && diff >= 0) || (!left && diff < 0)) begin
      return 8'd0;
    end
    return (lost > 24'd255) ? 8'd255 : lost[7:0];
  endfunction

  logic signed [23:0] level1_diff [8];
  logic signed [22:0] level1_max [8];
  logic signed [23:0] level2_diff [4];
  logic signed [22:0] level2_max_s4 [4];
  logic [7:0]         partial_s4 [16];

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      level1_diff[g] = 24'(metric_s3[2*g]) - 24'(metric_s3[2*g+1]);
      level1_max[g] = (level1_diff[g] >= 0) ? metric_s3[2*g] : metric_s3[2*g+1];
    end
    for (int h = 0; h < 4; h++) begin
      level2_diff[h] = 24'(level1_max[2*h]) - 24'(level1_max[2*h+1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 4; h++) begin
      level2_max_s4[h] <= (level2_diff[h] >= 0) ? level1_max[2*h] : level1_max[2*h+1];
    end
    for (int i = 0; i < 16; i++) begin
      partial_s4[i] <= limit255(10'(gap(level1_diff[i/2], i % 2 == 0)) + 10'(gap(level2_diff[i/4], (i/2) % 2 == 0)));
    end
  end

  logic signed [23:0] level3_diff [2];
  logic signed [22:0] level3_max [2];
  logic signed [23:0] level4_diff;
  logic [7:0]         distance_s5 [16];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      level3_diff[h] = 24'(level2_max_s4[2*h]) - 24'(level2_max_s4[2*h+1]);
      level3_max[h] = (level3_diff[h] >= 0) ? level2_max_s4[2*h] : level2_max_s4[2*h+1];
    end
    level4_diff = 24'(level3_max[0]) - 24'(level3_max[1]);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      distance_s5[i] <= limit255(10'(partial_s4[i]) + 10'(gap(level3_diff[i/8], (i/4) % 2 == 0)) + 10'(gap(level4_diff, i < 8)));
    end
  end

  // STAGE 6: WEIGHTS, PAIR SUMS AND NEAREST DISTANCES
  logic [15:0]        weight [16];
  logic [16:0]        pair_sum_s6 [8];
  logic signed [16:0] pair_diff_s6 [8];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      weight[i] = EXP_FRACTION[distance_s5[i][3:0]] >> distance_s5[i][7:4];
    end
  end

  function automatic logic [7:0] nearest(input logic [7:0] values [16], input int bit_index, input logic bit_value);
    logic [7:0] level [16];
    for (int i = 0; i < 16; i++) begin
      level[i] = (POINT_LABEL[i][3 - bit_index] == bit_value) ? values[i] : 8'd255;
    end
    for (int width = 8; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        level[i] = (level[2*i] < level[2*i+1]) ? level[2*i] : level[2*i+1];
      end
    end
    return level[0];
  endfunction

  logic [7:0] nearest_s6 [4][2];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      pair_sum_s6[j] <= 17'(weight[8+j]) + 17'(weight[7-j]);
      pair_diff_s6[j] <= 17'(weight[8+j]) - 17'(weight[7-j]);
    end
    for (int j = 0; j < 4; j++) begin
      nearest_s6[j][0] <= nearest(distance_s5, j, 1'b0);
      nearest_s6[j][1] <= nearest(distance_s5, j, 1'b1);
    end
  end

  // STAGE 7: MOMENT SUMS AND EXTRINSIC LLRS
  logic [19:0]        total_s7;
  logic signed [24:0] first_s7;
  logic [26:0]        second_s7;
  logic signed [9:0]  llr_full [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      llr_full[j] = ($signed({2'b00, nearest_s6[j][1]}) - $signed({2'b00, nearest_s6[j][0]})
                     - (10'($signed(prior_pipe[6][4*j +: 4])) <<< 4) + 10'sd8) >>> 4;
    end
  end

  always_ff @(posedge clk) begin
    logic [19:0]        total;
    logic signed [24:0] first;
    logic [26:0]        second;
    total = '0;
    first = '0;
    second = '0;
    for (int j = 0; j < 8; j++) begin
      total = total + 20'(pair_sum_s6[j]);
      first = first + 25'(pair_diff_s6[j]) * 25'(2 * j + 1);
      second = second + 27'(pair_sum_s6[j]) * 27'((2 * j + 1) * (2 * j + 1));
    end
    total_s7 <= total;
    first_s7 <= first;
    second_s7 <= second;
    for (int j = 0; j < 4; j++) begin
      if (llr_full[j] > 10'sd7) begin
        out_llr[4*j +: 4] <= 4'sd7;
      end else if (llr_full[j] < -10'sd7) begin
        out_llr[4*j +: 4] <= -4'sd7;
      end else begin
        out_llr[4*j +: 4] <= llr_full[j][3:0];
      end
    end
  end

  // STAGE 8: NORMALIZE THE TOTAL WEIGHT
  // The largest metric always has weight 2**15, so the total is in [2**15, 2**19].
  logic [2:0]         shift_pipe [8:11];
  logic [15:0]        mantissa_s8;
  logic [9:0]         seed_s8;
  logic signed [24:0] first_s8;
  logic [26:0]        second_s8;
  logic [2:0]         shift;
  logic [15:0]        mantissa;

  always_comb begin
    if (total_s7[19]) begin
      shift = 3'd4;
    end else if (total_s7[18]) begin
      shift = 3'd3;
    end else if (total_s7[17]) begin
      shift = 3'd2;
    end else if (total_s7[16]) begin
      shift = 3'd1;
    end else begin
      shift = 3'd0;
    end
    mantissa = 16'(total_s7 >> shift);
  end

  always_ff @(posedge clk) begin
    shift_pipe[8] <= shift;
    for (int s = 9; s <= 11; s++) begin
      shift_pipe[s] <= shift_pipe[s-1];
    end
    mantissa_s8 <= mantissa;
    seed_s8 <= SEED[mantissa[14:8]];
    first_s8 <= first_s7;
    second_s8 <= second_s7;
  end

  // STAGES 9-10: SEED PRODUCTS
  logic signed [10:0] seed_signed;
  logic signed [22:0] check_low;
  logic signed [22:0] check_high;
  logic signed [30:0] first_seed_low;
  logic signed [30:0] first_seed_high;
  logic signed [33:0] second_seed_low;
  logic signed [33:0] second_seed_high;

  assign seed_signed = $signed({1'b0, seed_s8});

  mult_partial #(.A_WIDTH(17), .B_WIDTH(11)) u_check (
    .clk(clk), .a($signed({1'b0, mantissa_s8})), .b(seed_signed), .low(check_low), .high(check_high)
  );

  mult_partial #(.A_WIDTH(25), .B_WIDTH(11)) u_first_seed (
    .clk(clk), .a(first_s8), .b(seed_signed), .low(first_seed_low), .high(first_seed_high)
  );

  mult_partial #(.A_WIDTH(28), .B_WIDTH(11)) u_second_seed (
    .clk(clk), .a($signed({1'b0, second_s8})), .b(seed_signed), .low(second_seed_low), .high(second_seed_high)
  );

  /* verilator lint_off UNUSEDSIGNAL */
  logic [25:0]        check;                 // correction uses bits 25:9
  logic signed [35:0] first_seed;            // bits 7:0 dropped
  logic [37:0]        second_seed;           // bits 7:0 dropped, top bits zero
  /* verilator lint_on UNUSEDSIGNAL */
  logic [16:0]        check_s10;
  logic signed [26:0] first_seed_s10;
  logic [28:0]        second_seed_s10;

  always_comb begin
    check = 26'(check_low) + (26'(check_high) << 5);
    first_seed = 36'(first_seed_low) + (36'(first_seed_high) <<< 5);
    second_seed = 38'(second_seed_low) + (38'(second_seed_high) << 5);
  end

  always_ff @(posedge clk) begin
    check_s10 <= check[25:9];
    first_seed_s10 <= first_seed[34:8];
    second_seed_s10 <= second_seed[36:8];
  end

  // STAGES 11-12: NEWTON CORRECTION AND DENORMALIZE
  logic signed [17:0] correction;
  logic signed [36:0] moment_low;
  logic signed [35:0] moment_high;
  logic signed [39:0] second_low;
  logic signed [38:0] second_high;

  assign correction = $signed({1'b0, ~check_s10});

  mult_partial #(.A_WIDTH(27), .B_WIDTH(18)) u_mean_full (
    .clk(clk), .a(first_seed_s10), .b(correction), .low(moment_low), .high(moment_high)
  );

  mult_partial #(.A_WIDTH(30), .B_WIDTH(18)) u_second_full (
    .clk(clk), .a($signed({1'b0, second_seed_s10})), .b(correction), .low(second_low), .high(second_high)
  );

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [47:0] mean_sum;              // moments are at most 15 and 225
  logic signed [47:0] second_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [47:0] rounding;
  logic signed [20:0] mean_s12;
  logic [23:0]        second_s12;

  always_comb begin
    rounding = 48'sd1 <<< (6'd16 + 6'(shift_pipe[11]));
    mean_sum = (48'(moment_low) + (48'(moment_high) <<< 9) + rounding) >>> (6'd17 + 6'(shift_pipe[11]));
    second_sum = (48'(second_low) + (48'(second_high) <<< 9) + rounding) >>> (6'd17 + 6'(shift_pipe[11]));
  end

  always_ff @(posedge clk) begin
    mean_s12 <= mean_sum[20:0];
    second_s12 <= second_sum[23:0];
  end

  // STAGES 13-14: VARIANCE
  logic signed [31:0] square_low;
  logic signed [31:0] square_high;
  logic signed [20:0] mean_s13;
  logic [23:0]        second_s13;

  mult_partial #(.A_WIDTH(21), .B_WIDTH(21)) u_square (
    .clk(clk), .a(mean_s12), .b(mean_s12), .low(square_low), .high(square_high)
  );

  /* verilator lint_off UNUSEDSIGNAL */
  logic [41:0] square;                       // bits 15:0 rounded away
  /* verilator lint_on UNUSEDSIGNAL */

  assign square = 42'(square_low) + (42'(square_high) << 10) + 42'd32768;

  always_ff @(posedge clk) begin
    mean_s13 <= mean_s12;
    second_s13 <= second_s12;
    out_mean <= mean_s13;
    out_var <= 26'(second_s13) - 26'(square[41:16]);
  end

  assign out_tv = tv_pipe[14];

endmodule
