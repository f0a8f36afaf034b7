// Four-state reset check of the engine partition: no control output is unknown once reset has acted.
`timescale 1ns/1ps
module eq_engine_xcheck_tb;

  localparam real CORE_PERIOD = 0.678;
  localparam int RESET_CYCLES = 64;     // minimum rst_n low time, in clk cycles
  localparam int RESET_EDGES = 4;       // edges from the first sample of a reset to its effect
  localparam int RUN_CYCLES = 600;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(CORE_PERIOD / 2) clk = ~clk;

  // INPUTS
  // Nothing is offered, and every input that a valid or request qualifies is
  // unknown, so that no control output may depend on it.
  wire         cmd_ready;
  wire  [1:0]  slot_busy;
  wire  [1:0]  slot_wait;
  wire         prior_rd_en;
  wire  [10:0] prior_rd_addr;
  wire         llr_valid;
  wire         llr_slot;
  wire         llr_last;
  wire  [63:0] llr_data;
  wire  [31:0] cfg_rdata;
  wire  [7:0]  scan_out;

  eq_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       ('x),
    .scan_out      (scan_out),
    .obs_valid     (1'b0),
    .obs_slot      (1'bx),
    .obs_last      (1'bx),
    .obs_data      ('x),
    .cmd_valid     (1'b0),
    .cmd_data      ('x),
    .cmd_ready     (cmd_ready),
    .slot_busy     (slot_busy),
    .slot_wait     (slot_wait),
    .prior_rd_en   (prior_rd_en),
    .prior_rd_addr (prior_rd_addr),
    .prior_rd_data ('x),
    .llr_valid     (llr_valid),
    .llr_slot      (llr_slot),
    .llr_last      (llr_last),
    .llr_data      (llr_data),
    .llr_ready     (1'b1),
    .cfg_req       (1'b0),
    .cfg_we        (1'bx),
    .cfg_addr      ('x),
    .cfg_wdata     ('x),
    .cfg_rdata     (cfg_rdata)
  );

  // CHECKS
  int core_edges = 0;
  int samples = 0;
  int failures = 0;

  always @(posedge clk) core_edges <= core_edges + 1;

  function automatic void known(string name, logic [63:0] value);
    samples++;
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20) begin
        $error("%s is unknown (%b) at %0t", name, value, $realtime);
      end
    end
  endfunction

  always @(negedge clk) begin
    if (core_edges > RESET_EDGES) begin
      known("cmd_ready", 64'(cmd_ready));
      known("slot_busy", 64'(slot_busy));
      known("slot_wait", 64'(slot_wait));
      known("prior_rd_en", 64'(prior_rd_en));
      known("llr_valid", 64'(llr_valid));
      known("llr_slot", 64'(llr_slot));
      known("llr_last", 64'(llr_last));
    end
  end

  // SEQUENCE
  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (RUN_CYCLES) @(negedge clk);
    if (failures == 0) begin
      $display("xcheck: pass, eq_engine, %0d samples of 7 control outputs", samples);
    end else begin
      $display("xcheck: eq_engine fails, %0d of %0d samples unknown", failures, samples);
    end
    $finish;
  end

endmodule
