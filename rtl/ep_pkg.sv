// Latencies, widths, tables and pass constants of the EP arithmetic.
package ep_pkg;

  // LATENCIES
  localparam int SOLVE_LATENCY = 11;
  localparam int MM_STAGES = 15;
  localparam int CAVITY_STAGES = 8;
  localparam int MM_LATENCY = MM_STAGES + CAVITY_STAGES;
  localparam int LLR_LATENCY = 11;

  // SUMS OF A PASS
  localparam int SUM_WIDTH = 27;                  // 1,536 terms of 16 bits
  localparam logic [15:0] V0 = 16'd43520;         // 170 squared units

  // PASS Y CONSTANTS
  typedef struct packed {
    logic [13:0] gain;      // vbar / (vbar - nu), Q6.8
    logic [13:0] curve;     // metric curvature, 128 log2(e) / ve in 1/32 bit
    logic [22:0] inv_ve;    // 2**24 / ve
  } ep_pass_t;

  // SCALAR LIMITS
  localparam logic [15:0] VBAR_MIN = 16'd8;
  localparam logic [15:0] NU_MIN = 16'd4;
  localparam logic [13:0] GAIN_MAX = 14'h3FFF;
  localparam logic [15:0] S2_FLOOR = 16'd1;
  localparam logic [15:0] V_FLOOR = 16'd1;
  localparam logic [7:0]  RATIO_CLAMP = 8'd192;    // s2 / ve of 3/4 at 2**8
  localparam logic [15:0] DAMPING_ONE = 16'h8000;

  // Point weight round(255 * 2**(-d/8)) at distance d, in 1/8 of a bit
  localparam logic [63:0][7:0] EXP_WEIGHT = {
    8'd1, 8'd1, 8'd1, 8'd1, 8'd2, 8'd2, 8'd2, 8'd2, 8'd2, 8'd2, 8'd3, 8'd3, 8'd3, 8'd3, 8'd4, 8'd4,
    8'd4, 8'd5, 8'd5, 8'd6, 8'd6, 8'd7, 8'd7, 8'd8, 8'd9, 8'd9, 8'd10, 8'd11, 8'd12, 8'd13, 8'd15, 8'd16,
    8'd17, 8'd19, 8'd21, 8'd23, 8'd25, 8'd27, 8'd29, 8'd32, 8'd35, 8'd38, 8'd41, 8'd45, 8'd49, 8'd54, 8'd58, 8'd64,
    8'd70, 8'd76, 8'd83, 8'd90, 8'd98, 8'd107, 8'd117, 8'd128, 8'd139, 8'd152, 8'd165, 8'd180, 8'd197, 8'd214, 8'd234, 8'd255
  };

  // Reciprocal round(2**17 / (128 + i + 0.5)) of a mantissa 128 + i
  function automatic logic [127:0][9:0] reciprocal_table();
    logic [127:0][9:0] entries;
    for (int i = 0; i < 128; i++) begin
      entries[i] = 10'((64'd524288 + 64'(257 + 2 * i)) / 64'(2 * (257 + 2 * i)));
    end
    return entries;
  endfunction

  localparam logic [127:0][9:0] RECIPROCAL = reciprocal_table();

  // Reciprocal round(512 / (1 - (i + 0.5) / 256)) of the complement of a
  // ratio in [i/256, (i+1)/256). Ratios from 3/4 on are clamped, and their
  // entries hold 512.
  function automatic logic [255:0][10:0] gap_reciprocal_table();
    logic [255:0][10:0] entries;
    for (int i = 0; i < 256; i++) begin
      entries[i] = (i < 192) ? 11'((64'd524288 + 64'(511 - 2 * i)) / 64'(2 * (511 - 2 * i))) : 11'd512;
    end
    return entries;
  endfunction

  localparam logic [255:0][10:0] GAP_RECIPROCAL = gap_reciprocal_table();

  // Gray label of PAM point -15 + 2i, MSB first
  localparam logic [15:0][3:0] POINT_LABEL = {
    4'b0111, 4'b0110, 4'b0100, 4'b0101, 4'b0001, 4'b0000, 4'b0010, 4'b0011,
    4'b1011, 4'b1010, 4'b1000, 4'b1001, 4'b1101, 4'b1100, 4'b1110, 4'b1111
  };

endpackage
