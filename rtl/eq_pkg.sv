// Shared engine constants and pass codes.
package eq_pkg;

  // PASS CODES
  typedef enum logic [2:0] {
    PASS_LOAD   = 3'd0,   // observations in, stores initialised
    PASS_X      = 3'd1,   // last forward pair, solve, first inverse pair
    PASS_I      = 3'd2,   // middle inverse pair
    PASS_Y      = 3'd3,   // last inverse pair, moment matching, first forward pair
    PASS_YFINAL = 3'd4,   // last inverse pair, extrinsic LLRs into the transform buffer
    PASS_F      = 3'd5,   // middle forward pair
    PASS_OUT    = 3'd6    // LLR set out in symbol order
  } pass_kind_t;

  // PRIOR READ
  // Request inside the engine to data inside the engine: output register,
  // four cycles between the pins, input register.
  localparam int PRIOR_LATENCY = 6;

  // CONFIGURATION READ
  localparam int CFG_READ_LATENCY = 2;   // at the partition pins

endpackage
