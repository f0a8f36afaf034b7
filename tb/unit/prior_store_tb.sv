// Prior store: tag matching, drops, writes around reads, read latency and error handling.
module prior_store_tb;

  logic clk = 1'b0;
  logic reset = 1'b1;

  logic             beat_valid = 1'b0;
  logic [127:0]     beat_data = '0;
  logic [7:0]       beat_tag = '0;
  logic             beat_last = 1'b0;
  logic             beat_pop;
  logic [7:0]       alloc_start = '0;
  logic [7:0][7:0]  alloc_tag = '0;
  logic [7:0][8:0]  alloc_quarter = '0;
  logic [7:0]       set_sent = '0;
  logic [7:0]       slot_wait = '0;
  logic [7:0]       waiting;
  logic [3:0]       prior_rd_en = '0;
  logic [3:0][10:0] prior_rd_addr = '0;
  logic [3:0][63:0] prior_rd_data;
  logic [3:0]       written_request;
  logic [3:0]       written_slot;
  logic [3:0]       written_taken = '0;
  logic [7:0]       corrected_events;
  logic [7:0]       erased_events;
  logic             drop_event;

  int errors = 0;
  int drops = 0;
  int corrected = 0;
  int erased = 0;
  int checked = 0;

  always #339ps clk = !clk;

  prior_store dut (.*);

  function automatic logic [31:0] symbol(input int set, input int n);
    return {8'(set), 8'(n), 16'hA5C3};
  endfunction

  // READ CHECK
  // A request seen at edge e returns data registered at edge e+4.
  logic        expect_valid [5];
  logic [63:0] expect_data  [5];
  int          expect_engine [5];

  initial begin
    for (int d = 0; d < 5; d++) begin
      expect_valid[d] = 1'b0;
    end
  end

  always @(negedge clk) begin
    if (expect_valid[4]) begin
      checked++;
      if (prior_rd_data[expect_engine[4]] !== expect_data[4]) begin
        $display("read data %h, expected %h", prior_rd_data[expect_engine[4]], expect_data[4]);
        errors++;
      end
    end
    for (int d = 4; d > 0; d--) begin
      expect_valid[d] = expect_valid[d-1];
      expect_data[d] = expect_data[d-1];
      expect_engine[d] = expect_engine[d-1];
    end
    expect_valid[0] = 1'b0;
  end

  always @(posedge clk) begin
    drops += 32'(drop_event);
    corrected += $countones(corrected_events);
    erased += $countones(erased_events);
  end

  // STIMULUS
  // Inputs change on the falling edge so that no simulator sees them race the rising one.
  task automatic send(input int set, input int beat, input logic [7:0] tag, input logic last);
    logic popped;
    beat_valid <= 1'b1;
    beat_tag <= tag;
    beat_last <= last;
    for (int i = 0; i < 4; i++) begin
      beat_data[32*i +: 32] <= symbol(set, 4 * beat + i);
    end
    do begin
      #1ps;
      popped = beat_pop;
      @(negedge clk);
    end while (!popped);
    beat_valid <= 1'b0;
  endtask

  task automatic read_pairs(input int engine, input int slot, input int pairs, input int set, input logic [63:0] mask [8]);
    for (int j = 0; j < pairs; j++) begin
      prior_rd_en[engine] <= 1'b1;
      prior_rd_addr[engine] <= 11'(1024 * slot + j);
      expect_valid[0] = 1'b1;
      expect_engine[0] = engine;
      expect_data[0] = {symbol(set, 2 * j + 1), symbol(set, 2 * j)} & mask[j];
      @(negedge clk);
    end
    prior_rd_en[engine] <= 1'b0;
    repeat (6) @(negedge clk);
  endtask

  task automatic check(input logic condition, input string what);
    if (condition !== 1'b1) begin
      $display("FAILED: %s", what);
      errors++;
    end
  endtask

  logic [63:0] clean [8];
  logic [63:0] with_errors [8];

  initial begin
    for (int j = 0; j < 8; j++) begin
      clean[j] = '1;
      with_errors[j] = '1;
    end
    with_errors[2] = {32'd0, 32'hFFFF_FFFF};

    alloc_tag[2] = 8'h33;
    alloc_quarter[2] = 9'd3;
    alloc_tag[7] = 8'h44;
    alloc_quarter[7] = 9'd6;
    repeat (4) @(negedge clk);
    reset <= 1'b0;
    @(negedge clk);

    // NOT WAITING
    send(0, 0, 8'h33, 1'b0);
    repeat (3) @(negedge clk);
    check(drops == 1, "beat for a slot that is not waiting dropped");
    check(waiting == 8'h00, "no slot waiting after reset");

    // WRITES WAIT FOR READS
    set_sent[2] <= 1'b1;
    @(negedge clk);
    set_sent[2] <= 1'b0;
    check(waiting == 8'h04, "engine 1 slot 0 waiting in the cycle after set_sent");
    slot_wait[2] <= 1'b1;
    prior_rd_en[1] <= 1'b1;
    prior_rd_addr[1] <= 11'd1500;
    for (int b = 0; b < 4; b++) begin
      send(1, b, 8'h33, b == 3);
    end
    check(waiting == 8'h00, "waiting ends in the cycle after the last beat is taken");
    repeat (30) @(negedge clk);
    check(drops == 2, "beat past M/4 dropped, and its last flag still ends the set");
    check(written_request[1] == 1'b0, "no priors-written while the engine reads");
    prior_rd_en[1] <= 1'b0;
    repeat (12) @(negedge clk);
    check(written_request[1] == 1'b1 && written_slot[1] == 1'b0, "priors-written request for engine 1 slot 0");
    written_taken[1] <= 1'b1;
    @(negedge clk);
    written_taken[1] <= 1'b0;
    @(negedge clk);
    check(written_request[1] == 1'b0, "request cleared when taken");

    // READ BACK
    read_pairs(1, 0, 6, 1, clean);
    check(corrected == 0 && erased == 0, "clean words count nothing");

    // STORAGE ERRORS
    dut.u_prior2.u_ram.error_mask[1] = 39'd1 << 17;
    dut.u_prior3.u_ram.error_mask[2] = (39'd1 << 3) | (39'd1 << 36);
    read_pairs(1, 0, 6, 1, with_errors);
    check(corrected == 1, "single error corrected and counted");
    check(erased == 1, "double error erased and counted");
    dut.u_prior2.u_ram.error_mask[1] = '0;
    dut.u_prior3.u_ram.error_mask[2] = '0;

    // SECOND ENGINE, SLOT 1, BACK TO BACK BEATS
    set_sent[7] <= 1'b1;
    @(negedge clk);
    set_sent[7] <= 1'b0;
    slot_wait[7] <= 1'b1;
    for (int b = 0; b < 6; b++) begin
      check(waiting == 8'h80, "engine 3 slot 1 waiting until its last beat");
      send(2, b, 8'h44, b == 5);
    end
    check(waiting == 8'h00, "engine 3 slot 1 no longer waiting");
    repeat (20) @(negedge clk);
    check(written_request[3] == 1'b1 && written_slot[3] == 1'b1, "priors-written request for engine 3 slot 1");
    read_pairs(3, 1, 8, 2, clean);
    check(checked == 20, "every read checked");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #20us;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
