// Four-state reset check of the top: no control output is unknown once reset has acted.
`timescale 1ns/1ps
module monrovia_eq_xcheck_tb;

  localparam real CORE_PERIOD = 0.678;
  localparam real REGISTER_PERIOD = 5.0;
  localparam int RESET_CYCLES = 64;     // minimum rst_n low time, in clk cycles
  localparam int RESET_EDGES = 4;       // edges from the first sample of a reset to its effect
  localparam int RUN_CYCLES = 600;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(REGISTER_PERIOD / 2) reg_clk = ~reg_clk;

  // INPUTS
  // Nothing is offered, and every input that a valid or request qualifies is
  // unknown, so that no control output may depend on it.
  wire          tone_tready;
  wire          desc_ready;
  wire          prior_tready;
  wire  [127:0] llr_tdata;
  wire  [8:0]   llr_tuser;
  wire          llr_tlast;
  wire          llr_tvalid;
  wire  [31:0]  reg_rdata;
  wire          reg_ack;
  wire  [39:0]  scan_out;

  monrovia_eq dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .tone_tdata   ('x),
    .tone_tuser   (1'bx),
    .tone_tlast   (1'bx),
    .tone_tvalid  (1'b0),
    .tone_tready  (tone_tready),
    .desc_data    ('x),
    .desc_valid   (1'b0),
    .desc_ready   (desc_ready),
    .prior_tdata  ('x),
    .prior_tuser  ('x),
    .prior_tlast  (1'bx),
    .prior_tvalid (1'b0),
    .prior_tready (prior_tready),
    .llr_tdata    (llr_tdata),
    .llr_tuser    (llr_tuser),
    .llr_tlast    (llr_tlast),
    .llr_tvalid   (llr_tvalid),
    .llr_tready   (1'b1),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (1'b0),
    .reg_we       (1'bx),
    .reg_addr     ('x),
    .reg_wdata    ('x),
    .reg_rdata    (reg_rdata),
    .reg_ack      (reg_ack),
    .scan_en      (1'b0),
    .scan_in      ('x),
    .scan_out     (scan_out)
  );

  // CHECKS
  int core_edges = 0;
  int register_edges = 0;
  int samples = 0;
  int failures = 0;

  always @(posedge clk) core_edges <= core_edges + 1;
  always @(posedge reg_clk) register_edges <= register_edges + 1;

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
      known("tone_tready", 64'(tone_tready));
      known("desc_ready", 64'(desc_ready));
      known("prior_tready", 64'(prior_tready));
      known("llr_tvalid", 64'(llr_tvalid));
      known("llr_tlast", 64'(llr_tlast));
      known("llr_tuser", 64'(llr_tuser));
    end
  end

  always @(negedge reg_clk) begin
    if (register_edges > RESET_EDGES) begin
      known("reg_ack", 64'(reg_ack));
      known("reg_rdata", 64'(reg_rdata));
    end
  end

  // SEQUENCE
  // Both resets start low with every register unknown, are held for the
  // minimum time of both clocks and then released with the inputs idle.
  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    while (register_edges < RESET_EDGES + 1) @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (RUN_CYCLES) @(negedge clk);
    if (failures == 0) begin
      $display("xcheck: pass, monrovia_eq, %0d samples of 8 control outputs", samples);
    end else begin
      $display("xcheck: monrovia_eq fails, %0d of %0d samples unknown", failures, samples);
    end
    $finish;
  end

endmodule
