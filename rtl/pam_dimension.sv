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
  output logic [15:0]        out_llr,               // stage 9
  output logic signed [20:0] out_mean,              // stage 15, 2**16 a unit
  output logic signed [25:0] out_var,               // stage 15, 2**16 a squared unit
  output logic signed [30:0] out_tv                 // stage 15, t / ve at 2**16
);

  // STAGE 1: INPUT REGISTERS
  logic signed [15:0] sample_s1;
  logic signed [15:0] mean_s1;
  logic [15:0]        prior_pipe [1:8];

  always_ff @(posedge clk) begin
    sample_s1 <= sample;
    mean_s1 <= mean;
    prior_pipe[1] <= prior;
    for (int s = 2; s <= 8; s++) begin
      prior_pipe[s] <= prior_pipe[s-1];
    end
  end

  // STAGES 2-3: LINEAR METRIC TERM
  logic signed [26:0] sample_low;
  logic signed [26:0] sample_high;
  logic signed [26:0] cavity_mean_low;
  logic signed [26:0] cavity_mean_high;

  mult_partial #(.A_WIDTH(16), .B_WIDTH(21)) u_sample (
    .clk(clk), .a(sample_s1), .b($signed({1'b0, coef_x})), .low(sample_low), .high(sample_high)
  );

  mult_partial #(.A_WIDTH(16), .B_WIDTH(21)) u_mean (
    .clk(clk), .a(mean_s1), .b($signed({1'b0, coef_mu})), .low(cavity_mean_low), .high(cavity_mean_high)
  );

  logic signed [36:0] linear_full;
  logic signed [25:0] linear_rounded;
  logic signed [21:0] linear_s3;
  logic signed [28:0] linear_fine_s3;

  always_comb begin
    linear_full = 37'(sample_low) + (37'(sample_high) <<< 10) - 37'(cavity_mean_low) - (37'(cavity_mean_high) <<< 10);
    linear_rounded = 26'((linear_full + 37'sd2048) >>> 12);
  end

  // Half-label priors: -(c0 L0 + c1 L1) and -(c2 L2 + c3 L3), for each bit pair.
  logic signed [5:0] prior_upper_s3 [4];
  logic signed [5:0] prior_lower_s3 [4];

  always_ff @(posedge clk) begin
    if (linear_rounded > 26'sd2097151) begin
      linear_s3 <= 22'sd2097151;
    end else if (linear_rounded < -26'sd2097152) begin
      linear_s3 <= -22'sd2097152;
    end else begin
      linear_s3 <= linear_rounded[21:0];
    end
    linear_fine_s3 <= 29'(linear_full >>> 8);
    for (int c = 0; c < 4; c++) begin
      prior_upper_s3[c] <= -((c[1] ? 6'($signed(prior_pipe[2][3:0])) : 6'sd0) + (c[0] ? 6'($signed(prior_pipe[2][7:4])) : 6'sd0));
      prior_lower_s3[c] <= -((c[1] ? 6'($signed(prior_pipe[2][11:8])) : 6'sd0) + (c[0] ? 6'($signed(prior_pipe[2][15:12])) : 6'sd0));
    end
  end

  // STAGES 4-5: t / ve FOR THE CAVITY UPDATE
  logic signed [37:0] tv_low;
  logic signed [36:0] tv_high;
  logic signed [43:0] tv_full;
  logic signed [30:0] tv_pipe [5:15];

  mult_partial #(.A_WIDTH(29), .B_WIDTH(16)) u_tv (
    .clk(clk), .a(linear_fine_s3), .b(16'sd22713), .low(tv_low), .high(tv_high)
  );

  assign tv_full = (44'(tv_low) + (44'(tv_high) <<< 8) + 44'sd2048) >>> 12;

  always_ff @(posedge clk) begin
    if (tv_full > 44'sd1073741823) begin
      tv_pipe[5] <= 31'sd1073741823;
    end else if (tv_full < -44'sd1073741824) begin
      tv_pipe[5] <= -31'sd1073741824;
    end else begin
      tv_pipe[5] <= tv_full[30:0];
    end
    for (int s = 6; s <= 15; s++) begin
      tv_pipe[s] <= tv_pipe[s-1];
    end
  end

  // STAGE 4: POINT METRICS
  // Metrics are in 1/256 of a bit; only metric >>> 5 is kept.
  logic signed [21:0] metric_s4 [16];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      metric_s4[i] <= 22'((27'(2 * i - 15) * 27'(linear_s3)
                         - 27'(quad_multiple[(i < 8) ? 7 - i : i - 8])
                         + (27'(prior_upper_s3[POINT_LABEL[i][3:2]]) <<< 8)
                         + (27'(prior_lower_s3[POINT_LABEL[i][1:0]]) <<< 8)) >>> 5);
    end
  end

  // STAGES 5-7: DISTANCE TO THE LARGEST METRIC
  // Each point keeps its saturated distance to the largest metric of its
  // quarter, and each quarter its distance to the overall largest. Both are
  // never negative, so their saturated sum is the saturated distance.
  function automatic logic signed [21:0] larger(input logic signed [21:0] a, input logic signed [21:0] b);
    return (a >= b) ? a : b;
  endfunction

  function automatic logic [5:0] limit63(input logic [22:0] value);
    return (value > 23'd63) ? 6'd63 : value[5:0];
  endfunction

  logic signed [21:0] quarter_max [4];
  logic signed [21:0] quarter_max_s5 [4];
  logic [5:0]         partial_s5 [16];
  logic signed [21:0] top;
  logic [5:0]         quarter_gap_s6 [4];
  logic [5:0]         partial_s6 [16];
  logic [5:0]         distance_s7 [16];

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      quarter_max[h] = larger(larger(metric_s4[4*h], metric_s4[4*h+1]), larger(metric_s4[4*h+2], metric_s4[4*h+3]));
    end
    top = larger(larger(quarter_max_s5[0], quarter_max_s5[1]), larger(quarter_max_s5[2], quarter_max_s5[3]));
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 4; h++) begin
      quarter_max_s5[h] <= quarter_max[h];
      quarter_gap_s6[h] <= limit63(23'(top) - 23'(quarter_max_s5[h]));
    end
    for (int i = 0; i < 16; i++) begin
      partial_s5[i] <= limit63(23'(quarter_max[i/4]) - 23'(metric_s4[i]));
      partial_s6[i] <= partial_s5[i];
      distance_s7[i] <= limit63(23'(partial_s6[i]) + 23'(quarter_gap_s6[i/4]));
    end
  end

  // STAGE 8: WEIGHTS, PAIR SUMS, MOST LIKELY POINT, NEAREST DISTANCES
  logic [7:0]        weight [16];
  logic [8:0]        pair_sum_s8 [8];
  logic signed [8:0] pair_diff_s8 [8];
  logic [3:0]        center_pipe [8:10];
  logic [3:0]        center;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      weight[i] = EXP_WEIGHT[distance_s7[i]];
    end
    center = '0;
    for (int i = 15; i >= 0; i--) begin
      if (distance_s7[i] == 6'd0) begin
        center = 4'(i);
      end
    end
  end

  function automatic logic [5:0] nearest(input logic [5:0] values [16], input int bit_index, input logic bit_value);
    logic [5:0] level [16];
    for (int i = 0; i < 16; i++) begin
      level[i] = (POINT_LABEL[i][3 - bit_index] == bit_value) ? values[i] : 6'd63;
    end
    for (int width = 8; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        level[i] = (level[2*i] < level[2*i+1]) ? level[2*i] : level[2*i+1];
      end
    end
    return level[0];
  endfunction

  logic [5:0] nearest_s8 [4][2];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      pair_sum_s8[j] <= 9'(weight[8+j]) + 9'(weight[7-j]);
      pair_diff_s8[j] <= $signed({1'b0, weight[8+j]}) - $signed({1'b0, weight[7-j]});
    end
    for (int j = 0; j < 4; j++) begin
      nearest_s8[j][0] <= nearest(distance_s7, j, 1'b0);
      nearest_s8[j][1] <= nearest(distance_s7, j, 1'b1);
    end
    center_pipe[8] <= center;
    center_pipe[9] <= center_pipe[8];
    center_pipe[10] <= center_pipe[9];
  end

  // STAGE 9: MOMENT SUMS AND EXTRINSIC LLRS
  logic [11:0]        total_s9;
  logic signed [16:0] first_s9;
  logic [19:0]        second_s9;
  logic signed [8:0]  llr_full [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      llr_full[j] = ($signed({3'b000, nearest_s8[j][1]}) - $signed({3'b000, nearest_s8[j][0]})
                     - (9'($signed(prior_pipe[8][4*j +: 4])) <<< 3) + 9'sd4) >>> 3;
    end
  end

  always_ff @(posedge clk) begin
    logic [11:0]        total;
    logic signed [16:0] first;
    logic [19:0]        second;
    total = '0;
    first = '0;
    second = '0;
    for (int j = 0; j < 8; j++) begin
      total = total + 12'(pair_sum_s8[j]);
      first = first + 17'(pair_diff_s8[j]) * 17'(2 * j + 1);
      second = second + 20'(pair_sum_s8[j]) * 20'((2 * j + 1) * (2 * j + 1));
    end
    total_s9 <= total;
    first_s9 <= first;
    second_s9 <= second;
    for (int j = 0; j < 4; j++) begin
      if (llr_full[j] > 9'sd7) begin
        out_llr[4*j +: 4] <= 4'sd7;
      end else if (llr_full[j] < -9'sd7) begin
        out_llr[4*j +: 4] <= -4'sd7;
      end else begin
        out_llr[4*j +: 4] <= llr_full[j][3:0];
      end
    end
  end

  // STAGE 10: CENTRAL MOMENTS AND RECIPROCAL OF THE TOTAL
  // The largest metric always has weight 255, so the total is in [255, 4080].
  logic signed [4:0]  center_point;
  logic [2:0]         shift;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0]        normalized;               // bit 11 is the leading one
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [17:0] first_c_s10;
  logic [21:0]        second_c_s10;
  logic [11:0]        recip_s10;
  logic [2:0]         shift_pipe [10:11];

  always_comb begin
    center_point = 5'($signed({1'b0, center_pipe[9]}) * 2 - 15);
    if (total_s9[11]) begin
      shift = 3'd0;
    end else if (total_s9[10]) begin
      shift = 3'd1;
    end else if (total_s9[9]) begin
      shift = 3'd2;
    end else if (total_s9[8]) begin
      shift = 3'd3;
    end else begin
      shift = 3'd4;
    end
    normalized = total_s9 << shift;
  end

  always_ff @(posedge clk) begin
    first_c_s10 <= 18'(first_s9) - 18'(center_point) * 18'(total_s9);
    second_c_s10 <= 22'(24'(second_s9) - 24'(center_point) * 24'(first_s9) * 24'sd2
                        + 24'(center_point) * 24'(center_point) * 24'(total_s9));
    recip_s10 <= RECIPROCAL[normalized[10:3]];
    shift_pipe[10] <= shift;
    shift_pipe[11] <= shift_pipe[10];
  end

  // STAGES 11-12: SCALE BY THE RECIPROCAL
  logic signed [24:0] first_low;
  logic signed [24:0] first_high;
  logic signed [29:0] second_low;
  logic signed [29:0] second_high;

  mult_partial #(.A_WIDTH(18), .B_WIDTH(13)) u_first (
    .clk(clk), .a(first_c_s10), .b($signed({1'b0, recip_s10})), .low(first_low), .high(first_high)
  );

  mult_partial #(.A_WIDTH(23), .B_WIDTH(13)) u_second (
    .clk(clk), .a($signed({1'b0, second_c_s10})), .b($signed({1'b0, recip_s10})), .low(second_low), .high(second_high)
  );

  logic signed [30:0] first_product_s12;
  logic signed [35:0] second_product_s12;
  logic [2:0]         shift_s12;

  always_ff @(posedge clk) begin
    first_product_s12 <= 31'(first_low) + (31'(first_high) <<< 6);
    second_product_s12 <= 36'(second_low) + (36'(second_high) <<< 6);
    shift_s12 <= shift_pipe[11];
  end

  // STAGE 13: DENORMALIZE
  // Shift by one less than the rounding shift, then add one and halve.
  logic signed [17:0] offset_half;
  logic signed [28:0] moment_half;
  logic signed [15:0] offset_s13;               // mean minus the center, 2**10 a unit
  logic signed [27:0] moment_s13;               // second moment about the center, 2**16

  always_comb begin
    case (shift_s12)
      3'd0: begin
        offset_half = 18'(first_product_s12 >>> 12);
        moment_half = 29'(second_product_s12 >>> 6);
      end
      3'd1: begin
        offset_half = 18'(first_product_s12 >>> 11);
        moment_half = 29'(second_product_s12 >>> 5);
      end
      3'd2: begin
        offset_half = 18'(first_product_s12 >>> 10);
        moment_half = 29'(second_product_s12 >>> 4);
      end
      3'd3: begin
        offset_half = 18'(first_product_s12 >>> 9);
        moment_half = 29'(second_product_s12 >>> 3);
      end
      default: begin
        offset_half = 18'(first_product_s12 >>> 8);
        moment_half = 29'(second_product_s12 >>> 2);
      end
    endcase
  end

  logic signed [4:0] center_point_pipe [11:14];

  always_ff @(posedge clk) begin
    offset_s13 <= 16'((offset_half + 18'sd1) >>> 1);
    moment_s13 <= 28'((moment_half + 29'sd1) >>> 1);
    center_point_pipe[11] <= 5'($signed({1'b0, center_pipe[10]}) * 2 - 15);
    for (int s = 12; s <= 14; s++) begin
      center_point_pipe[s] <= center_point_pipe[s-1];
    end
  end

  // STAGES 14-15: VARIANCE
  logic signed [24:0] square_low;
  logic signed [23:0] square_high;
  logic signed [15:0] offset_s14;
  logic signed [27:0] moment_s14;

  mult_partial #(.A_WIDTH(16), .B_WIDTH(16)) u_square (
    .clk(clk), .a(offset_s13), .b(offset_s13), .low(square_low), .high(square_high)
  );

  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] square;                          // bits 3:0 rounded away
  /* verilator lint_on UNUSEDSIGNAL */

  assign square = 32'(square_low) + (32'(square_high) << 8) + 32'd8;

  always_ff @(posedge clk) begin
    offset_s14 <= offset_s13;
    moment_s14 <= moment_s13;
    out_mean <= 21'(($signed({center_point_pipe[14], 16'd0})) + (22'(offset_s14) <<< 6));
    out_var <= 26'(moment_s14 - $signed({1'b0, square[31:4]}));
  end

  assign out_tv = tv_pipe[15];

endmodule
