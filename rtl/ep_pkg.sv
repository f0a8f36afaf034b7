// Latencies, widths, tables and pass constants of the EP arithmetic.
package ep_pkg;

  // LATENCIES
  localparam int SOLVE_LATENCY = 12;
  localparam int MM_STAGES = 16;
  localparam int CAVITY_STAGES = 18;
  localparam int MM_LATENCY = MM_STAGES + CAVITY_STAGES;
  localparam int LLR_LATENCY = 9;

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

  // Point weight round(255 * 2**(-d/8)) at distance d, in 1/8 of a bit
  localparam logic [63:0][7:0] EXP_WEIGHT = {
    8'd1, 8'd1, 8'd1, 8'd1, 8'd2, 8'd2, 8'd2, 8'd2, 8'd2, 8'd2, 8'd3, 8'd3, 8'd3, 8'd3, 8'd4, 8'd4,
    8'd4, 8'd5, 8'd5, 8'd6, 8'd6, 8'd7, 8'd7, 8'd8, 8'd9, 8'd9, 8'd10, 8'd11, 8'd12, 8'd13, 8'd15, 8'd16,
    8'd17, 8'd19, 8'd21, 8'd23, 8'd25, 8'd27, 8'd29, 8'd32, 8'd35, 8'd38, 8'd41, 8'd45, 8'd49, 8'd54, 8'd58, 8'd64,
    8'd70, 8'd76, 8'd83, 8'd90, 8'd98, 8'd107, 8'd117, 8'd128, 8'd139, 8'd152, 8'd165, 8'd180, 8'd197, 8'd214, 8'd234, 8'd255
  };

  // Reciprocal round(2**20 / (256 + i + 0.5)) of a 9-bit mantissa 256 + i
  localparam logic [255:0][11:0] RECIPROCAL = {
    12'd2050, 12'd2054, 12'd2058, 12'd2062, 12'd2066, 12'd2070, 12'd2074, 12'd2078, 12'd2083, 12'd2087, 12'd2091, 12'd2095,
    12'd2099, 12'd2103, 12'd2108, 12'd2112, 12'd2116, 12'd2120, 12'd2125, 12'd2129, 12'd2133, 12'd2138, 12'd2142, 12'd2147,
    12'd2151, 12'd2155, 12'd2160, 12'd2164, 12'd2169, 12'd2173, 12'd2178, 12'd2182, 12'd2187, 12'd2191, 12'd2196, 12'd2201,
    12'd2205, 12'd2210, 12'd2215, 12'd2219, 12'd2224, 12'd2229, 12'd2233, 12'd2238, 12'd2243, 12'd2248, 12'd2253, 12'd2257,
    12'd2262, 12'd2267, 12'd2272, 12'd2277, 12'd2282, 12'd2287, 12'd2292, 12'd2297, 12'd2302, 12'd2307, 12'd2312, 12'd2317,
    12'd2322, 12'd2328, 12'd2333, 12'd2338, 12'd2343, 12'd2348, 12'd2354, 12'd2359, 12'd2364, 12'd2370, 12'd2375, 12'd2380,
    12'd2386, 12'd2391, 12'd2397, 12'd2402, 12'd2408, 12'd2413, 12'd2419, 12'd2424, 12'd2430, 12'd2436, 12'd2441, 12'd2447,
    12'd2453, 12'd2459, 12'd2464, 12'd2470, 12'd2476, 12'd2482, 12'd2488, 12'd2494, 12'd2500, 12'd2506, 12'd2512, 12'd2518,
    12'd2524, 12'd2530, 12'd2536, 12'd2542, 12'd2548, 12'd2554, 12'd2561, 12'd2567, 12'd2573, 12'd2580, 12'd2586, 12'd2592,
    12'd2599, 12'd2605, 12'd2612, 12'd2618, 12'd2625, 12'd2631, 12'd2638, 12'd2645, 12'd2651, 12'd2658, 12'd2665, 12'd2672,
    12'd2678, 12'd2685, 12'd2692, 12'd2699, 12'd2706, 12'd2713, 12'd2720, 12'd2727, 12'd2734, 12'd2741, 12'd2749, 12'd2756,
    12'd2763, 12'd2770, 12'd2778, 12'd2785, 12'd2792, 12'd2800, 12'd2807, 12'd2815, 12'd2823, 12'd2830, 12'd2838, 12'd2846,
    12'd2853, 12'd2861, 12'd2869, 12'd2877, 12'd2885, 12'd2893, 12'd2901, 12'd2909, 12'd2917, 12'd2925, 12'd2933, 12'd2941,
    12'd2950, 12'd2958, 12'd2966, 12'd2975, 12'd2983, 12'd2992, 12'd3000, 12'd3009, 12'd3017, 12'd3026, 12'd3035, 12'd3044,
    12'd3053, 12'd3062, 12'd3071, 12'd3080, 12'd3089, 12'd3098, 12'd3107, 12'd3116, 12'd3125, 12'd3135, 12'd3144, 12'd3154,
    12'd3163, 12'd3173, 12'd3182, 12'd3192, 12'd3202, 12'd3212, 12'd3221, 12'd3231, 12'd3241, 12'd3251, 12'd3262, 12'd3272,
    12'd3282, 12'd3292, 12'd3303, 12'd3313, 12'd3324, 12'd3334, 12'd3345, 12'd3355, 12'd3366, 12'd3377, 12'd3388, 12'd3399,
    12'd3410, 12'd3421, 12'd3432, 12'd3444, 12'd3455, 12'd3466, 12'd3478, 12'd3489, 12'd3501, 12'd3513, 12'd3525, 12'd3537,
    12'd3548, 12'd3561, 12'd3573, 12'd3585, 12'd3597, 12'd3610, 12'd3622, 12'd3635, 12'd3647, 12'd3660, 12'd3673, 12'd3686,
    12'd3699, 12'd3712, 12'd3725, 12'd3738, 12'd3752, 12'd3765, 12'd3779, 12'd3792, 12'd3806, 12'd3820, 12'd3834, 12'd3848,
    12'd3862, 12'd3876, 12'd3891, 12'd3905, 12'd3920, 12'd3935, 12'd3949, 12'd3964, 12'd3979, 12'd3995, 12'd4010, 12'd4025,
    12'd4041, 12'd4056, 12'd4072, 12'd4088
  };

  // Gray label of PAM point -15 + 2i, MSB first
  localparam logic [15:0][3:0] POINT_LABEL = {
    4'b0111, 4'b0110, 4'b0100, 4'b0101, 4'b0001, 4'b0000, 4'b0010, 4'b0011,
    4'b1011, 4'b1010, 4'b1000, 4'b1001, 4'b1101, 4'b1100, 4'b1110, 4'b1111
  };

endpackage
