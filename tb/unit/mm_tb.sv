// Unit testbench of the scalar unit, moment matching and cavity update against the reference model.
module mm_tb;
  import ep_pkg::*;

  localparam int PASSES = 8;
  localparam int PASS_LENGTH = 64;
  localparam int VECTORS = PASSES * PASS_LENGTH;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // SCALAR UNIT
  logic                 start = 1'b0;
  logic                 after_y = 1'b0;
  logic [10:0]          size_m = '0;
  logic [SUM_WIDTH-1:0] sum_gain_term = '0;
  logic [SUM_WIDTH-1:0] sum_var = '0;
  logic [15:0]          avg_var_in = '0;
  ep_pass_t             pass_const;
  logic [15:0]          avg_var_out;
  logic                 done;

  ep_scalar u_scalar (.*);

  // MOMENT MATCHING AND CAVITY UPDATE
  logic               in_valid = 1'b0;
  logic [31:0]        in_sample = '0;
  logic [63:0]        in_cavity = '0;
  logic [31:0]        in_prior = '0;
  logic               final_pass = 1'b0;
  logic [15:0]        damping = '0;
  logic               mm_valid;
  logic signed [17:0] mean_i;
  logic signed [17:0] mean_q;
  logic [15:0]        post_var;
  logic signed [30:0] tv_i;
  logic signed [30:0] tv_q;
  logic [47:0]        old_cavity;
  logic               llr_valid;
  logic [31:0]        llr;
  logic               out_valid;
  logic [63:0]        out_cavity;
  logic [15:0]        out_var_term;

  mm dut (
    .clk(clk), .in_valid(in_valid), .in_sample(in_sample), .in_cavity(in_cavity), .in_prior(in_prior),
    .pass_const(pass_const), .final_pass(final_pass), .out_valid(mm_valid), .out_mean_i(mean_i),
    .out_mean_q(mean_q), .out_post_var(post_var), .out_tv_i(tv_i), .out_tv_q(tv_q), .out_cavity(old_cavity),
    .out_llr_valid(llr_valid), .out_llr(llr)
  );

  cavity u_cavity (
    .clk(clk), .in_valid(mm_valid), .in_mean_i(mean_i), .in_mean_q(mean_q), .in_post_var(post_var),
    .in_tv_i(tv_i), .in_tv_q(tv_q), .in_cavity(old_cavity), .inv_ve(pass_const.inv_ve), .damping(damping),
    .out_valid(out_valid), .out_cavity(out_cavity), .out_var_term(out_var_term)
  );

  // VECTORS
  logic [167:0] scalar_vectors [PASSES];
  logic [255:0] vectors [VECTORS];
  string        path;

  initial begin
    if (!$value$plusargs("scalars=%s", path)) begin
      path = "tb/unit/vectors/ep/scalar.hex";
    end
    $readmemh(path, scalar_vectors);
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tb/unit/vectors/ep/mm.hex";
    end
    $readmemh(path, vectors);
  end

  // CYCLE COUNT AND LATENCIES
  int cycle = 0;
  int pass_in = -1;
  int first_out = -1;
  int first_llr = -1;
  int mm_latency = -1;
  int llr_latency = -1;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic report_error(input string what);
    if (errors < 10) begin
      $display("MISMATCH %s", what);
    end
    errors++;
  endtask

  // STIMULUS
  int average_cycles = 0;
  int constant_cycles = 0;
  int passes_run = 0;

  int scalar_begin = 0;
  int scalar_cycles = 0;
  int edges = 0;

  always @(posedge clk) begin
    edges++;
    if (start) begin
      scalar_begin = edges;
    end
    if (done) begin
      scalar_cycles = edges - scalar_begin;
    end
  end

  task automatic run_scalar(input logic y, output int cycles);
    @(posedge clk);
    start <= 1'b1;
    after_y <= y;
    @(posedge clk);
    start <= 1'b0;
    do begin
      @(negedge clk);
    end while (!done);
    @(negedge clk);
    cycles = scalar_cycles;
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (MM_LATENCY + 2) @(posedge clk);
    for (int p = 0; p < PASSES; p++) begin
      logic [167:0] s;
      s = scalar_vectors[p];
      size_m <= s[162:152];
      sum_gain_term <= s[SUM_WIDTH+119:120];
      sum_var <= s[SUM_WIDTH+87:88];
      avg_var_in <= s[87:72];

      run_scalar(1'b1, average_cycles);
      if (avg_var_out !== s[15:0]) begin
        report_error($sformatf("average variance pass %0d: %0d expected %0d", p, avg_var_out, s[15:0]));
      end
      run_scalar(1'b0, constant_cycles);
      if (pass_const !== {s[69:56], s[53:40], s[38:16]}) begin
        report_error($sformatf("constants pass %0d: %h expected %h", p, pass_const, {s[69:56], s[53:40], s[38:16]}));
      end

      damping <= vectors[p * PASS_LENGTH][103:88];
      final_pass <= vectors[p * PASS_LENGTH][84];
      @(posedge clk);
      pass_in = -1;
      for (int n = 0; n < PASS_LENGTH; n++) begin
        logic [255:0] v;
        v = vectors[p * PASS_LENGTH + n];
        repeat ((p % 2 == 1) ? $urandom_range(2, 0) : 0) begin
          in_valid <= 1'b0;
          @(posedge clk);
        end
        in_valid <= 1'b1;
        in_sample <= {v[199:184], v[215:200]};
        in_cavity <= {16'd0, v[151:136], v[167:152], v[183:168]};
        in_prior <= v[135:104];
        @(posedge clk);
      end
      in_valid <= 1'b0;
      repeat (MM_LATENCY + 2) @(posedge clk);
      passes_run++;
    end
  end

  // CHECK
  int received = 0;
  int llr_received = 0;
  int llr_words = 0;

  always @(posedge clk) begin
    if (in_valid && pass_in < 0) begin
      pass_in = cycle;
    end
    if (out_valid) begin
      logic [255:0] v;
      v = vectors[received];
      if (first_out < 0) begin
        first_out = cycle;
        mm_latency = first_out - pass_in;
      end
      if (out_cavity !== {16'd0, v[47:32], v[63:48], v[79:64]} || out_var_term !== v[47:32]) begin
        report_error($sformatf("cavity %0d: %h expected %h", received, out_cavity, {16'd0, v[47:32], v[63:48], v[79:64]}));
      end
      received++;
    end
    if (llr_valid) begin
      logic [255:0] v;
      int           index;
      index = llr_received;
      while (!vectors[index][84]) begin
        index++;
      end
      llr_received = index + 1;
      llr_words++;
      v = vectors[index];
      if (first_llr < 0) begin
        first_llr = cycle;
        llr_latency = first_llr - pass_in;
      end
      if (llr !== v[31:0]) begin
        report_error($sformatf("llr %0d: %h expected %h", index, llr, v[31:0]));
      end
    end
  end

  initial begin
    fork
      wait (passes_run == PASSES);
      begin
        repeat (PASSES * (4 * PASS_LENGTH + 400)) @(posedge clk);
        $display("watchdog: %0d passes, %0d results", passes_run, received);
      end
    join_any
    $display("FIGURE mm_latency %0d", mm_latency);
    $display("FIGURE llr_latency %0d", llr_latency);
    $display("FIGURE scalar_average_cycles %0d", average_cycles);
    $display("FIGURE scalar_constant_cycles %0d", constant_cycles);
    $display("mm: %0d results, %0d LLR words, %0d mismatches", received, llr_words, errors);
    if (received == VECTORS && errors == 0 && mm_latency == MM_LATENCY && llr_latency == LLR_LATENCY) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
