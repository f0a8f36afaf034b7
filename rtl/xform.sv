// Slot engine: memories, stage pairs and address generation of every pass.
module xform #(
  parameter int LANES = 2,
  parameter int SLOT = 0,
  parameter int SOLVE_LATENCY = 16,
  parameter int MM_LATENCY = 38
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        pass_start,
  input  eq_pkg::pass_kind_t          pass_kind,
  input  logic [10:0]                 size_m,
  output logic                        pass_done,
  input  logic                        load_valid,
  input  logic [63:0]                 load_data,
  input  logic                        load_last,
  output logic [LANES-1:0]            solve_valid,
  output logic [LANES-1:0][31:0]      solve_tone,
  output logic [LANES-1:0][63:0]      solve_obs,
  input  logic [LANES-1:0]            solved_valid,
  input  logic [LANES-1:0][31:0]      solved_tone,
  output logic [LANES-1:0]            mm_valid,
  output logic [LANES-1:0][31:0]      mm_sample,
  output logic [LANES-1:0][63:0]      mm_cavity,
  output logic                        prior_rd_en,
  output logic [10:0]                 prior_rd_addr,
  input  logic [LANES-1:0]            mm_ret_valid,
  input  logic [LANES-1:0][63:0]      mm_ret_cavity,
  input  logic [LANES-1:0][31:0]      mm_ret_llr,
  output logic                        llr_valid,
  output logic [63:0]                 llr_data,
  output logic                        llr_last,
  input  logic                        llr_ready
);

  import eq_pkg::*;
  import xform_pkg::*;

  // The schedules and the bank plans are built for two lanes.
  if (LANES != 2) begin : g_lanes_check
    $error("xform supports LANES = 2 only");
  end

  // With no plan for MM_LATENCY but one for the next latency, the results of
  // moment matching are registered once more and that plan is used.
  localparam int MM_EFFECTIVE = mm_effective(SOLVE_LATENCY, MM_LATENCY);
  localparam int PLAN = plan_set(SOLVE_LATENCY, MM_EFFECTIVE);
  if (PLAN < 0) begin : g_plan_check
    $error("xform has no bank plan for these latencies");
  end

  localparam int CAVITY_PAD = ((MM_EFFECTIVE + 1) % 3 == 0) ? 1 : 0;

  // HELPERS
  // Exact for x below 768.
  function automatic logic [9:0] div3(input logic [9:0] x);
    return 10'((21'(x) * 21'd683) >> 11);
  endfunction

  function automatic logic [1:0] mod3(input logic [9:0] x);
    logic [9:0] q;
    q = div3(x);
    return 2'(x - 10'(q * 3));
  endfunction

  // MOMENT-MATCHING RESULTS
  logic [LANES-1:0]       ret_valid;
  logic [LANES-1:0][63:0] ret_cavity;
  logic [LANES-1:0][31:0] ret_llr;

  if (MM_EFFECTIVE > MM_LATENCY) begin : g_mm_delay
    always_ff @(posedge clk) begin
      ret_valid  <= rst ? '0 : mm_ret_valid;
      ret_cavity <= mm_ret_cavity;
      ret_llr    <= mm_ret_llr;
    end
  end else begin : g_mm_direct
    assign ret_valid  = mm_ret_valid;
    assign ret_cavity = mm_ret_cavity;
    assign ret_llr    = mm_ret_llr;
  end

  // PASS STATE
  size_cfg_t   cfg;
  pass_kind_t  kind;
  logic [10:0] m;
  logic [11:0] tick;
  logic        running;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg     <= '0;
      kind    <= PASS_LOAD;
      m       <= '0;
      tick    <= '0;
      running <= 1'b0;
    end else begin
      if (pass_start) begin
        cfg     <= size_config(size_m, 2'(PLAN));
        kind    <= pass_kind;
        m       <= size_m;
        tick    <= '0;
        running <= 1'b1;
      end else begin
        if (pass_done) begin
          running <= 1'b0;
        end
        if (running) begin
          tick <= tick + 12'd1;
        end
      end
    end
  end

  logic is_x;
  logic is_y;
  logic is_yfinal;
  logic is_fi;
  logic is_load;
  logic is_out;

  always_ff @(posedge clk) begin
    if (rst) begin
      is_x      <= 1'b0;
      is_y      <= 1'b0;
      is_yfinal <= 1'b0;
      is_fi     <= 1'b0;
      is_load   <= 1'b1;
      is_out    <= 1'b0;
    end else if (pass_start) begin
      is_x      <= (pass_kind == PASS_X);
      is_y      <= (pass_kind == PASS_Y);
      is_yfinal <= (pass_kind == PASS_YFINAL);
      is_fi     <= (pass_kind == PASS_I) | (pass_kind == PASS_F);
      is_load   <= (pass_kind == PASS_LOAD);
      is_out    <= (pass_kind == PASS_OUT);
    end
  end

  // GEOMETRY
  logic [4:0]  g1;
  logic [4:0]  g2;
  logic [4:0]  g3;
  logic        three_pairs;
  logic [2:0]  quarters;
  logic [9:0]  span;            // G2 * G3, positions per first-pair step
  logic [8:0]  span_words;
  logic [8:0]  pairs;
  logic        lone;
  logic [5:0]  pair_lat_1;
  logic [5:0]  pair_lat_2;
  logic [5:0]  pair_lat_3;
  assign g1          = cfg.g1;
  assign g2          = cfg.g2;
  assign g3          = cfg.g3;
  assign three_pairs = cfg.three_pairs;
  assign quarters    = g3[4:2];
  assign span        = {cfg.span_words[7:0], 2'b00};
  assign span_words  = cfg.span_words;
  assign pairs       = cfg.pairs;
  assign lone        = cfg.lone;
  localparam int PAIR_OVERHEAD = 2 * TWIDDLE_LATENCY + 2 * STAGE_LATENCY - 1;
  assign pair_lat_1  = 6'(g1) + 6'(PAIR_OVERHEAD);
  assign pair_lat_2  = 6'(g2) + 6'(PAIR_OVERHEAD);
  assign pair_lat_3  = 6'(g3) + 6'(PAIR_OVERHEAD);

  logic read_region;
  logic write_region;
  assign read_region  = is_fi | ((is_y | is_yfinal) & ~three_pairs);
  assign write_region = ~read_region;

  // OFFSETS
  // Stream start ticks. The exponent stream starts at 0, the reads LEAD later,
  // so that a twiddle meets its sample at the pair input.
  logic [11:0] to_solve;
  logic [11:0] ring_read;
  logic [11:0] out_write;
  logic [11:0] mm_offset;
  logic [11:0] hold_offset;
  logic [1:0]  out_pad;
  assign to_solve    = 12'(READ_LATENCY + 1) + 12'(pair_lat_3);
  assign ring_read   = to_solve + 12'(SOLVE_LATENCY) + 12'(2 * cfg.ring);
  assign out_pad     = 2'(2'd2 - 2'(ring_read + 12'd6 + 12'(pair_lat_3)));
  assign out_write   = ring_read + 12'd6 + 12'(pair_lat_3) + 12'(out_pad);
  assign mm_offset   = 12'(READ_LATENCY) + 12'(pair_lat_1);
  assign hold_offset = mm_offset + 12'(MM_EFFECTIVE) + (is_y ? 12'(pair_lat_1) : 12'd0);

  function automatic logic at(input logic [11:0] t, input logic [11:0] offset);
    return t == offset;
  endfunction

  // SEQUENCERS
  logic [4:0] limit0;
  logic [2:0] limit1;
  logic [8:0] limit2;

  always_comb begin
    limit0 = g3;
    limit1 = 3'd1;
    limit2 = pairs;
    if (is_fi) begin
      limit0 = g2;
      limit1 = quarters;
      limit2 = 9'(g1);
    end else if (is_y | is_yfinal) begin
      limit0 = g1;
      limit1 = 3'd2;
      limit2 = 9'(span_words);
    end
  end

  localparam int STREAMS = 7;
  localparam int S_E = 0;     // twiddle exponents
  localparam int S_R = 1;     // main reads
  localparam int S_W = 2;     // main writes
  localparam int S_A = 3;     // X observation read, Y prior read
  localparam int S_B = 4;     // X ring write, Y cavity read
  localparam int S_C = 5;     // X ring read, Y cavity write
  localparam int S_H = 6;     // Y hold

  logic [11:0] offset [STREAMS];
  logic        s_valid [STREAMS];
  logic [4:0]  s_i0 [STREAMS];
  logic [2:0]  s_i1 [STREAMS];
  logic [8:0]  s_i2 [STREAMS];
  logic [9:0]  s_step [STREAMS];
  logic [1:0]  s_bank [STREAMS];      // RAM of the step, from its own counter
  logic [7:0]  s_row [STREAMS];
  logic        s_last [STREAMS];

  always_comb begin
    offset[S_E] = 12'd0;
    offset[S_R] = 12'(LEAD);
    offset[S_W] = 12'(LEAD + READ_LATENCY) + 12'(pair_lat_2) + 12'(cfg.fi_pad);
    offset[S_A] = 12'd4095;
    offset[S_B] = 12'd4095;
    offset[S_C] = 12'd4095;
    offset[S_H] = 12'd4095;
    if (is_x) begin
      offset[S_W] = 12'(LEAD) + out_write;
      offset[S_A] = 12'(LEAD) + to_solve - 12'd2;
      offset[S_B] = 12'(LEAD) + to_solve + 12'(SOLVE_LATENCY);
      offset[S_C] = 12'(LEAD) + ring_read;
    end else if (is_y | is_yfinal) begin
      offset[S_W] = 12'(LEAD) + hold_offset + (is_y ? 12'(cfg.y_pad) : 12'(cfg.yfinal_pad));
      offset[S_A] = 12'(LEAD) + mm_offset - 12'(PRIOR_LATENCY + 1);
      offset[S_B] = 12'(LEAD) + mm_offset - 12'd1;
      offset[S_C] = is_y ? 12'(LEAD) + mm_offset + 12'(MM_EFFECTIVE + CAVITY_PAD) : 12'd4095;
      offset[S_H] = 12'(LEAD) + hold_offset;
    end
  end

  // The exponent stream starts with pass_start, a cycle early, because its
  // exponents are registered on their way to the twiddle generators.
  logic stream_pass;
  logic exponent_start;
  assign stream_pass    = running & ~is_load & ~is_out;
  assign exponent_start = pass_start & (pass_kind != PASS_LOAD) & (pass_kind != PASS_OUT);

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    xform_seq u_seq (
      .clk    (clk),
      .rst    (rst),
      .start  ((s == S_E) ? exponent_start : stream_pass & at(tick, offset[s])),
      .limit0 (limit0),
      .limit1 (limit1),
      .limit2 (limit2),
      .gap    (is_yfinal ? cfg.yfinal_gap : 5'd0),
      .valid  (s_valid[s]),
      .index0 (s_i0[s]),
      .index1 (s_i1[s]),
      .index2 (s_i2[s]),
      .step      (s_step[s]),
      .step_bank (s_bank[s]),
      .step_row  (s_row[s]),
      .last      (s_last[s])
    );
  end

  // Early copies of the read, write and ring streams run PLACE_LATENCY
  // cycles ahead and feed the RAM placement pipelines.
  localparam int EARLY = 4;
  localparam int E_R = 0;
  localparam int E_W = 1;
  localparam int E_B = 2;
  localparam int E_C = 3;

  logic       e_valid [EARLY];
  logic [4:0] e_i0 [EARLY];
  logic [2:0] e_i1 [EARLY];
  logic [8:0] e_i2 [EARLY];
  logic [11:0] early_offset [EARLY];
  assign early_offset[E_R] = offset[S_R] - 12'(PLACE_LATENCY);
  assign early_offset[E_W] = offset[S_W] - 12'(PLACE_LATENCY);
  assign early_offset[E_B] = offset[S_B] - 12'(PLACE_LATENCY);
  assign early_offset[E_C] = offset[S_C] - 12'(PLACE_LATENCY);

  for (genvar s = 0; s < EARLY; s++) begin : g_early
    logic [9:0] unused_step;
    logic [1:0] unused_bank;
    logic [7:0] unused_row;
    logic       unused_last;
    xform_seq u_seq (
      .clk    (clk),
      .rst    (rst),
      .start  (stream_pass & at(tick, early_offset[s])),
      .limit0 (limit0),
      .limit1 (limit1),
      .limit2 (limit2),
      .gap    (is_yfinal ? cfg.yfinal_gap : 5'd0),
      .valid  (e_valid[s]),
      .index0 (e_i0[s]),
      .index1 (e_i1[s]),
      .index2 (e_i2[s]),
      .step      (unused_step),
      .step_bank (unused_bank),
      .step_row  (unused_row),
      .last      (unused_last)
    );
  end

  // Word of the current step of a stream: FI (f, q, j), X (l, -, pair),
  // Y (l, half, quad). X lanes give the word of group 2*pair + lane.
  function automatic logic [8:0] fi_word(input logic [4:0] f, input logic [2:0] q, input logic [8:0] j);
    return 9'(j * span_words) + 9'(f * quarters) + 9'(q);
  endfunction

  function automatic logic [8:0] x_word(input logic [8:0] pair, input logic lane, input logic [2:0] quarter);
    return 9'({pair, lane} * quarters) + 9'(quarter);
  endfunction

  function automatic logic [8:0] y_word(input logic [4:0] l, input logic [8:0] quad);
    return 9'(l * span_words) + quad;
  endfunction

  // TWIDDLE EXPONENTS
  logic [10:0] exponent [4];
  logic        exponent_inverse;
  logic [31:0] generated [4];
  logic [31:0] generated_copy [4];
  logic [31:0] scale_twiddle;
  assign scale_twiddle    = {cfg.scale, 16'd0};
  assign exponent_inverse = (kind == PASS_I) | is_y | is_yfinal;

  logic e_end0;
  logic e_end1;
  logic e_end2;
  assign e_end0 = (s_i0[S_E] == limit0 - 5'd1);
  assign e_end1 = (s_i1[S_E] == limit1 - 3'd1);
  assign e_end2 = (s_i2[S_E] == limit2 - 9'd1);

  // Position of group 2 * pair in pass X within the pair that sets its
  // twiddle factor (middle pair with three pairs, first pair with two), with
  // its high and low digits, stepped with the pairs.
  logic [2:0] x_ra;
  logic [2:0] x_rb;
  logic [4:0] x_fold;
  logic [4:0] x_high;
  logic [2:0] x_digit;
  logic [5:0] x_fold_next;
  logic [3:0] x_digit_next;
  assign x_ra         = three_pairs ? cfg.ra2 : cfg.ra1;
  assign x_rb         = three_pairs ? cfg.rb2 : cfg.rb1;
  assign x_fold_next  = 6'(x_fold) + 6'd2;
  assign x_digit_next = 4'(x_digit) + 4'd2;

  always_ff @(posedge clk) begin
    if (rst || exponent_start) begin
      x_fold  <= '0;
      x_high  <= '0;
      x_digit <= '0;
    end else if (is_x && s_valid[S_E] && e_end0) begin
      if (three_pairs && x_fold_next >= 6'(g2)) begin
        x_fold  <= 5'(x_fold_next - 6'(g2));
        x_high  <= (x_rb == 3'd1) ? 5'(x_fold_next - 6'(g2)) : 5'd0;
        x_digit <= (x_rb == 3'd1) ? 3'd0 : 3'(x_fold_next - 6'(g2));
      end else begin
        x_fold <= 5'(x_fold_next);
        if (x_rb == 3'd1) begin
          x_high <= x_high + 5'd2;
        end else if (x_digit_next >= 4'(x_rb)) begin
          x_high  <= x_high + 5'd1;
          x_digit <= 3'(x_digit_next - 4'(x_rb));
        end else begin
          x_digit <= 3'(x_digit_next);
        end
      end
    end
  end

  // Group factor of pass X: G1 * K2(f) with three pairs, K1(g) with two.
  // It is registered a cycle late after each group step, where the
  // exponent is 0 anyway.
  logic [4:0] x_reversed [2];
  logic [9:0] x_base [2];

  always_comb begin
    x_reversed[0] = x_high + 5'(x_ra * x_digit);
    if (three_pairs && x_fold + 5'd1 == g2) begin
      x_reversed[1] = '0;
    end else if (x_rb == 3'd1 || 3'(x_digit + 3'd1) == x_rb) begin
      x_reversed[1] = x_high + 5'd1;
    end else begin
      x_reversed[1] = x_high + 5'(x_ra * 3'(x_digit + 3'd1));
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      x_base[lane] <= three_pairs ? 10'(g1) * 10'(x_reversed[lane]) : 10'(x_reversed[lane]);
    end
  end

  // Digit-reversed indices of the exponent stream, stepped with it: index0
  // in passes I and Y, index2 in pass F.
  logic [2:0] inner_ra;
  logic [2:0] inner_rb;
  logic [4:0] inner_reversed;
  logic [2:0] inner_digit;
  logic [4:0] inner_high;
  logic [4:0] outer_reversed;
  logic [2:0] outer_digit;
  logic [4:0] outer_high;

  assign inner_ra = is_fi ? cfg.ra2 : cfg.ra1;
  assign inner_rb = is_fi ? cfg.rb2 : cfg.rb1;

  always_ff @(posedge clk) begin
    if (rst || exponent_start) begin
      inner_reversed <= '0;
      inner_digit    <= '0;
      inner_high     <= '0;
      outer_reversed <= '0;
      outer_digit    <= '0;
      outer_high     <= '0;
    end else if (s_valid[S_E]) begin
      if (e_end0) begin
        inner_reversed <= '0;
        inner_digit    <= '0;
        inner_high     <= '0;
      end else if (inner_digit == inner_rb - 3'd1) begin
        inner_reversed <= inner_high + 5'd1;
        inner_digit    <= '0;
        inner_high     <= inner_high + 5'd1;
      end else begin
        inner_reversed <= inner_reversed + 5'(inner_ra);
        inner_digit    <= inner_digit + 3'd1;
      end
      if (e_end0 && e_end1) begin
        if (e_end2) begin
          outer_reversed <= '0;
          outer_digit    <= '0;
          outer_high     <= '0;
        end else if (outer_digit == cfg.rb1 - 3'd1) begin
          outer_reversed <= outer_high + 5'd1;
          outer_digit    <= '0;
          outer_high     <= outer_high + 5'd1;
        end else begin
          outer_reversed <= outer_reversed + 5'(cfg.ra1);
          outer_digit    <= outer_digit + 3'd1;
        end
      end
    end
  end

  // Last-pair offset f * G3 of pass F, stepped with the exponent stream.
  logic [9:0] f_offset;

  always_ff @(posedge clk) begin
    if (rst || exponent_start) begin
      f_offset <= '0;
    end else if (s_valid[S_E]) begin
      f_offset <= (s_i0[S_E] == limit0 - 5'd1) ? 10'd0 : f_offset + 10'(g3);
    end
  end

  // Each generator has its own copy of the pass kind, set with the pass
  // flags, to keep their fanout off the exponent products.
  logic [3:0] exponent_f;
  logic [3:0] exponent_i;
  logic [3:0] exponent_x;

  always_ff @(posedge clk) begin
    if (rst) begin
      exponent_f <= '0;
      exponent_i <= '0;
      exponent_x <= '0;
    end else if (pass_start) begin
      exponent_f <= {4{pass_kind == PASS_F}};
      exponent_i <= {4{pass_kind == PASS_I}};
      exponent_x <= {4{pass_kind == PASS_X}};
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      logic [4:0]  l;
      logic [9:0]  group;
      logic [10:0] e;
      l = 5'(s_i1[S_E] * 4 + 3'(s));
      group = {s_i2[S_E][7:0], s_i1[S_E][0], 1'(s % 2)};
      if (exponent_f[s]) begin
        e = 11'(11'(outer_reversed) * (11'(f_offset) + 11'(l)));
      end else if (exponent_i[s]) begin
        e = 11'(11'(inner_reversed) * (11'(g1) * 11'(l)));
      end else if (exponent_x[s]) begin
        e = 11'(11'(x_base[s % 2]) * 11'(s_i0[S_E]));
      end else begin
        e = 11'(group * 10'(inner_reversed));
      end
      exponent[s] <= e;
    end
  end

  // The second pair scales the ring and moment-matching samples by K_M, and
  // its generators give that factor in passes X and Y.
  logic scaled_pass;
  assign scaled_pass = is_x | is_y;

  for (genvar s = 0; s < 4; s++) begin : g_twiddle
    xform_twiddle u_twiddle (
      .clk          (clk),
      .exponent     (exponent[s]),
      .angle_step   (cfg.angle_step),
      .inverse      (exponent_inverse),
      .scaled       ((s >= 2) && scaled_pass),
      .scale        (scale_twiddle),
      .twiddle      (generated[s]),
      .twiddle_copy (generated_copy[s])
    );
  end

  // MEMORIES
  logic         tb_ce [3];
  logic         tb_we [3];
  logic [7:0]   tb_addr [3];
  logic [127:0] tb_wd [3];
  logic [127:0] tb_rd [3];
  logic         obs_ce [3];
  logic         obs_we [3];
  logic [7:0]   obs_addr [3];
  logic [127:0] obs_wd [3];
  logic [127:0] obs_rd [3];
  logic         cav_ce [3];
  logic         cav_we [3];
  logic [7:0]   cav_addr [3];
  logic [127:0] cav_wd [3];
  logic [127:0] cav_rd [3];

  sram_256x128 u_tbuf0 (.clk(clk), .ce_in(tb_ce[0]), .we_in(tb_we[0]), .addr_in(tb_addr[0]), .wd_in(tb_wd[0]), .rd_out(tb_rd[0]));
  sram_256x128 u_tbuf1 (.clk(clk), .ce_in(tb_ce[1]), .we_in(tb_we[1]), .addr_in(tb_addr[1]), .wd_in(tb_wd[1]), .rd_out(tb_rd[1]));
  sram_256x128 u_tbuf2 (.clk(clk), .ce_in(tb_ce[2]), .we_in(tb_we[2]), .addr_in(tb_addr[2]), .wd_in(tb_wd[2]), .rd_out(tb_rd[2]));
  sram_256x128 u_obs0 (.clk(clk), .ce_in(obs_ce[0]), .we_in(obs_we[0]), .addr_in(obs_addr[0]), .wd_in(obs_wd[0]), .rd_out(obs_rd[0]));
  sram_256x128 u_obs1 (.clk(clk), .ce_in(obs_ce[1]), .we_in(obs_we[1]), .addr_in(obs_addr[1]), .wd_in(obs_wd[1]), .rd_out(obs_rd[1]));
  sram_256x128 u_obs2 (.clk(clk), .ce_in(obs_ce[2]), .we_in(obs_we[2]), .addr_in(obs_addr[2]), .wd_in(obs_wd[2]), .rd_out(obs_rd[2]));
  sram_256x128 u_cav0 (.clk(clk), .ce_in(cav_ce[0]), .we_in(cav_we[0]), .addr_in(cav_addr[0]), .wd_in(cav_wd[0]), .rd_out(cav_rd[0]));
  sram_256x128 u_cav1 (.clk(clk), .ce_in(cav_ce[1]), .we_in(cav_we[1]), .addr_in(cav_addr[1]), .wd_in(cav_wd[1]), .rd_out(cav_rd[1]));
  sram_256x128 u_cav2 (.clk(clk), .ce_in(cav_ce[2]), .we_in(cav_we[2]), .addr_in(cav_addr[2]), .wd_in(cav_wd[2]), .rd_out(cav_rd[2]));

  // Transform-buffer requests: reads 0 and 1, ring read, writes 0 and 1,
  // ring write. The bank plan keeps them on different RAMs.
  localparam int CHANNELS = 6;
  localparam int C_READ0 = 0;
  localparam int C_READ1 = 1;
  localparam int C_RING_READ = 2;
  localparam int C_WRITE0 = 3;
  localparam int C_WRITE1 = 4;
  localparam int C_RING_WRITE = 5;

  logic         req_valid [CHANNELS];
  logic [9:0]   req_place [CHANNELS];    // RAM, region, address
  logic [127:0] req_data [CHANNELS];

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      tb_ce[b]   = 1'b0;
      tb_we[b]   = 1'b0;
      tb_addr[b] = '0;
      tb_wd[b]   = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (req_valid[c] && req_place[c][9:8] == 2'(b)) begin
          tb_ce[b]   = 1'b1;
          tb_we[b]   = (c >= C_WRITE0);
          tb_addr[b] = req_place[c][7:0];
          tb_wd[b]   = req_data[c];
        end
      end
    end
  end

  // Two requests on one RAM would lose one of them. The check starts at the
  // first reset, because a random start state is arbitrary until then.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
    for (int b = 0; b < 3; b++) begin
      int count;
      count = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (req_valid[c] && req_place[c][9:8] == 2'(b)) begin
          count++;
        end
      end
      assert (!checking || rst || count <= 1) else $error("transform buffer %0d: %0d accesses in one cycle", b, count);
    end
  end

  logic [1:0]   read_bank [3];
  logic         read_issued [3];
  logic [127:0] read_word [3];       // word registers of the read channels

  always_ff @(posedge clk) begin
    read_bank[0]   <= req_place[C_READ0][9:8];
    read_bank[1]   <= req_place[C_READ1][9:8];
    read_bank[2]   <= req_place[C_RING_READ][9:8];
    read_issued[0] <= req_valid[C_READ0];
    read_issued[1] <= req_valid[C_READ1];
    read_issued[2] <= req_valid[C_RING_READ];
    for (int c = 0; c < 3; c++) begin
      if (read_issued[c]) begin
        read_word[c] <= tb_rd[read_bank[c]];
      end
    end
  end

  // STEP DELAYS
  // Step information of the reads, delayed to the word registers.
  logic       r_valid_d [4];
  logic [4:0] r_i0_d [4];
  logic [2:0] r_i1_d [4];
  logic [8:0] r_i2_d [4];
  logic       c_valid_d [4];
  logic [4:0] c_i0_d [4];
  logic [8:0] c_i2_d [4];

  always_ff @(posedge clk) begin
    r_valid_d[0] <= s_valid[S_R];
    r_i0_d[0]    <= s_i0[S_R];
    r_i1_d[0]    <= s_i1[S_R];
    r_i2_d[0]    <= s_i2[S_R];
    c_valid_d[0] <= s_valid[S_C];
    c_i0_d[0]    <= s_i0[S_C];
    c_i2_d[0]    <= s_i2[S_C];
    for (int d = 1; d < 4; d++) begin
      r_valid_d[d] <= r_valid_d[d-1];
      r_i0_d[d]    <= r_i0_d[d-1];
      r_i1_d[d]    <= r_i1_d[d-1];
      r_i2_d[d]    <= r_i2_d[d-1];
      c_valid_d[d] <= c_valid_d[d-1];
      c_i0_d[d]    <= c_i0_d[d-1];
      c_i2_d[d]    <= c_i2_d[d-1];
    end
  end

  // PAIR INPUT SAMPLES
  // Samples of the read and ring words are picked as the words are captured,
  // a cycle before they enter the pair units, to keep the selection off the
  // multipliers. The second pair of pass X takes the ring word. Each sample
  // is held twice, one copy for each half of the input twiddle products.
  logic [31:0] picked [2][2];
  logic [31:0] picked_copy [2][2];

  always_ff @(posedge clk) begin
    logic [127:0] next_word [3];
    for (int c = 0; c < 3; c++) begin
      next_word[c] = read_issued[c] ? tb_rd[read_bank[c]] : read_word[c];
    end
    for (int p = 0; p < 2; p++) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (is_fi) begin
          picked[p][lane]      <= next_word[0][64 * p + 32 * lane +: 32];
          picked_copy[p][lane] <= next_word[0][64 * p + 32 * lane +: 32];
        end else if (is_x && p == 1) begin
          picked[p][lane]      <= next_word[2][64 * 32'(c_i0_d[1][0]) + 32 * lane +: 32];
          picked_copy[p][lane] <= next_word[2][64 * 32'(c_i0_d[1][0]) + 32 * lane +: 32];
        end else if (is_x) begin
          picked[p][lane]      <= next_word[lane][32 * 32'(r_i0_d[0][1:0]) +: 32];
          picked_copy[p][lane] <= next_word[lane][32 * 32'(r_i0_d[0][1:0]) +: 32];
        end else begin
          picked[p][lane]      <= next_word[0][64 * 32'(r_i1_d[0][0]) + 32 * lane +: 32];
          picked_copy[p][lane] <= next_word[0][64 * 32'(r_i1_d[0][0]) + 32 * lane +: 32];
        end
      end
    end
  end

  // PAIR UNITS
  logic [2:0]  pair_ra;
  logic [2:0]  pair_rb;
  logic        pair_shift_a;
  logic        pair_shift_b;
  logic        in_valid [2][2];
  logic [31:0] in_sample [2][2];
  logic [31:0] in_sample_copy [2][2];
  logic [31:0] in_twiddle [2][2];
  logic [31:0] in_twiddle_copy [2][2];
  logic        out_valid [2][2];
  logic [31:0] out_sample [2][2];
  logic        pair_inverse [2];

  // The stage settings are fixed for a pass and registered after pass_start.
  always_ff @(posedge clk) begin
    pair_ra      <= cfg.ra3;
    pair_rb      <= cfg.rb3;
    pair_shift_a <= cfg.shifts[1];
    pair_shift_b <= cfg.shifts[0];
    if (is_fi) begin
      pair_ra      <= cfg.ra2;
      pair_rb      <= cfg.rb2;
      pair_shift_a <= cfg.shifts[3];
      pair_shift_b <= cfg.shifts[2];
    end else if (is_y | is_yfinal) begin
      pair_ra      <= cfg.ra1;
      pair_rb      <= cfg.rb1;
      pair_shift_a <= cfg.shifts[5];
      pair_shift_b <= cfg.shifts[4];
    end
    pair_inverse[0] <= (kind == PASS_I) | is_y | is_yfinal;
    pair_inverse[1] <= (kind == PASS_I) | is_x;
  end

  logic ring_lone;
  logic last_pair_lone;
  assign last_pair_lone = lone & (c_i2_d[2] == pairs - 9'd1);
  assign ring_lone      = last_pair_lone;

  // Each pair lane has its own registered input source, which picks its
  // valid, to keep the pass flags and their buffer trees off the pair inputs.
  localparam logic [1:0] FROM_READ = 2'd0;
  localparam logic [1:0] FROM_RING = 2'd1;
  localparam logic [1:0] FROM_MM = 2'd2;
  localparam logic [1:0] FROM_NONE = 2'd3;

  logic [1:0] in_source [2][2];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (is_fi || (p == 0 && (is_x || is_y || is_yfinal))) begin
          in_source[p][lane] <= FROM_READ;
        end else if (is_x) begin
          in_source[p][lane] <= FROM_RING;
        end else if (is_y) begin
          in_source[p][lane] <= FROM_MM;
        end else begin
          in_source[p][lane] <= FROM_NONE;
        end
      end
    end
  end

  // The second pair takes moment-matching results in pass Y. Its select is
  // copied once a byte of each sample copy to keep the fanout short.
  logic [7:0] sample_from_mm [2];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      sample_from_mm[lane] <= {8{is_y}};
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int lane = 0; lane < 2; lane++) begin
        in_valid[p][lane]   = 1'b0;
        in_twiddle[p][lane]      = generated[2 * p + lane];
        in_twiddle_copy[p][lane] = generated_copy[2 * p + lane];
        case (in_source[p][lane])
          FROM_READ: begin
            in_valid[p][lane] = r_valid_d[1] & ~(is_x && lane == 1 && lone && r_i2_d[1] == pairs - 9'd1);
          end
          FROM_RING: begin
            in_valid[p][lane] = c_valid_d[2] & ~(lane == 1 && ring_lone);
          end
          FROM_MM: begin
            in_valid[p][lane] = ret_valid[lane];
          end
          default: begin
          end
        endcase
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      in_sample[0][lane]      = picked[0][lane];
      in_sample_copy[0][lane] = picked_copy[0][lane];
      for (int k = 0; k < 4; k++) begin
        in_sample[1][lane][8 * k +: 8]      = sample_from_mm[lane][k] ? ret_cavity[lane][8 * k +: 8]
                                                                      : picked[1][lane][8 * k +: 8];
        in_sample_copy[1][lane][8 * k +: 8] = sample_from_mm[lane][4 + k] ? ret_cavity[lane][8 * k +: 8]
                                                                          : picked_copy[1][lane][8 * k +: 8];
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_pair
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      xform_pair u_pair (
        .clk             (clk),
        .rst             (rst | pass_start),
        .ra              (pair_ra),
        .rb              (pair_rb),
        .shift_a         (pair_shift_a),
        .shift_b         (pair_shift_b),
        .inverse         (pair_inverse[p]),
        .in_valid        (in_valid[p][lane]),
        .in_sample       (in_sample[p][lane]),
        .in_sample_copy  (in_sample_copy[p][lane]),
        .in_twiddle      (in_twiddle[p][lane]),
        .in_twiddle_copy (in_twiddle_copy[p][lane]),
        .out_valid       (out_valid[p][lane]),
        .out_sample      (out_sample[p][lane])
      );
    end
  end

  // PASS X: SOLVE AND RING
  logic [1:0]  obs_bank_d;
  logic [31:0] solved_even [2];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      solve_valid[lane] <= is_x & out_valid[0][lane];
      solve_tone[lane]  <= out_sample[0][lane];
      solved_even[lane] <= solved_valid[lane] ? solved_tone[lane] : 32'd0;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      solve_obs[lane] = obs_rd[obs_bank_d][64 * lane +: 64];
    end
  end

  // Ring word of result pair k of a group pair, with its region.
  function automatic logic [9:0] ring_word(input logic [8:0] pair, input logic [4:0] l, input logic alone);
    logic [4:0] k;
    k = l >> 1;
    if (alone) begin
      return {x_word(pair, 1'b0, 3'(k >> 1)), k[0]};
    end
    return {x_word(pair, k[0], 3'(k >> 1)), 1'b0};
  endfunction

  // PASS X: OUTPUT WORDS
  logic [31:0] history [2][7];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      history[lane][0] <= out_sample[1][lane];
      for (int d = 1; d < 7; d++) begin
        history[lane][d] <= history[lane][d-1];
      end
    end
  end

  // Sample s of a quarter left the pair 3 + out_pad - s cycles before its write.
  function automatic logic [127:0] out_word(input logic lane);
    logic [127:0] w;
    for (int s = 0; s < 4; s++) begin
      int age;
      age = 3 + 32'(out_pad) - s;
      w[32 * s +: 32] = (age == 0) ? out_sample[1][lane] : history[lane][age - 1];
    end
    return w;
  endfunction

  // PASS Y: HOLD, DELAY AND MOMENT MATCHING
  logic [63:0] hold [16];
  logic [63:0] result;
  logic [63:0] result_delay [8];
  logic [2:0]  result_tap;
  assign result     = is_y ? {out_sample[1][1], out_sample[1][0]} : {ret_llr[1], ret_llr[0]};
  assign result_tap = is_y ? 3'(cfg.y_pad) : 3'(cfg.yfinal_pad);

  always_ff @(posedge clk) begin
    result_delay[0] <= result;
    for (int d = 1; d < 8; d++) begin
      result_delay[d] <= result_delay[d-1];
    end
    if (s_valid[S_H] && s_i1[S_H] == 3'd0) begin
      hold[s_i0[S_H][3:0]] <= result;
    end
  end

  logic [63:0] result_late;
  assign result_late = (result_tap == 3'd0) ? result : result_delay[result_tap - 3'd1];

  logic [1:0]  cav_bank_d;
  logic [63:0] cavity_return [2];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      cavity_return[lane] <= ret_cavity[lane];
    end
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      mm_valid[lane]  = (is_y | is_yfinal) & out_valid[0][lane];
      mm_sample[lane] = out_sample[0][lane];
      mm_cavity[lane] = cav_rd[cav_bank_d][64 * lane +: 64];
    end
  end

  logic [10:0] symbol;
  assign symbol = 11'(s_i0[S_A] * span) + 11'(4 * s_i2[S_A]) + 11'(2 * s_i1[S_A]);

  always_ff @(posedge clk) begin
    prior_rd_en   <= s_valid[S_A] & (is_y | is_yfinal);
    prior_rd_addr <= 11'(1024 * SLOT) + (symbol >> 1);
  end

  // LOAD
  logic [2:0]  digit [6];
  logic [2:0]  radix [6];
  logic        tone_valid;
  logic        tone_last;
  logic [63:0] tone_data;
  logic [9:0]  tone_index;
  logic        tone_lane;
  logic        look_valid;
  logic        look_last;
  logic        look_lane;
  logic [63:0] look_data;
  logic [1:0]  look_bank;
  logic [7:0]  look_address;
  logic        merge_valid;
  logic        merge_last;
  logic        merge_lane;
  logic [63:0] merge_data;
  logic [1:0]  merge_bank;
  logic [7:0]  merge_address;
  logic        tones_done;
  logic [9:0]  fill;
  logic [1:0]  fill_bank;             // fill mod 3
  logic [7:0]  fill_row;              // fill div 3
  logic        fill_done;
  logic        load_done_sent;
  assign radix = '{cfg.ra1, cfg.rb1, cfg.ra2, cfg.rb2, cfg.ra3, cfg.rb3};

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      for (int d = 0; d < 6; d++) begin
        digit[d] <= '0;
      end
      tone_valid <= 1'b0;
      tone_last  <= 1'b0;
    end else begin
      tone_valid <= is_load & load_valid;
      tone_last  <= load_last;
      tone_data  <= load_data;
      if (is_load & load_valid) begin
        logic carry;
        carry = 1'b1;
        for (int d = 0; d < 6; d++) begin
          if (carry) begin
            if (digit[d] == radix[d] - 3'd1) begin
              digit[d] <= '0;
            end else begin
              digit[d] <= digit[d] + 3'd1;
              carry = 1'b0;
            end
          end
        end
      end
    end
  end

  // Observation word of a tone, in two steps. The digits of the next tone
  // are ready a cycle before it arrives, because tones come at most every
  // second cycle, and they are all zero after pass_start.
  logic [9:0] tone_group;
  logic [9:0] tone_position;

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      tone_group    <= '0;
      tone_position <= '0;
    end else begin
      tone_group    <= (10'(digit[0] * cfg.rb1) + 10'(digit[1])) * 10'(g2) + 10'(digit[2] * cfg.rb2) + 10'(digit[3]);
      tone_position <= 10'(digit[4] * cfg.rb3) + 10'(digit[5]);
    end
    if (is_load & load_valid) begin
      tone_index <= 10'((tone_group >> 1) * 10'(g3)) + tone_position;
      tone_lane  <= tone_group[0];
    end
  end

  // The RAM and address of a tone are registered before its word is read,
  // and the merge writes two cycles after the read. Tones come at most
  // every second cycle, so the next read of a word follows its write.
  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      look_valid     <= 1'b0;
      look_last      <= 1'b0;
      merge_valid    <= 1'b0;
      merge_last     <= 1'b0;
      tones_done     <= 1'b0;
      fill           <= '0;
      fill_bank      <= '0;
      fill_row       <= '0;
      fill_done      <= 1'b0;
      load_done_sent <= 1'b0;
    end else begin
      look_valid    <= tone_valid;
      look_last     <= tone_valid & tone_last;
      look_lane     <= tone_lane;
      look_data     <= tone_data;
      look_bank     <= mod3(tone_index);
      look_address  <= 8'(div3(tone_index));
      merge_valid   <= look_valid;
      merge_last    <= look_last;
      merge_lane    <= look_lane;
      merge_data    <= look_data;
      merge_bank    <= look_bank;
      merge_address <= look_address;
      if (merge_valid && merge_last) begin
        tones_done <= 1'b1;
      end
      if (is_load && running && !fill_done) begin
        fill <= fill + 10'd1;
        fill_bank <= (fill_bank == 2'd2) ? 2'd0 : fill_bank + 2'd1;
        if (fill_bank == 2'd2) begin
          fill_row <= fill_row + 8'd1;
        end
        if (fill == 10'(m >> 1) - 10'd1) begin
          fill_done <= 1'b1;
        end
      end
      if (pass_done) begin
        load_done_sent <= 1'b1;
      end
    end
  end

  logic fill_tbuf;
  assign fill_tbuf = is_load & running & ~fill_done & (fill < 10'(m >> 2));

  // OBSERVATION AND CAVITY PORTS
  // The observation stream of pass X runs a cycle early, and its RAM and
  // address are registered on the way to the RAMs.
  logic         obs_read_valid;
  logic [1:0]   obs_read_bank;
  logic [7:0]   obs_read_address;
  logic [127:0] merged;

  always_ff @(posedge clk) begin
    obs_read_valid   <= ~rst & is_x & s_valid[S_A];
    obs_read_bank    <= s_bank[S_A];
    obs_read_address <= s_row[S_A];
  end

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      obs_ce[b]   = 1'b0;
      obs_we[b]   = 1'b0;
      obs_addr[b] = '0;
      obs_wd[b]   = '0;
      cav_ce[b]   = 1'b0;
      cav_we[b]   = 1'b0;
      cav_addr[b] = '0;
      cav_wd[b]   = '0;
    end
    if (obs_read_valid) begin
      obs_ce[obs_read_bank]   = 1'b1;
      obs_addr[obs_read_bank] = obs_read_address;
    end
    if (look_valid) begin
      obs_ce[look_bank]   = 1'b1;
      obs_addr[look_bank] = look_address;
    end
    merged = merge_lane ? {merge_data, obs_rd[merge_bank][63:0]} : {obs_rd[merge_bank][127:64], merge_data};
    if (merge_valid) begin
      obs_ce[merge_bank]   = 1'b1;
      obs_we[merge_bank]   = 1'b1;
      obs_addr[merge_bank] = merge_address;
      obs_wd[merge_bank]   = merged;
    end
    if ((is_y | is_yfinal) && s_valid[S_B]) begin
      cav_ce[s_bank[S_B]]   = 1'b1;
      cav_addr[s_bank[S_B]] = s_row[S_B];
    end
    if (is_y && s_valid[S_C]) begin
      cav_ce[s_bank[S_C]]   = 1'b1;
      cav_we[s_bank[S_C]]   = 1'b1;
      cav_addr[s_bank[S_C]] = s_row[S_C];
      cav_wd[s_bank[S_C]]   = (CAVITY_PAD != 0) ? {cavity_return[1], cavity_return[0]}
                                               : {ret_cavity[1], ret_cavity[0]};
    end
    if (is_load && running && !fill_done) begin
      cav_ce[fill_bank]   = 1'b1;
      cav_we[fill_bank]   = 1'b1;
      cav_addr[fill_bank] = fill_row;
      cav_wd[fill_bank]   = {16'd0, V0, 32'd0, 16'd0, V0, 32'd0};
    end
  end

  always_ff @(posedge clk) begin
    obs_bank_d <= obs_read_bank;
    cav_bank_d <= s_bank[S_B];
  end

  // OUTPUT PASS
  typedef enum logic [2:0] {OUT_IDLE, OUT_LEAD, OUT_READ, OUT_WAIT, OUT_TAKE, OUT_LOW, OUT_HIGH} out_state_t;
  out_state_t   out_state;
  logic [8:0]   out_index;
  logic [127:0] out_buffer;
  logic         out_done;
  logic [1:0]   out_lead;         // placement of the first word

  always_ff @(posedge clk) begin
    out_done <= 1'b0;
    if (rst) begin
      out_state <= OUT_IDLE;
      out_index <= '0;
    end else if (pass_start && pass_kind == PASS_OUT) begin
      out_state <= OUT_LEAD;
      out_index <= '0;
      out_lead  <= '0;
    end else begin
      case (out_state)
        OUT_LEAD: begin
          out_lead <= out_lead + 2'd1;
          if (out_lead == 2'd3) begin
            out_state <= OUT_READ;
          end
        end
        OUT_READ: out_state <= OUT_WAIT;
        OUT_WAIT: out_state <= OUT_TAKE;
        OUT_TAKE: begin
          out_buffer <= read_word[0];
          out_state  <= OUT_LOW;
        end
        OUT_LOW: begin
          if (llr_ready) begin
            out_state <= OUT_HIGH;
          end
        end
        OUT_HIGH: begin
          if (llr_ready) begin
            if (out_index == 9'(m >> 2) - 9'd1) begin
              out_state <= OUT_IDLE;
              out_done  <= 1'b1;
            end else begin
              out_index <= out_index + 9'd1;
              out_state <= OUT_READ;
            end
          end
        end
        default: out_state <= OUT_IDLE;
      endcase
    end
  end

  assign llr_valid = (out_state == OUT_LOW) | (out_state == OUT_HIGH);
  assign llr_data  = (out_state == OUT_HIGH) ? out_buffer[127:64] : out_buffer[63:0];
  assign llr_last  = (out_state == OUT_HIGH) & (out_index == 9'(m >> 2) - 9'd1);

  // PASS F AND I: WRITE DELAY
  localparam int FI_DELAYS = (fi_pad_limit(PLAN) > 0) ? fi_pad_limit(PLAN) : 1;
  logic [127:0] fi_delay [FI_DELAYS];

  always_ff @(posedge clk) begin
    fi_delay[0] <= {out_sample[1][1], out_sample[1][0], out_sample[0][1], out_sample[0][0]};
    for (int d = 1; d < FI_DELAYS; d++) begin
      fi_delay[d] <= fi_delay[d-1];
    end
  end

  // TRANSFORM-BUFFER PLACEMENT
  logic       place_valid [CHANNELS];
  logic [8:0] place_word [CHANNELS];
  logic       place_region [CHANNELS];
  logic       place_llr [CHANNELS];
  logic       placed_valid [CHANNELS];
  logic [9:0] placed [CHANNELS];
  logic       early_lone_b;
  logic       early_lone_c;
  assign early_lone_b = lone & (e_i2[E_B] == pairs - 9'd1);
  assign early_lone_c = lone & (e_i2[E_C] == pairs - 9'd1);

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      place_valid[c]  = 1'b0;
      place_word[c]   = '0;
      place_region[c] = 1'b0;
      place_llr[c]    = 1'b0;
    end

    if (is_fi) begin
      place_valid[C_READ0]   = e_valid[E_R];
      place_word[C_READ0]    = fi_word(e_i0[E_R], e_i1[E_R], e_i2[E_R]);
      place_region[C_READ0]  = read_region;
      place_valid[C_WRITE0]  = e_valid[E_W];
      place_word[C_WRITE0]   = fi_word(e_i0[E_W], e_i1[E_W], e_i2[E_W]);
      place_region[C_WRITE0] = write_region;
    end

    if (is_x) begin
      place_valid[C_READ0]                                 = e_valid[E_R] & (e_i0[E_R][1:0] == 2'd0);
      place_word[C_READ0]                                  = x_word(e_i2[E_R], 1'b0, e_i0[E_R][4:2]);
      place_valid[C_READ1]                                 = place_valid[C_READ0] & ~(lone & e_i2[E_R] == pairs - 9'd1);
      place_word[C_READ1]                                  = x_word(e_i2[E_R], 1'b1, e_i0[E_R][4:2]);
      place_valid[C_RING_WRITE]                            = e_valid[E_B] & e_i0[E_B][0];
      {place_word[C_RING_WRITE], place_region[C_RING_WRITE]} = ring_word(e_i2[E_B], e_i0[E_B], early_lone_b);
      place_valid[C_RING_READ]                             = e_valid[E_C] & e_i0[E_C][0];
      {place_word[C_RING_READ], place_region[C_RING_READ]}   = ring_word(e_i2[E_C], e_i0[E_C], early_lone_c);
      place_valid[C_WRITE0]                                = e_valid[E_W] & (e_i0[E_W][1:0] == 2'd0);
      place_word[C_WRITE0]                                 = x_word(e_i2[E_W], 1'b0, e_i0[E_W][4:2]);
      place_region[C_WRITE0]                               = 1'b1;
      place_valid[C_WRITE1]                                = place_valid[C_WRITE0] & ~(lone & e_i2[E_W] == pairs - 9'd1);
      place_word[C_WRITE1]                                 = x_word(e_i2[E_W], 1'b1, e_i0[E_W][4:2]);
      place_region[C_WRITE1]                               = 1'b1;
    end

    if (is_y | is_yfinal) begin
      place_valid[C_READ0]   = e_valid[E_R];
      place_word[C_READ0]    = y_word(e_i0[E_R], e_i2[E_R]);
      place_region[C_READ0]  = read_region;
      place_valid[C_WRITE0]  = e_valid[E_W] & (e_i1[E_W] == 3'd1);
      place_word[C_WRITE0]   = y_word(e_i0[E_W], e_i2[E_W]);
      place_region[C_WRITE0] = write_region;
      place_llr[C_WRITE0]    = is_yfinal;
    end

    if (is_load) begin
      place_valid[C_WRITE0] = fill_tbuf;
      place_word[C_WRITE0]  = 9'(fill);
    end

    if (is_out) begin
      place_valid[C_READ0]  = 1'b1;
      place_word[C_READ0]   = (out_state == OUT_LEAD) ? out_index : out_index + 9'd1;
      place_region[C_READ0] = three_pairs;
      place_llr[C_READ0]    = 1'b1;
    end
  end

  // Each channel computes RAM and address in four steps: word register,
  // a = w div 3 (exact below 768), a div s by the reciprocal ceil(2^13 / s),
  // then the bank. LLR words have their own bank function, kept off the
  // reads of pass YFINAL.
  function automatic logic [1:0] mod3_small(input logic [6:0] x);
    logic [6:0] q;
    q = 7'((14'(x) * 14'd43) >> 7);
    return 2'(x - 7'(q * 7'd3));
  endfunction

  for (genvar c = 0; c < CHANNELS; c++) begin : g_place
    logic       valid_1;
    logic [8:0] word_1;
    logic       region_1;
    logic       llr_1;
    logic       valid_2;
    logic [6:0] address_2;
    logic [1:0] word_mod_2;
    logic [13:0] recip_2;
    logic       region_2;
    logic       llr_2;
    logic       valid_3;
    logic [6:0] address_3;
    logic [1:0] word_mod_3;
    logic [1:0] address_mod_3;
    logic [6:0] block_3;
    logic       region_3;
    logic       llr_3;

    always_ff @(posedge clk) begin
      logic [6:0] a;
      logic [4:0] total;
      valid_1  <= place_valid[c] & ~rst;
      word_1   <= place_word[c];
      region_1 <= place_region[c];
      llr_1    <= place_llr[c];

      a = 7'((19'(word_1) * 19'd683) >> 11);
      valid_2    <= valid_1 & ~rst;
      address_2  <= a;
      word_mod_2 <= 2'(word_1 - 9'(a * 9'd3));
      recip_2    <= llr_1 ? cfg.llr_recip : cfg.bank_recip;
      region_2   <= region_1;
      llr_2      <= llr_1;

      valid_3       <= valid_2 & ~rst;
      address_3     <= address_2;
      word_mod_3    <= word_mod_2;
      address_mod_3 <= mod3_small(address_2);
      block_3       <= 7'((21'(address_2) * 21'(recip_2)) >> 13);
      region_3      <= region_2;
      llr_3         <= llr_2;

      total = 5'(word_mod_3)
            + 5'(llr_3 ? cfg.llr_k1 : cfg.bank_k1) * 5'(address_mod_3)
            + 5'(llr_3 ? cfg.llr_k2 : cfg.bank_k2) * 5'(mod3_small(block_3))
            + ((region_3 && !llr_3) ? 5'(cfg.bank_d) : 5'd0);
      placed_valid[c] <= valid_3 & ~rst;
      placed[c]       <= {2'(total % 5'd3), region_3, address_3};
    end
  end

  // TRANSFORM-BUFFER REQUESTS
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      req_valid[c] = placed_valid[c] & ~is_out;
      req_place[c] = placed[c];
      req_data[c]  = '0;
    end
    req_valid[C_RING_WRITE] = placed_valid[C_RING_WRITE] & solved_valid[0];
    req_valid[C_READ0]      = is_out ? (out_state == OUT_READ) : placed_valid[C_READ0];

    if (is_fi) begin
      req_data[C_WRITE0] = {out_sample[1][1], out_sample[1][0], out_sample[0][1], out_sample[0][0]};
      for (int d = 1; d <= FI_DELAYS; d++) begin
        if (32'(cfg.fi_pad) == d) begin
          req_data[C_WRITE0] = fi_delay[d-1];
        end
      end
    end

    if (is_x) begin
      req_data[C_RING_WRITE] = {solved_valid[1] ? solved_tone[1] : 32'd0, solved_tone[0],
                                solved_even[1], solved_even[0]};
      req_data[C_WRITE0]     = out_word(1'b0);
      req_data[C_WRITE1]     = out_word(1'b1);
    end

    if (is_y | is_yfinal) begin
      req_data[C_WRITE0] = {result_late, hold[s_i0[S_W][3:0]]};
    end
  end

  // PASS END
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_done <= 1'b0;
    end else begin
      pass_done <= (s_last[S_W] & ((is_x | is_fi | is_y) | (is_yfinal)))
                 | out_done
                 | (is_load & running & tones_done & fill_done & ~load_done_sent & ~pass_done);
    end
  end

endmodule
