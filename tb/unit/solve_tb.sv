// Unit testbench of the solve pipeline against the reference model.
module solve_tb;
  import ep_pkg::*;

  localparam int VECTORS = 576;
  localparam int PASS_LENGTH = 64;

  logic        clk = 1'b0;
  logic        in_valid = 1'b0;
  logic [31:0] in_tone = '0;
  logic [63:0] in_obs = '0;
  logic [15:0] avg_var = '0;
  logic [15:0] noise_var = '0;
  logic        out_valid;
  logic [31:0] out_tone;
  logic [15:0] out_term;

  ep_solve dut (.*);

  always #1 clk = ~clk;

  // VECTORS
  logic [159:0] vectors [VECTORS];
  string        path;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tb/unit/vectors/ep/solve.hex";
    end
    $readmemh(path, vectors);
  end

  // CYCLE COUNT
  int cycle = 0;
  int first_in = -1;
  int first_out = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // STIMULUS
  int sent = 0;

  initial begin
    int gap;
    repeat (SOLVE_LATENCY + 2) @(posedge clk);
    for (int p = 0; p < VECTORS / PASS_LENGTH; p++) begin
      avg_var <= vectors[p * PASS_LENGTH][79:64];
      noise_var <= vectors[p * PASS_LENGTH][63:48];
      for (int n = 0; n < PASS_LENGTH; n++) begin
        logic [159:0] v;
        v = vectors[p * PASS_LENGTH + n];
        gap = (p % 2 == 1) ? $urandom_range(2, 0) : 0;
        repeat (gap) begin
          in_valid <= 1'b0;
          @(posedge clk);
        end
        in_valid <= 1'b1;
        in_tone <= {v[143:128], v[159:144]};
        in_obs <= {16'd0, v[95:80], v[111:96], v[127:112]};
        sent++;
        @(posedge clk);
      end
      in_valid <= 1'b0;
      repeat (SOLVE_LATENCY + 1) @(posedge clk);
    end
  end

  // CHECK
  int received = 0;
  int errors = 0;

  always @(posedge clk) begin
    if (in_valid && first_in < 0) begin
      first_in = cycle;
    end
    if (out_valid) begin
      logic [159:0] v;
      v = vectors[received];
      if (first_out < 0) begin
        first_out = cycle;
      end
      if (out_tone !== {v[31:16], v[47:32]} || out_term !== v[15:0]) begin
        if (errors < 10) begin
          $display("MISMATCH solve %0d tone %h term %h expected %h %h", received, out_tone, out_term,
                   {v[31:16], v[47:32]}, v[15:0]);
        end
        errors++;
      end
      received++;
    end
  end

  initial begin
    fork
      wait (received == VECTORS);
      begin
        repeat (4 * VECTORS + 200) @(posedge clk);
        $display("watchdog: %0d of %0d results", received, VECTORS);
      end
    join_any
    repeat (SOLVE_LATENCY + 2) @(posedge clk);
    $display("FIGURE solve_latency %0d", first_out - first_in);
    $display("solve: %0d vectors, %0d mismatches", received, errors);
    if (received == VECTORS && errors == 0 && first_out - first_in == SOLVE_LATENCY) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
