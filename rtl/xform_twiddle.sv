// Twiddle W_M^e from a binary angle, seven cycles.
module xform_twiddle (
  input  logic        clk,
  input  logic [10:0] exponent,
  input  logic [31:0] angle_step,    // round(2^32 / M)
  input  logic        inverse,
  input  logic        scaled,        // give the scale factor instead, fixed for a pass
  input  logic [31:0] scale,
  output logic [31:0] twiddle,       // re in 31:16, im in 15:0, Q2.14
  output logic [31:0] twiddle_copy   // the same, for half of the products
);

  import xform_pkg::*;

  // ANGLE
  // The angle step is fixed for a pass, and a local copy keeps its fanout
  // off the multiplies. The product is split on the exponent and the step
  // so that a stage holds one 6x16 multiply, and only bits below 2^32 are kept.
  logic [31:0] step;
  logic [21:0] lo_lo;
  logic [20:0] hi_lo;
  logic [15:0] lo_hi;
  logic [9:0]  hi_hi;
  logic        inverse_1;

  always_ff @(posedge clk) begin
    step      <= angle_step;
    lo_lo     <= exponent[5:0] * step[15:0];
    hi_lo     <= exponent[10:6] * step[15:0];
    lo_hi     <= 16'(exponent[5:0] * step[31:16]);
    hi_hi     <= 10'(exponent[10:6] * step[25:16]);
    inverse_1 <= inverse;
  end

  logic [31:8] phase;
  logic        inverse_2;

  always_ff @(posedge clk) begin
    phase     <= 24'((32'(lo_lo) + (32'(hi_lo) << 6) + {lo_hi, 16'd0} + {hi_hi, 22'd0}) >> 8);
    inverse_2 <= inverse_1;
  end

  // OCTANT FOLD
  logic [28:8]        folded;
  logic signed [13:0] offset;
  logic [2:0]         octant_3;
  logic [6:0]         index_3;
  logic signed [16:0] theta_3;
  logic               inverse_3;
  assign folded = phase[29] ? ~phase[28:8] : phase[28:8];
  assign offset = 14'(folded[21:8]) - 14'sd8192;

  always_ff @(posedge clk) begin
    octant_3  <= phase[31:29];
    index_3   <= folded[28:22];
    theta_3   <= 17'((32'(offset) * 32'sd25736) >>> 12);
    inverse_3 <= inverse_2;
  end

  // COARSE TABLE
  logic [17:0]        cos_4;
  logic [17:0]        sin_4;
  logic signed [16:0] theta_4;
  logic [2:0]         octant_4;
  logic               inverse_4;

  always_ff @(posedge clk) begin
    {cos_4, sin_4} <= coarse_entry(index_3);
    theta_4        <= theta_3;
    octant_4       <= octant_3;
    inverse_4      <= inverse_3;
  end

  // CORRECTION PRODUCTS
  // theta is split on its low byte so that a stage holds one 18x9 multiply.
  logic signed [27:0] sin_hi;
  logic signed [27:0] sin_lo;
  logic signed [27:0] cos_hi;
  logic signed [27:0] cos_lo;
  logic [17:0]        cos_5;
  logic [17:0]        sin_5;
  logic [2:0]         octant_5;
  logic               inverse_5;

  always_ff @(posedge clk) begin
    sin_hi    <= $signed({1'b0, sin_4}) * $signed(theta_4[16:8]);
    sin_lo    <= $signed({1'b0, sin_4}) * $signed({1'b0, theta_4[7:0]});
    cos_hi    <= $signed({1'b0, cos_4}) * $signed(theta_4[16:8]);
    cos_lo    <= $signed({1'b0, cos_4}) * $signed({1'b0, theta_4[7:0]});
    cos_5     <= cos_4;
    sin_5     <= sin_4;
    octant_5  <= octant_4;
    inverse_5 <= inverse_4;
  end

  logic signed [36:0] sin_theta;
  logic signed [36:0] cos_theta;
  logic signed [19:0] c_6;
  logic signed [19:0] s_6;
  logic [2:0]         octant_6;
  logic               inverse_6;
  assign sin_theta = (37'(sin_hi) <<< 8) + 37'(sin_lo) + 37'sd8388608;
  assign cos_theta = (37'(cos_hi) <<< 8) + 37'(cos_lo) + 37'sd8388608;

  always_ff @(posedge clk) begin
    c_6       <= 20'(cos_5) - 20'(sin_theta >>> 24);
    s_6       <= 20'(sin_5) + 20'(cos_theta >>> 24);
    octant_6  <= octant_5;
    inverse_6 <= inverse_5;
  end

  // UNFOLD AND ROUND
  logic signed [19:0] cos_a;
  logic signed [19:0] sin_a;
  logic signed [15:0] cos_q;
  logic signed [15:0] sin_q;

  always_comb begin
    case (octant_6)
      3'd0: begin
        cos_a = c_6;
        sin_a = s_6;
      end
      3'd1: begin
        cos_a = s_6;
        sin_a = c_6;
      end
      3'd2: begin
        cos_a = -s_6;
        sin_a = c_6;
      end
      3'd3: begin
        cos_a = -c_6;
        sin_a = s_6;
      end
      3'd4: begin
        cos_a = -c_6;
        sin_a = -s_6;
      end
      3'd5: begin
        cos_a = -s_6;
        sin_a = -c_6;
      end
      3'd6: begin
        cos_a = s_6;
        sin_a = -c_6;
      end
      default: begin
        cos_a = c_6;
        sin_a = -s_6;
      end
    endcase
    cos_q = 16'((cos_a + 20'sd4) >>> 3);
    sin_q = 16'((sin_a + 20'sd4) >>> 3);
  end

  always_ff @(posedge clk) begin
    twiddle      <= scaled ? scale : {cos_q, inverse_6 ? sin_q : -sin_q};
    twiddle_copy <= scaled ? scale : {cos_q, inverse_6 ? sin_q : -sin_q};
  end

endmodule
