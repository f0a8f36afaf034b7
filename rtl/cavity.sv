// Damped EP cavity update of one symbol a cycle.
module cavity
  import ep_pkg::*;
(
  input  logic               clk,
  input  logic               in_valid,
  input  logic signed [17:0] in_mean_i,       // posterior mean, 2**12 a unit
  input  logic signed [17:0] in_mean_q,
  input  logic [15:0]        in_post_var,     // posterior variance, at least S2_FLOOR
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic signed [30:0] in_tv_i,         // extrinsic mean t, 64 a unit, in bits 11:0
  input  logic signed [30:0] in_tv_q,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [47:0]        in_cavity,       // old variance, mean Q, mean I
  input  logic [22:0]        inv_ve,          // 2**24 / ve
  input  logic [15:0]        damping,         // unsigned Q1.15, above 1.0 taken as 1.0
  output logic               out_valid,
  output logic [63:0]        out_cavity,
  output logic [15:0]        out_var_term
);

  // VALID AND DELAY LINES
  logic [CAVITY_STAGES:1] valid_pipe;
  logic [47:0]            cavity_pipe [1:7];
  logic signed [11:0]     t_i_pipe [1:4];
  logic signed [11:0]     t_q_pipe [1:4];
  logic [15:0]            var_pipe [1:3];

  always_ff @(posedge clk) begin
    valid_pipe <= {valid_pipe[CAVITY_STAGES-1:1], in_valid};
    cavity_pipe[1] <= in_cavity;
    t_i_pipe[1] <= in_tv_i[11:0];
    t_q_pipe[1] <= in_tv_q[11:0];
    var_pipe[1] <= in_post_var;
    for (int s = 2; s <= 7; s++) begin
      cavity_pipe[s] <= cavity_pipe[s-1];
    end
    for (int s = 2; s <= 4; s++) begin
      t_i_pipe[s] <= t_i_pipe[s-1];
      t_q_pipe[s] <= t_q_pipe[s-1];
    end
    for (int s = 2; s <= 3; s++) begin
      var_pipe[s] <= var_pipe[s-1];
    end
  end

  // STAGE 1: INPUT REGISTERS
  logic [22:0]        inv_ve_s1;
  logic signed [17:0] mean_i_s1;
  logic signed [17:0] mean_q_s1;

  always_ff @(posedge clk) begin
    inv_ve_s1 <= inv_ve;
    mean_i_s1 <= in_mean_i;
    mean_q_s1 <= in_mean_q;
  end

  // STAGE 2: RATIO PARTIAL PRODUCTS, GAP m - t, CLAMP MEAN
  logic signed [32:0] ratio_low;
  logic signed [32:0] ratio_high;

  mult_partial #(.A_WIDTH(24), .B_WIDTH(17)) u_ratio (
    .clk(clk), .a($signed({1'b0, inv_ve_s1})), .b($signed({1'b0, var_pipe[1]})), .low(ratio_low), .high(ratio_high)
  );

  function automatic logic signed [16:0] gap_of(input logic signed [17:0] mean, input logic signed [11:0] t);
    logic signed [18:0] value;
    value = ((19'(mean) + 19'sd2) >>> 2) - (19'(t) <<< 4);
    if (value > 19'sd65535) begin
      return 17'sd65535;
    end
    if (value < -19'sd65536) begin
      return -17'sd65536;
    end
    return value[16:0];
  endfunction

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

  logic signed [16:0] gap_i_pipe [2:3];       // m - t, 2**10 a unit
  logic signed [16:0] gap_q_pipe [2:3];
  logic [31:0]        mean_short_pipe [2:5];  // posterior mean at 256 a unit, for the clamp

  always_ff @(posedge clk) begin
    gap_i_pipe[2] <= gap_of(mean_i_s1, t_i_pipe[1]);
    gap_q_pipe[2] <= gap_of(mean_q_s1, t_q_pipe[1]);
    gap_i_pipe[3] <= gap_i_pipe[2];
    gap_q_pipe[3] <= gap_q_pipe[2];
    mean_short_pipe[2] <= {short_mean(mean_q_s1), short_mean(mean_i_s1)};
    for (int s = 3; s <= 5; s++) begin
      mean_short_pipe[s] <= mean_short_pipe[s-1];
    end
  end

  // STAGE 3: RATIO s2 / ve AND RECIPROCAL OF ITS COMPLEMENT
  /* verilator lint_off UNUSEDSIGNAL */
  logic [40:0] ratio_product;               // ratio at 2**8 is bits 40:16
  /* verilator lint_on UNUSEDSIGNAL */
  logic        clamp;
  logic [10:0] recip_s3;
  logic        clamp_pipe [3:5];

  always_comb begin
    ratio_product = 41'(ratio_low) + (41'(ratio_high) << 8);
    clamp = (ratio_product[40:24] != '0) || (ratio_product[23:16] >= RATIO_CLAMP);
  end

  always_ff @(posedge clk) begin
    recip_s3 <= GAP_RECIPROCAL[ratio_product[23:16]];
    clamp_pipe[3] <= clamp;
    for (int s = 4; s <= 5; s++) begin
      clamp_pipe[s] <= clamp_pipe[s-1];
    end
  end

  // STAGES 4-5: NEW VARIANCE s2 / (1 - ratio) AND MEAN t + (m - t) / (1 - ratio)
  logic signed [11:0] recip_signed;
  logic signed [23:0] var_new_low;
  logic signed [22:0] var_new_high;
  logic signed [23:0] mean_new_i_low;
  logic signed [22:0] mean_new_i_high;
  logic signed [23:0] mean_new_q_low;
  logic signed [22:0] mean_new_q_high;

  assign recip_signed = $signed({1'b0, recip_s3});

  mult_partial #(.A_WIDTH(17), .B_WIDTH(12)) u_var_new (
    .clk(clk), .a($signed({1'b0, var_pipe[3]})), .b(recip_signed), .low(var_new_low), .high(var_new_high)
  );

  mult_partial #(.A_WIDTH(17), .B_WIDTH(12)) u_mean_new_i (
    .clk(clk), .a(gap_i_pipe[3]), .b(recip_signed), .low(mean_new_i_low), .high(mean_new_i_high)
  );

  mult_partial #(.A_WIDTH(17), .B_WIDTH(12)) u_mean_new_q (
    .clk(clk), .a(gap_q_pipe[3]), .b(recip_signed), .low(mean_new_q_low), .high(mean_new_q_high)
  );

  function automatic logic [15:0] saturate16(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'h7FFF;
    end
    if (value < -20'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  logic [28:0]        var_new;              // at most 4 s2 at 512, bits 8:0 rounded away
  logic signed [28:0] step_i;               // within 18 bits, bits 10:0 rounded away
  logic signed [28:0] step_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [19:0] mean_new_i;
  logic signed [19:0] mean_new_q;
  logic [15:0]        var_new_s5;
  logic [15:0]        mean_new_i_s5;
  logic [15:0]        mean_new_q_s5;

  always_comb begin
    var_new = 29'(var_new_low) + (29'(var_new_high) << 6) + 29'd256;
    step_i = 29'(mean_new_i_low) + (29'(mean_new_i_high) <<< 6) + 29'sd1024;
    step_q = 29'(mean_new_q_low) + (29'(mean_new_q_high) <<< 6) + 29'sd1024;
    mean_new_i = (20'(t_i_pipe[4]) <<< 2) + 20'(step_i >>> 11);
    mean_new_q = (20'(t_q_pipe[4]) <<< 2) + 20'(step_q >>> 11);
  end

  always_ff @(posedge clk) begin
    var_new_s5 <= (var_new[28:9] > 20'd65535) ? 16'hFFFF : var_new[24:9];
    mean_new_i_s5 <= saturate16(mean_new_i);
    mean_new_q_s5 <= saturate16(mean_new_q);
  end

  // STAGE 6: CLAMP AND STEP FROM THE OLD VALUES
  logic [15:0]        var_clamped;
  logic [31:0]        mean_clamped;
  logic signed [16:0] step_var_s6;
  logic signed [16:0] step_i_s6;
  logic signed [16:0] step_q_s6;

  always_comb begin
    if (clamp_pipe[5] || var_new_s5 < V_FLOOR) begin
      var_clamped = V_FLOOR;
      mean_clamped = mean_short_pipe[5];
    end else begin
      var_clamped = var_new_s5;
      mean_clamped = {mean_new_q_s5, mean_new_i_s5};
    end
  end

  always_ff @(posedge clk) begin
    step_var_s6 <= $signed({1'b0, var_clamped}) - $signed({1'b0, cavity_pipe[5][47:32]});
    step_i_s6 <= 17'($signed(mean_clamped[15:0])) - 17'($signed(cavity_pipe[5][15:0]));
    step_q_s6 <= 17'($signed(mean_clamped[31:16])) - 17'($signed(cavity_pipe[5][31:16]));
  end

  // STAGES 7-8: DAMPING
  // The damping factor is used at 1/64: bits 14:9, or 64 from 1.0 on.
  logic [6:0] beta;

  always_ff @(posedge clk) begin
    beta <= (damping >= DAMPING_ONE) ? 7'd64 : {1'b0, damping[14:9]};
  end

  logic signed [16:0] damp_var_low;
  logic signed [16:0] damp_var_high;
  logic signed [16:0] damp_i_low;
  logic signed [16:0] damp_i_high;
  logic signed [16:0] damp_q_low;
  logic signed [16:0] damp_q_high;

  mult_partial #(.A_WIDTH(8), .B_WIDTH(17)) u_damp_var (
    .clk(clk), .a($signed({1'b0, beta})), .b(step_var_s6), .low(damp_var_low), .high(damp_var_high)
  );

  mult_partial #(.A_WIDTH(8), .B_WIDTH(17)) u_damp_i (
    .clk(clk), .a($signed({1'b0, beta})), .b(step_i_s6), .low(damp_i_low), .high(damp_i_high)
  );

  mult_partial #(.A_WIDTH(8), .B_WIDTH(17)) u_damp_q (
    .clk(clk), .a($signed({1'b0, beta})), .b(step_q_s6), .low(damp_q_low), .high(damp_q_high)
  );

  // The damped value lies between the old and the new one, so it needs no saturation.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [24:0] damped_var;
  logic signed [24:0] damped_i;
  logic signed [24:0] damped_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [47:0]        cavity_s8;

  always_comb begin
    damped_var = 25'($signed({1'b0, cavity_pipe[7][47:32]})) + ((25'(damp_var_low) + (25'(damp_var_high) <<< 8) + 25'sd32) >>> 6);
    damped_i = 25'($signed(cavity_pipe[7][15:0])) + ((25'(damp_i_low) + (25'(damp_i_high) <<< 8) + 25'sd32) >>> 6);
    damped_q = 25'($signed(cavity_pipe[7][31:16])) + ((25'(damp_q_low) + (25'(damp_q_high) <<< 8) + 25'sd32) >>> 6);
  end

  always_ff @(posedge clk) begin
    cavity_s8 <= {damped_var[15:0], damped_q[15:0], damped_i[15:0]};
  end

  assign out_cavity = {16'd0, cavity_s8};
  assign out_var_term = cavity_s8[47:32];
  assign out_valid = valid_pipe[CAVITY_STAGES];

endmodule
