// Maximum-ratio combining of four antennas into one observation and gain.
module combiner #(
  parameter int SIDE = 4
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            beat_valid,
  input  logic            beat_estimate,   // channel estimate beat, else received sample
  input  logic [127:0]    beat_data,
  input  logic [SIDE-1:0] beat_side,
  output logic            obs_valid,
  output logic [63:0]     obs_data,
  output logic [SIDE-1:0] obs_side
);

  localparam int ANTENNAS = 4;
  localparam int SHIFT = 18;
  localparam logic signed [34:0] HALF = 35'sd1 <<< (SHIFT - 1);

  // CHANNEL ESTIMATE HOLD
  logic signed [15:0] beat_i [ANTENNAS];
  logic signed [15:0] beat_q [ANTENNAS];
  logic signed [15:0] hold_i [ANTENNAS];
  logic signed [15:0] hold_q [ANTENNAS];

  always_comb begin
    for (int a = 0; a < ANTENNAS; a++) begin
      beat_i[a] = beat_data[32*a +: 16];
      beat_q[a] = beat_data[32*a+16 +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_estimate) begin
      for (int a = 0; a < ANTENNAS; a++) begin
        hold_i[a] <= beat_i[a];
        hold_q[a] <= beat_q[a];
      end
    end
  end

  // INPUT REGISTER
  // The beat arrives from the west edge. Its operands are selected and registered here,
  // so that the multipliers start from flops and not from the wide select.
  logic               in_valid;
  logic               in_estimate;
  logic [SIDE-1:0]    in_side;
  logic signed [15:0] in_i     [ANTENNAS];
  logic signed [15:0] in_q     [ANTENNAS];
  logic signed [15:0] square_i [ANTENNAS];   // h on estimate beats, else the held h
  logic signed [15:0] square_q [ANTENNAS];

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_estimate <= beat_estimate;
    in_side <= beat_side;
    for (int a = 0; a < ANTENNAS; a++) begin
      in_i[a] <= beat_i[a];
      in_q[a] <= beat_q[a];
      square_i[a] <= beat_estimate ? beat_i[a] : hold_i[a];
      square_q[a] <= beat_estimate ? beat_q[a] : hold_q[a];
    end
  end

  // PIPELINE CONTROL
  logic            valid   [1:6];
  logic            estimate [1:6];
  logic [SIDE-1:0] side    [1:6];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 1; s <= 6; s++) begin
        valid[s] <= 1'b0;
      end
    end else begin
      valid[1] <= in_valid;
      for (int s = 2; s <= 6; s++) begin
        valid[s] <= valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    estimate[1] <= in_estimate;
    side[1] <= in_side;
    for (int s = 2; s <= 6; s++) begin
      estimate[s] <= estimate[s-1];
      side[s] <= side[s-1];
    end
  end

  // OPERANDS
  // Estimate beats square h on products 0 and 1; sample beats form conj(h)*y on all four.
  logic signed [15:0] left  [ANTENNAS][4];
  logic signed [15:0] right [ANTENNAS][4];

  always_comb begin
    for (int a = 0; a < ANTENNAS; a++) begin
      left[a][0] = square_i[a];
      right[a][0] = in_i[a];
      left[a][1] = square_q[a];
      right[a][1] = in_q[a];
      left[a][2] = hold_i[a];
      right[a][2] = in_q[a];
      left[a][3] = hold_q[a];
      right[a][3] = in_i[a];
    end
  end

  // MULTIPLY, FIRST STAGE
  // Split the left operand into four nibbles, the top one signed and the others unsigned.
  logic signed [20:0] partial_nibble [ANTENNAS][4][4];

  always_ff @(posedge clk) begin
    for (int a = 0; a < ANTENNAS; a++) begin
      for (int p = 0; p < 4; p++) begin
        for (int n = 0; n < 3; n++) begin
          partial_nibble[a][p][n] <= $signed({17'd0, left[a][p][4*n +: 4]}) * 21'(right[a][p]);
        end
        partial_nibble[a][p][3] <= 21'($signed(left[a][p][15:12])) * 21'(right[a][p]);
      end
    end
  end

  // MULTIPLY, SECOND STAGE
  logic signed [24:0] partial_low  [ANTENNAS][4];
  logic signed [23:0] partial_high [ANTENNAS][4];

  always_ff @(posedge clk) begin
    for (int a = 0; a < ANTENNAS; a++) begin
      for (int p = 0; p < 4; p++) begin
        partial_low[a][p] <= {partial_nibble[a][p][1], 4'd0} + 25'(partial_nibble[a][p][0]);
        partial_high[a][p] <= {partial_nibble[a][p][3][19:0], 4'd0} + 24'(partial_nibble[a][p][2]);
      end
    end
  end

  // MULTIPLY, THIRD STAGE
  logic signed [31:0] product [ANTENNAS][4];

  always_ff @(posedge clk) begin
    for (int a = 0; a < ANTENNAS; a++) begin
      for (int p = 0; p < 4; p++) begin
        product[a][p] <= {partial_high[a][p], 8'd0} + 32'(partial_low[a][p]);
      end
    end
  end

  // PER ANTENNA
  logic signed [32:0] antenna_real [ANTENNAS];
  logic signed [32:0] antenna_imag [ANTENNAS];

  always_ff @(posedge clk) begin
    for (int a = 0; a < ANTENNAS; a++) begin
      antenna_real[a] <= 33'(product[a][0]) + 33'(product[a][1]);
      antenna_imag[a] <= 33'(product[a][2]) - 33'(product[a][3]);
    end
  end

  // PAIR SUMS
  logic signed [33:0] pair_real [2];
  logic signed [33:0] pair_imag [2];

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      pair_real[h] <= 34'(antenna_real[2*h]) + 34'(antenna_real[2*h+1]);
      pair_imag[h] <= 34'(antenna_imag[2*h]) + 34'(antenna_imag[2*h+1]);
    end
  end

  // TOTAL, ROUND AND SHIFT
  logic signed [34:0] total_real;
  logic signed [34:0] total_imag;
  logic signed [16:0] shifted_real;
  logic signed [16:0] shifted_imag;

  assign total_real = 35'(pair_real[0]) + 35'(pair_real[1]) + HALF;
  assign total_imag = 35'(pair_imag[0]) + 35'(pair_imag[1]) + HALF;

  always_ff @(posedge clk) begin
    shifted_real <= 17'(total_real >>> SHIFT);
    shifted_imag <= 17'(total_imag >>> SHIFT);
  end

  // SATURATE
  logic [15:0] z_i;
  logic [15:0] z_q;
  logic [15:0] gain_hold;

  always_comb begin
    z_i = shifted_real[15:0];
    z_q = shifted_imag[15:0];
    if (shifted_real[16] != shifted_real[15]) begin
      z_i = shifted_real[16] ? 16'h8000 : 16'h7FFF;
    end
    if (shifted_imag[16] != shifted_imag[15]) begin
      z_q = shifted_imag[16] ? 16'h8000 : 16'h7FFF;
    end
  end

  // The gain never exceeds 32768 (every component at -1.0), so it needs no saturation.
  always_ff @(posedge clk) begin
    if (valid[6] && estimate[6]) begin
      gain_hold <= shifted_real[15:0];
    end
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    if (reset) begin
      obs_valid <= 1'b0;
    end else begin
      obs_valid <= valid[6] && !estimate[6];
    end
  end

  always_ff @(posedge clk) begin
    if (valid[6] && !estimate[6]) begin
      obs_data <= {16'd0, gain_hold, z_q, z_i};
      obs_side <= side[6];
    end
  end

endmodule
