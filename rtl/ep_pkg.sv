// Latencies, widths, tables and pass constants of the EP arithmetic.
package ep_pkg;

  // LATENCIES
  localparam int SOLVE_LATENCY = 12;
  localparam int MM_STAGES = 15;
  localparam int CAVITY_STAGES = 18;
  localparam int MM_LATENCY = MM_STAGES + CAVITY_STAGES;
  localparam int LLR_LATENCY = 7;

  // SUMS OF A PASS
  localparam int SUM_WIDTH = 27;                  // 1,536 terms of 16 bits
  localparam logic [15:0] V0 = 16'd43520;         // 170 squared units

  // PASS Y CONSTANTS
  typedef struct packed {
    logic [19:0] coef_x;    // metric gain on the sample, K_A / nu
    logic [19:0] coef_mu;   // metric gain on the cavity mean, K_A / vbar
    logic [15:0] quad;      // quadratic metric gain, K_G / ve
    logic [22:0] inv_ve;    // 2**24 / ve
  } ep_pass_t;

  // SCALAR LIMITS
  localparam logic [15:0] VBAR_MIN = 16'd8;
  localparam logic [15:0] NU_MIN = 16'd4;
  localparam logic [15:0] S2_FLOOR = 16'd1;
  localparam logic [15:0] V_FLOOR = 16'd1;
  localparam logic [15:0] DAMPING_ONE = 16'h8000;

  // Reciprocal seeds round(2**25 / x) at the middle of each of the 128
  // intervals of a mantissa in [2**15, 2**16).
  function automatic logic [127:0][9:0] seed_table();
    logic [127:0][9:0] entries;
    for (int i = 0; i < 128; i++) begin
      entries[i] = 10'((64'd67108864 + 64'(32768 + 256 * i + 128)) / 64'(2 * (32768 + 256 * i + 128)));
    end
    return entries;
  endfunction

  localparam logic [127:0][9:0] SEED = seed_table();

  // round(32768 * 2**(-j/16))
  localparam logic [15:0][15:0] EXP_FRACTION = {
    16'd17109, 16'd17867, 16'd18658, 16'd19484, 16'd20347, 16'd21247, 16'd22188, 16'd23170,
    16'd24196, 16'd25268, 16'd26386, 16'd27554, 16'd28774, 16'd30048, 16'd31379, 16'd32768
  };

  // Gray label of PAM point -15 + 2i, MSB first
  localparam logic [15:0][3:0] POINT_LABEL = {
    4'b0111, 4'b0110, 4'b0100, 4'b0101, 4'b0001, 4'b0000, 4'b0010, 4'b0011,
    4'b1011, 4'b1010, 4'b1000, 4'b1001, 4'b1101, 4'b1100, 4'b1110, 4'b1111
  };

endpackage
