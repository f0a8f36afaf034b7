// Pairs of allocations interleaved in one engine, each read back for its largest iteration excess.
module engine_pair_tb;

  // Each line of the case file holds the first size, the second size and the
  // cycles from the first start command to the second. The first allocation
  // goes to slot 0 and the second to slot 1. Tones come one every second
  // cycle, and the second allocation's tones follow the first's on the shared
  // port. LLR data and priors are not checked here, because the schedule does
  // not depend on them.
  localparam int INNER = 4;
  localparam int OUTER = 1;
  localparam int CASE_WATCHDOG = 200000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // DEVICE UNDER TEST
  logic         obs_valid;
  logic         obs_slot;
  logic         obs_last;
  logic [63:0]  obs_data;
  logic         cmd_valid;
  logic [47:0]  cmd_data;
  logic         cmd_ready;
  logic [1:0]   slot_busy;
  logic [1:0]   slot_wait;
  logic         prior_rd_en;
  logic [10:0]  prior_rd_addr;
  logic         llr_valid;
  logic         llr_slot;
  logic         llr_last;
  logic [63:0]  llr_data;
  logic         cfg_req;
  logic         cfg_we;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [31:0]  cfg_rdata;
  logic [7:0]   scan_out;

  eq_engine #(.LANES(2)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .obs_valid     (obs_valid),
    .obs_slot      (obs_slot),
    .obs_last      (obs_last),
    .obs_data      (obs_data),
    .cmd_valid     (cmd_valid),
    .cmd_data      (cmd_data),
    .cmd_ready     (cmd_ready),
    .slot_busy     (slot_busy),
    .slot_wait     (slot_wait),
    .prior_rd_en   (prior_rd_en),
    .prior_rd_addr (prior_rd_addr),
    .prior_rd_data (64'd0),
    .llr_valid     (llr_valid),
    .llr_slot      (llr_slot),
    .llr_last      (llr_last),
    .llr_data      (llr_data),
    .llr_ready     (1'b1),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata)
  );

  int   errors = 0;
  int   llr_beats = 0;
  logic prior_read_seen = 1'b0;

  always @(posedge clk) begin
    if (llr_valid === 1'b1) llr_beats++;
    if (prior_rd_en === 1'b1) prior_read_seen = 1'b1;
  end

  // REGISTER ACCESS
  task automatic cfg_read(input logic [7:0] address, output logic [31:0] value);
    @(negedge clk);
    cfg_req = 1'b1;
    cfg_we = 1'b0;
    cfg_addr = address;
    @(negedge clk);
    cfg_req = 1'b0;
    @(negedge clk);
    value = cfg_rdata;
  endtask

  task automatic cfg_write(input logic [7:0] address, input logic [31:0] value);
    @(negedge clk);
    cfg_req = 1'b1;
    cfg_we = 1'b1;
    cfg_addr = address;
    cfg_wdata = value;
    @(negedge clk);
    cfg_req = 1'b0;
    cfg_we = 1'b0;
  endtask

  function automatic logic [47:0] start_command(int slot, int m);
    logic [47:0] data = '0;
    data[45] = 1'(slot);
    data[10:0] = 11'(m);
    data[13:11] = 3'(INNER - 1);
    data[16:14] = 3'(OUTER - 1);
    data[32:17] = 16'h1504;
    return data;
  endfunction

  // ONE CASE
  // Commands and tones are driven cycle by cycle from the first command on.
  task automatic run_case(input int first, input int second, input int offset,
                          output int excess, output int count);
    int          second_tones_from;
    int          tone;
    int          cycle;
    int          last_cycle;
    logic [31:0] value;

    second_tones_from = (1 + 2 * first > offset + 1) ? 1 + 2 * first : offset + 1;
    last_cycle = second_tones_from + 2 * (second - 1);
    cfg_write(8'h07, 32'h0);
    llr_beats = 0;

    for (cycle = 0; cycle <= last_cycle; cycle++) begin
      @(negedge clk);
      cmd_valid = 1'b0;
      obs_valid = 1'b0;
      obs_last = 1'b0;
      if (cycle == 0) begin
        cmd_valid = 1'b1;
        cmd_data = start_command(0, first);
      end else if (cycle == offset) begin
        cmd_valid = 1'b1;
        cmd_data = start_command(1, second);
      end
      if (cycle >= 1 && cycle < 1 + 2 * first && (cycle - 1) % 2 == 0) begin
        tone = (cycle - 1) / 2;
        obs_valid = 1'b1;
        obs_slot = 1'b0;
        obs_last = (tone == first - 1);
        obs_data = {32'h0000_02e0, 16'(tone * 37), 16'(tone * 53)};
      end else if (cycle >= second_tones_from && (cycle - second_tones_from) % 2 == 0) begin
        tone = (cycle - second_tones_from) / 2;
        obs_valid = 1'b1;
        obs_slot = 1'b1;
        obs_last = (tone == second - 1);
        obs_data = {32'h0000_02e0, 16'(tone * 41), 16'(tone * 29)};
      end
    end
    @(negedge clk);
    cmd_valid = 1'b0;
    obs_valid = 1'b0;
    obs_last = 1'b0;

    cycle = 0;
    while (slot_busy !== 2'b00 && cycle < CASE_WATCHDOG) begin
      @(negedge clk);
      cycle++;
    end
    if (cycle >= CASE_WATCHDOG) begin
      $display("ERROR case %0d %0d %0d still busy after %0d cycles", first, second, offset, CASE_WATCHDOG);
      errors++;
    end
    repeat (8) @(negedge clk);

    cfg_read(8'h06, value);
    excess = $signed(value);
    cfg_read(8'h08, value);
    count = int'(value);
    if (count != 2 * (INNER - 1) * OUTER) begin
      $display("ERROR case %0d %0d %0d ITER_COUNT %0d", first, second, offset, count);
      errors++;
    end
    if (llr_beats != (first + second) / 2) begin
      $display("ERROR case %0d %0d %0d %0d LLR beats", first, second, offset, llr_beats);
      errors++;
    end
  endtask

  // STIMULUS
  string cases_path;
  int    file;
  int    first;
  int    second;
  int    offset;
  int    excess;
  int    count;
  int    cases = 0;

  initial begin
    obs_valid = 1'b0;
    obs_slot = 1'b0;
    obs_last = 1'b0;
    obs_data = '0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;

    if (!$value$plusargs("cases=%s", cases_path)) begin
      $display("ERROR no +cases= file");
      $display("BENCH FAIL");
      $finish;
    end
    file = $fopen(cases_path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", cases_path);
      $display("BENCH FAIL");
      $finish;
    end

    repeat (64) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);

    while ($fscanf(file, "%d %d %d", first, second, offset) == 3) begin
      if (offset < 1) begin
        $display("ERROR case %0d %0d %0d: the second command needs an offset of 1 or more", first, second, offset);
        errors++;
        continue;
      end
      run_case(first, second, offset, excess, count);
      $display("CASE %0d %0d %0d excess %0d count %0d", first, second, offset, excess, count);
      cases++;
    end
    $fclose(file);

    if (prior_read_seen) begin
      $display("ERROR prior read with one outer iteration");
      errors++;
    end
    if (cases == 0) begin
      $display("ERROR no cases read from %s", cases_path);
      errors++;
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
