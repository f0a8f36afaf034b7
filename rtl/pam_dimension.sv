// Moment matching of one 16-PAM dimension over the four points nearest its extrinsic mean.
module pam_dimension
  import ep_pkg::*;
(
  input  logic               clk,
  input  logic signed [15:0] sample,
  input  logic signed [15:0] mean,
  input  logic signed [15:0] mean_s2,               // the mean above after two registers
  input  logic [15:0]        prior,                 // LLR j in bits 4j+3:4j
  input  logic [13:0]        gain,                  // stage 2
  input  logic [13:0]        curve,                 // stages 5 and 6
  input  logic [17:0]        curve_nine,            // 9 * curve, stage 6
  output logic [15:0]        out_llr,               // stage 10
  output logic signed [17:0] out_mean,              // stage 14, 2**12 a unit
  output logic [13:0]        out_var,               // stage 14, 2**10 a squared window unit
  output logic signed [11:0] out_t                  // stage 14, 64 a unit
);

  // STAGE 1: INPUT REGISTERS
  logic signed [16:0] difference_s1;
  logic [15:0]        prior_pipe [1:9];

  always_ff @(posedge clk) begin
    difference_s1 <= 17'(sample) - 17'(mean);
    prior_pipe[1] <= prior;
    for (int s = 2; s <= 9; s++) begin
      prior_pipe[s] <= prior_pipe[s-1];
    end
  end

  // STAGES 2-3: EXTRINSIC MEAN
  logic signed [24:0] gain_low;
  logic signed [24:0] gain_high;

  mult_partial #(.A_WIDTH(17), .B_WIDTH(15)) u_gain (
    .clk(clk), .a(difference_s1), .b($signed({1'b0, gain})), .low(gain_low), .high(gain_high)
  );

  logic signed [31:0] t_product;
  logic signed [21:0] t_full;
  logic signed [11:0] t_pipe [3:14];            // 64 a unit

  always_comb begin
    t_product = 32'(gain_low) + (32'(gain_high) <<< 7) + (32'(mean_s2) <<< 8) + 32'sd512;
    t_full = 22'(t_product >>> 10);
  end

  always_ff @(posedge clk) begin
    if (t_full > 22'sd2047) begin
      t_pipe[3] <= 12'sd2047;
    end else if (t_full < -22'sd2048) begin
      t_pipe[3] <= -12'sd2048;
    end else begin
      t_pipe[3] <= t_full[11:0];
    end
    for (int s = 4; s <= 14; s++) begin
      t_pipe[s] <= t_pipe[s-1];
    end
  end

  // STAGE 4: WINDOW
  // The window starts at the point below the one just below t, so t lies
  // in its middle interval except at the edges of the constellation.
  logic signed [10:0] t_clamped;
  logic signed [11:0] t_shifted;                // t + 15 units
  logic signed [4:0]  below;                    // index of the point just below t
  logic [3:0]         start;
  logic signed [9:0]  offset;                   // t from the first window point, 1/64 unit
  logic [3:0]         start_pipe [4:9];
  logic signed [9:0]  offset_s4;

  always_comb begin
    if (t_pipe[3] > 12'sd1023) begin
      t_clamped = 11'sd1023;
    end else if (t_pipe[3] < -12'sd1024) begin
      t_clamped = -11'sd1024;
    end else begin
      t_clamped = t_pipe[3][10:0];
    end
    t_shifted = 12'(t_clamped) + 12'sd960;
    below = 5'(t_shifted >>> 7);
    if (below < 5'sd1) begin
      start = 4'd0;
    end else if (below > 5'sd13) begin
      start = 4'd12;
    end else begin
      start = 4'(below - 5'sd1);
    end
    offset = 10'(t_shifted - $signed({1'b0, start, 7'd0}));
  end

  always_ff @(posedge clk) begin
    start_pipe[4] <= start;
    for (int s = 5; s <= 9; s++) begin
      start_pipe[s] <= start_pipe[s-1];
    end
    offset_s4 <= offset;
  end

  // STAGE 5: LINEAR METRIC PARTIAL PRODUCTS AND WINDOW PRIORS
  logic signed [20:0] linear_low;
  logic signed [19:0] linear_high;

  mult_partial #(.A_WIDTH(15), .B_WIDTH(10)) u_linear (
    .clk(clk), .a($signed({1'b0, curve})), .b(offset_s4), .low(linear_low), .high(linear_high)
  );

  function automatic logic [3:0] window_label(input logic [3:0] first, input logic [1:0] j);
    return POINT_LABEL[first + 4'(j)];
  endfunction

  // Prior of a window point: minus the LLRs of its label bits that are 1
  logic signed [6:0] window_prior [4];
  logic signed [6:0] prior_s5 [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      window_prior[j] = '0;
      for (int b = 0; b < 4; b++) begin
        if (window_label(start_pipe[4], 2'(j))[3 - b]) begin
          window_prior[j] = window_prior[j] - 7'($signed(prior_pipe[4][4*b +: 4]));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    prior_s5 <= window_prior;
  end

  // STAGE 6: METRICS IN 1/32 BIT
  // The curvature and prior terms are multiples of 64, so each metric is
  // one sum of the partial products, floored once.
  logic signed [26:0] linear_once;
  logic signed [26:0] linear_twice;
  logic signed [26:0] metric_full [1:3];
  logic signed [19:0] metric_s6 [1:3];
  logic signed [6:0]  prior_first_s6;           // metric 0 is 32 times this prior
  logic signed [19:0] metric [4];

  always_comb begin
    linear_once = 27'(linear_low) + (27'(linear_high) <<< 5);
    linear_twice = (27'(linear_low) <<< 1) + (27'(linear_high) <<< 6);
    metric_full[1] = linear_once - 27'($signed({1'b0, curve, 6'd0})) + (27'(prior_s5[1]) <<< 11);
    metric_full[2] = linear_twice - 27'($signed({1'b0, curve, 8'd0})) + (27'(prior_s5[2]) <<< 11);
    metric_full[3] = linear_once + linear_twice - 27'($signed({1'b0, curve_nine, 6'd0})) + (27'(prior_s5[3]) <<< 11);
  end

  always_ff @(posedge clk) begin
    prior_first_s6 <= prior_s5[0];
    for (int j = 1; j < 4; j++) begin
      metric_s6[j] <= 20'(metric_full[j] >>> 6);
    end
  end

  // STAGES 7-8: DISTANCES TO THE LARGEST METRIC
  // Pair differences are saturated to 9 bits, which still covers the
  // saturated distance of 63/8 bit.
  function automatic logic signed [8:0] saturate9(input logic signed [20:0] value);
    if (value > 21'sd255) begin
      return 9'sd255;
    end
    if (value < -21'sd256) begin
      return -9'sd256;
    end
    return value[8:0];
  endfunction

  localparam int PAIR_LOW [6] = '{0, 0, 0, 1, 1, 2};
  localparam int PAIR_HIGH [6] = '{1, 2, 3, 2, 3, 3};

  logic signed [8:0] pair_s7 [6];              // metric PAIR_HIGH minus metric PAIR_LOW

  always_comb begin
    metric[0] = 20'(prior_first_s6) <<< 5;
    for (int j = 1; j < 4; j++) begin
      metric[j] = metric_s6[j];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 6; p++) begin
      pair_s7[p] <= saturate9(21'(metric[PAIR_HIGH[p]]) - 21'(metric[PAIR_LOW[p]]));
    end
  end

  logic signed [9:0] lead [4];                  // largest metric minus metric j
  logic [5:0]        distance_s8 [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      lead[j] = '0;
      for (int p = 0; p < 6; p++) begin
        if (PAIR_LOW[p] == j && 10'(pair_s7[p]) > lead[j]) begin
          lead[j] = 10'(pair_s7[p]);
        end
        if (PAIR_HIGH[p] == j && -10'(pair_s7[p]) > lead[j]) begin
          lead[j] = -10'(pair_s7[p]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      distance_s8[j] <= (lead[j] > 10'sd252) ? 6'd63 : lead[j][7:2];
    end
  end

  // STAGE 9: WEIGHTS, SUMS, MOST LIKELY POINT, NEAREST POINTS OF EACH BIT
  logic [7:0]  weight [4];
  logic [1:0]  center;
  logic [9:0]  total_s9;
  logic [10:0] first_s9;
  logic [11:0] second_s9;
  logic [1:0]  center_s9;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      weight[j] = EXP_WEIGHT[distance_s8[j]];
    end
    center = '0;
    for (int j = 3; j >= 0; j--) begin
      if (distance_s8[j] == 6'd0) begin
        center = 2'(j);
      end
    end
  end

  always_ff @(posedge clk) begin
    total_s9 <= 10'(weight[0]) + 10'(weight[1]) + 10'(weight[2]) + 10'(weight[3]);
    first_s9 <= 11'(weight[1]) + (11'(weight[2]) << 1) + 11'(weight[3]) + (11'(weight[3]) << 1);
    second_s9 <= 12'(weight[1]) + (12'(weight[2]) << 2) + 12'(weight[3]) + (12'(weight[3]) << 3);
    center_s9 <= center;
  end

  // A distance of 64 marks a bit value that no window point has. Such a
  // bit is constant across the window, and its LLR saturates.
  logic [6:0] nearest [4][2];
  logic [6:0] nearest_s9 [4][2];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      nearest[b][0] = 7'd64;
      nearest[b][1] = 7'd64;
      for (int j = 0; j < 4; j++) begin
        if (window_label(start_pipe[8], 2'(j))[3 - b]) begin
          if (7'(distance_s8[j]) < nearest[b][1]) begin
            nearest[b][1] = 7'(distance_s8[j]);
          end
        end else begin
          if (7'(distance_s8[j]) < nearest[b][0]) begin
            nearest[b][0] = 7'(distance_s8[j]);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    nearest_s9 <= nearest;
  end

  // STAGE 10: EXTRINSIC LLRS
  logic signed [9:0] llr_full [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      llr_full[b] = (10'($signed({1'b0, nearest_s9[b][1]})) - 10'($signed({1'b0, nearest_s9[b][0]}))
                     - (10'($signed(prior_pipe[9][4*b +: 4])) <<< 3) + 10'sd4) >>> 3;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (nearest_s9[b][1] == 7'd64) begin
        out_llr[4*b +: 4] <= 4'sd7;
      end else if (nearest_s9[b][0] == 7'd64) begin
        out_llr[4*b +: 4] <= -4'sd7;
      end else if (llr_full[b] > 10'sd7) begin
        out_llr[4*b +: 4] <= 4'sd7;
      end else if (llr_full[b] < -10'sd7) begin
        out_llr[4*b +: 4] <= -4'sd7;
      end else begin
        out_llr[4*b +: 4] <= llr_full[b][3:0];
      end
    end
  end

  // STAGE 10: CENTRAL MOMENTS AND RECIPROCAL OF THE TOTAL
  // The total is at least 255 + 3, so its leading one is bit 8 or 9.
  logic signed [12:0] first_c;
  logic [13:0]        second_c;
  logic [6:0]         recip_index;
  logic signed [12:0] first_c_s10;
  logic [13:0]        second_c_s10;
  logic [9:0]         recip_s10;
  logic               half_pipe [10:11];
  logic [3:0]         point_pipe [10:13];       // window start plus center

  always_comb begin
    case (center_s9)
      2'd0: begin
        first_c = 13'(first_s9);
        second_c = 14'(second_s9);
      end
      2'd1: begin
        first_c = 13'(first_s9) - 13'(total_s9);
        second_c = 14'(second_s9) - (14'(first_s9) << 1) + 14'(total_s9);
      end
      2'd2: begin
        first_c = 13'(first_s9) - (13'(total_s9) << 1);
        second_c = 14'(second_s9) - (14'(first_s9) << 2) + (14'(total_s9) << 2);
      end
      default: begin
        first_c = 13'(first_s9) - 13'(total_s9) - (13'(total_s9) << 1);
        second_c = 14'(second_s9) - (14'(first_s9) << 2) - (14'(first_s9) << 1)
                   + 14'(total_s9) + (14'(total_s9) << 3);
      end
    endcase
    recip_index = total_s9[9] ? total_s9[8:2] : total_s9[7:1];
  end

  always_ff @(posedge clk) begin
    first_c_s10 <= first_c;
    second_c_s10 <= second_c;
    recip_s10 <= RECIPROCAL[recip_index];
    half_pipe[10] <= ~total_s9[9];
    half_pipe[11] <= half_pipe[10];
    point_pipe[10] <= start_pipe[9] + 4'(center_s9);
    for (int s = 11; s <= 13; s++) begin
      point_pipe[s] <= point_pipe[s-1];
    end
  end

  // STAGES 11-12: SCALE BY THE RECIPROCAL
  logic signed [18:0] first_low;
  logic signed [18:0] first_high;
  logic signed [20:0] second_low;
  logic signed [20:0] second_high;

  mult_partial #(.A_WIDTH(13), .B_WIDTH(11)) u_first (
    .clk(clk), .a(first_c_s10), .b($signed({1'b0, recip_s10})), .low(first_low), .high(first_high)
  );

  mult_partial #(.A_WIDTH(15), .B_WIDTH(11)) u_second (
    .clk(clk), .a($signed({1'b0, second_c_s10})), .b($signed({1'b0, recip_s10})), .low(second_low), .high(second_high)
  );

  logic signed [23:0] first_product;
  logic signed [25:0] second_product;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [23:0] first_rounded;            // within 13 bits, since |C1| is at most 3 W
  logic signed [25:0] second_rounded;           // within 14 bits
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [12:0] offset_s12;               // mean minus the center, 2**10 a window unit
  logic [13:0]        moment_s12;               // second moment about the center, 2**10

  always_comb begin
    first_product = 24'(first_low) + (24'(first_high) <<< 5);
    second_product = 26'(second_low) + (26'(second_high) <<< 5);
    if (half_pipe[11]) begin
      first_rounded = (first_product + 24'sd128) >>> 8;
      second_rounded = (second_product + 26'sd128) >>> 8;
    end else begin
      first_rounded = (first_product + 24'sd256) >>> 9;
      second_rounded = (second_product + 26'sd256) >>> 9;
    end
  end

  always_ff @(posedge clk) begin
    offset_s12 <= first_rounded[12:0];
    moment_s12 <= second_rounded[13:0];
  end

  // STAGES 13-14: VARIANCE AND MEAN
  logic signed [19:0] square_low;
  logic signed [19:0] square_high;
  logic signed [12:0] offset_s13;
  logic [13:0]        moment_s13;

  mult_partial #(.A_WIDTH(13), .B_WIDTH(13)) u_square (
    .clk(clk), .a(offset_s12), .b(offset_s12), .low(square_low), .high(square_high)
  );

  always_ff @(posedge clk) begin
    offset_s13 <= offset_s12;
    moment_s13 <= moment_s12;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [25:0]        square;                   // at most 3084 squared, bits 9:0 rounded away
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [15:0] variance;

  always_comb begin
    square = 26'(square_low) + (26'(square_high) << 6) + 26'd512;
    variance = $signed({2'b00, moment_s13}) - $signed({2'b00, square[23:10]});
  end

  always_ff @(posedge clk) begin
    out_var <= (variance < 16'sd0) ? 14'd0 : variance[13:0];
    out_mean <= $signed({1'b0, point_pipe[13], 13'd0}) - 18'sd61440 + (18'(offset_s13) <<< 3);
  end

  assign out_t = t_pipe[14];

endmodule
