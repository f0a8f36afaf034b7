// Slot-engine bench: every NR size through LOAD, X, I, Y, F, X, I, YFINAL and OUT.
module xform_tb #(
  parameter int SOLVE_LATENCY = 16,
  parameter int MM_LATENCY = 38
);

  import eq_pkg::*;

  localparam int SLOT = 1;
  localparam int SIZES = 38;
  localparam string DIR = "tb/unit/vectors/xform";

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #1 clk = ~clk;

  // DUT
  logic             pass_start = 1'b0;
  pass_kind_t       pass_kind = PASS_LOAD;
  logic [10:0]      size_m = '0;
  logic             pass_done;
  logic             load_valid = 1'b0;
  logic [63:0]      load_data = '0;
  logic             load_last = 1'b0;
  logic [1:0]       solve_valid;
  logic [1:0][31:0] solve_tone;
  logic [1:0][63:0] solve_obs;
  logic [1:0]       solved_valid;
  logic [1:0][31:0] solved_tone;
  logic [1:0]       mm_valid;
  logic [1:0][31:0] mm_sample;
  logic [1:0][63:0] mm_cavity;
  logic             prior_rd_en;
  logic [10:0]      prior_rd_addr;
  logic [1:0]       mm_ret_valid;
  logic [1:0][63:0] mm_ret_cavity;
  logic [1:0][31:0] mm_ret_llr;
  logic             llr_valid;
  logic [63:0]      llr_data;
  logic             llr_last;
  logic             llr_ready = 1'b1;

  xform #(
    .LANES         (2),
    .SLOT          (SLOT),
    .SOLVE_LATENCY (SOLVE_LATENCY),
    .MM_LATENCY    (MM_LATENCY)
  ) dut (.*);

  // VECTORS
  logic [31:0] vectors [4 * 1536];
  logic [10:0] sizes [SIZES];
  logic [47:0] model_cycles [SIZES];
  int          m;

  function automatic logic [31:0] symbol_in(int n);
    return vectors[n];
  endfunction

  function automatic logic [31:0] tone_in(int k);
    return vectors[m + k];
  endfunction

  function automatic logic [31:0] forward_out(int k);
    return vectors[2 * m + k];
  endfunction

  function automatic logic [31:0] inverse_out(int n);
    return vectors[3 * m + n];
  endfunction

  function automatic logic [31:0] llr_of(int n);
    return 32'(n) ^ 32'h5eed0000;
  endfunction

  // CHECKS
  int errors = 0;
  int misses = 0;
  int stage;         // 0 first X and Y, 1 second X and YFINAL
  int solves = 0;
  int moments = 0;
  int beats = 0;
  int solves_start;
  int moments_start;
  int beats_start;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("M %0d: %s", m, what);
    end
  endtask

  // SOLVE STAND-IN
  // Returns the bench tone for the tone index that the observation word
  // carries, SOLVE_LATENCY cycles later.
  logic [31:0] solve_pipe [2][SOLVE_LATENCY];
  logic        solve_pipe_valid [2][SOLVE_LATENCY];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [31:0] answer;
      int k;
      k = int'(solve_obs[lane][15:0]);
      answer = '0;
      if (solve_valid[lane]) begin
        solves++;
        if (solve_obs[lane][31:16] != 16'h5a5a || solve_obs[lane][47:32] != (solve_obs[lane][15:0] ^ 16'h1234)) begin
          fail($sformatf("observation word %h", solve_obs[lane]));
        end else if (k >= m) begin
          fail($sformatf("tone index %0d", k));
        end else begin
          if (stage == 0) begin
            answer = tone_in(k);
            if (solve_tone[lane] != 32'd0) begin
              fail($sformatf("tone %0d of zero means is %h", k, solve_tone[lane]));
            end
          end else if (solve_tone[lane] != forward_out(k)) begin
            fail($sformatf("forward tone %0d is %h, model %h", k, solve_tone[lane], forward_out(k)));
          end
        end
      end
      solve_pipe[lane][0]       <= answer;
      solve_pipe_valid[lane][0] <= solve_valid[lane];
      for (int d = 1; d < SOLVE_LATENCY; d++) begin
        solve_pipe[lane][d]       <= solve_pipe[lane][d-1];
        solve_pipe_valid[lane][d] <= solve_pipe_valid[lane][d-1];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      solved_valid[lane] = solve_pipe_valid[lane][SOLVE_LATENCY-1];
      solved_tone[lane]  = solve_pipe[lane][SOLVE_LATENCY-1];
    end
  end

  // MOMENT-MATCHING STAND-IN
  // The prior address names the symbol pair. The new cavity word carries the
  // bench symbol as mean and the symbol index as variance.
  logic [10:0] prior_pipe [PRIOR_LATENCY];
  logic        prior_pipe_valid [PRIOR_LATENCY];
  logic [63:0] mm_pipe_cavity [2][MM_LATENCY];
  logic [31:0] mm_pipe_llr [2][MM_LATENCY];
  logic        mm_pipe_valid [2][MM_LATENCY];

  always_ff @(posedge clk) begin
    prior_pipe[0]       <= prior_rd_addr;
    prior_pipe_valid[0] <= prior_rd_en;
    for (int d = 1; d < PRIOR_LATENCY; d++) begin
      prior_pipe[d]       <= prior_pipe[d-1];
      prior_pipe_valid[d] <= prior_pipe_valid[d-1];
    end
    for (int lane = 0; lane < 2; lane++) begin
      int n;
      logic [63:0] cavity;
      n = 2 * (int'(prior_pipe[PRIOR_LATENCY-1]) - 1024 * SLOT) + lane;
      cavity = {16'd0, 16'(n), symbol_in(n)};
      if (mm_valid[lane]) begin
        moments++;
        if (!prior_pipe_valid[PRIOR_LATENCY-1]) begin
          fail("moment matching without a prior read");
        end else if (n < 0 || n >= m) begin
          fail($sformatf("prior address %0d", prior_pipe[PRIOR_LATENCY-1]));
        end else if (stage == 0) begin
          if (mm_sample[lane] != inverse_out(n)) begin
            fail($sformatf("inverse sample %0d is %h, model %h", n, mm_sample[lane], inverse_out(n)));
          end
          if (mm_cavity[lane] != {16'd0, xform_pkg::V0, 32'd0}) begin
            fail($sformatf("initial cavity of %0d is %h", n, mm_cavity[lane]));
          end
        end else begin
          if (mm_sample[lane] != 32'd0) begin
            fail($sformatf("inverse sample %0d of zero tones is %h", n, mm_sample[lane]));
          end
          if (mm_cavity[lane] != cavity) begin
            fail($sformatf("cavity of %0d is %h, written %h", n, mm_cavity[lane], cavity));
          end
        end
      end
      mm_pipe_cavity[lane][0] <= cavity;
      mm_pipe_llr[lane][0]    <= llr_of(n);
      mm_pipe_valid[lane][0]  <= mm_valid[lane];
      for (int d = 1; d < MM_LATENCY; d++) begin
        mm_pipe_cavity[lane][d] <= mm_pipe_cavity[lane][d-1];
        mm_pipe_llr[lane][d]    <= mm_pipe_llr[lane][d-1];
        mm_pipe_valid[lane][d]  <= mm_pipe_valid[lane][d-1];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      mm_ret_valid[lane]  = mm_pipe_valid[lane][MM_LATENCY-1];
      mm_ret_cavity[lane] = mm_pipe_cavity[lane][MM_LATENCY-1];
      mm_ret_llr[lane]    = mm_pipe_llr[lane][MM_LATENCY-1];
    end
  end

  // LLR SINK
  always_ff @(posedge clk) begin
    llr_ready <= ($urandom_range(0, 3) != 0);
    if (llr_valid && llr_ready) begin
      if (llr_data != {llr_of(2 * (beats - beats_start) + 1), llr_of(2 * (beats - beats_start))}) begin
        fail($sformatf("LLR beat %0d is %h", beats - beats_start, llr_data));
      end
      if (llr_last != (beats - beats_start == m / 2 - 1)) begin
        fail($sformatf("llr_last %0d on beat %0d", llr_last, beats - beats_start));
      end
      beats++;
    end
  end

  // PASSES
  // Cycles from the pass_start cycle to the pass_done cycle, both counted.
  int now = 0;
  int started;
  int measured;

  always_ff @(posedge clk) begin
    now <= now + 1;
    if (pass_start) begin
      started <= now;
    end
    if (pass_done) begin
      measured <= now - started + 1;
    end
  end

  // Solve path of pass X: first observation read to first ring-word write.
  int first_read;
  int first_ring;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      first_read <= -1;
      first_ring <= -1;
    end else if (dut.is_x) begin
      if (first_read < 0 && (dut.obs_ce[0] | dut.obs_ce[1] | dut.obs_ce[2])) begin
        first_read <= now;
      end
      if (first_ring < 0 && dut.req_valid[5]) begin
        first_ring <= now;
      end
    end
  end

  task automatic run(input pass_kind_t kind, output int cycles);
    int waited;
    @(posedge clk);
    pass_start <= 1'b1;
    pass_kind  <= kind;
    size_m     <= 11'(m);
    @(posedge clk);
    pass_start <= 1'b0;
    waited = 0;
    if (kind == PASS_LOAD) begin
      for (int k = 0; k < m; k++) begin
        load_valid <= 1'b1;
        load_data  <= {16'd0, 16'(k) ^ 16'h1234, 16'h5a5a, 16'(k)};
        load_last  <= (k == m - 1);
        @(posedge clk);
        load_valid <= 1'b0;
        load_last  <= 1'b0;
        @(posedge clk);
      end
    end
    while (!pass_done) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("pass %s never ends", kind.name()));
        break;
      end
    end
    repeat (3) @(posedge clk);
    cycles = measured;
  endtask

  initial begin
    int x;
    int i;
    int y;
    int f;
    int other;
    int budget;
    int expect_x;
    int expect_i;
    int expect_y;
    int expect_f;
    int solve_path;
    $readmemh({DIR, "/sizes.hex"}, sizes);
    $readmemh($sformatf("%s/cycles_%0d_%0d.hex", DIR, SOLVE_LATENCY,
                        xform_pkg::mm_effective(SOLVE_LATENCY, MM_LATENCY)), model_cycles);
    repeat (8) @(posedge clk);
    rst <= 1'b0;
    for (int s = 0; s < SIZES; s++) begin
      int start_errors;
      logic three;
      start_errors = errors;
      m = int'(sizes[s]);
      $readmemh($sformatf("%s/m%04d.hex", DIR, m), vectors);
      expect_x = int'(model_cycles[s][47:36]);
      expect_i = int'(model_cycles[s][35:24]);
      expect_y = int'(model_cycles[s][23:12]);
      expect_f = int'(model_cycles[s][11:0]);
      three = (expect_i != 0);
      stage = 0;
      solves_start = solves;
      moments_start = moments;
      beats_start = beats;
      i = 0;
      f = 0;
      run(PASS_LOAD, other);
      run(PASS_X, x);
      if (first_ring - first_read > 18) begin
        fail($sformatf("solve path %0d cycles", first_ring - first_read));
      end
      solve_path = first_ring - first_read;
      if (three) run(PASS_I, i);
      run(PASS_Y, y);
      if (three) run(PASS_F, f);
      if (solves - solves_start != m || moments - moments_start != m) begin
        fail($sformatf("%0d solves and %0d moments", solves - solves_start, moments - moments_start));
      end
      stage = 1;
      run(PASS_X, other);
      if (three) run(PASS_I, other);
      run(PASS_YFINAL, other);
      run(PASS_OUT, other);
      if (beats - beats_start != m / 2) begin
        fail($sformatf("%0d LLR beats", beats - beats_start));
      end
      if (x != expect_x || i != expect_i || y != expect_y || f != expect_f) begin
        fail($sformatf("cycles X %0d I %0d Y %0d F %0d, specification %0d %0d %0d %0d",
                       x, i, y, f, expect_x, expect_i, expect_y, expect_f));
      end
      budget = 3 * m / 2 + 200;
      $display("M %4d  X %4d  I %4d  Y %4d  F %4d  iteration %4d  budget %4d  %s  solve path %0d  errors %0d",
               m, x, i, y, f, x + i + y + f, budget, (x + i + y + f <= budget) ? "met " : "MISS",
               solve_path, errors - start_errors);
      if (x + i + y + f > budget) begin
        misses++;
      end
    end
    $display("functional errors %0d, budget misses %0d", errors, misses);
    if (errors == 0 && misses == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #4000000;
    $display("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
