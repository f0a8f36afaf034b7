// Register port across both clocks: timing, top registers, engine windows and resets.
module regs_tb;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic reset = 1'b1;
  logic reg_reset = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic reg_ack;
  logic [7:0] slot_busy = 8'h5A;
  logic [7:0] slot_wait = 8'h81;
  logic [7:0] corrected_events = '0;
  logic [7:0] erased_events = '0;
  logic reject_event = 1'b0;
  logic drop_event = 1'b0;
  logic [3:0] cfg_req;
  logic [3:0] cfg_we;
  logic [3:0][7:0] cfg_addr;
  logic [3:0][31:0] cfg_wdata;
  logic [3:0][31:0] cfg_rdata;

  int errors = 0;
  int phase_ps = 0;

  // CLOCKS
  always #339ps clk = !clk;

  initial begin
    void'($value$plusargs("phase_ps=%d", phase_ps));
    #(phase_ps * 1ps);
    forever #2500ps reg_clk = !reg_clk;
  end

  regs dut (
    .reg_clk          (reg_clk),
    .reg_reset        (reg_reset),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .reg_ack          (reg_ack),
    .clk              (clk),
    .reset            (reset),
    .slot_busy        (slot_busy),
    .slot_wait        (slot_wait),
    .corrected_events (corrected_events),
    .erased_events    (erased_events),
    .reject_event     (reject_event),
    .drop_event       (drop_event),
    .cfg_req          (cfg_req),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata)
  );

  // ENGINE CONFIGURATION MODEL
  // A spine register on each side of the partition, which writes at the end of cycle n+1
  // and gives read data in cycle n+2 for cfg_req at its pins in cycle n.
  logic [31:0] engine_registers [4][256];
  logic [3:0]  pin_req;
  logic [3:0]  pin_we;
  logic [7:0]  pin_addr [4];
  logic [31:0] pin_wdata [4];
  logic [3:0]  request_delay;
  logic [7:0]  address_delay [4];
  logic [3:0]  we_delay;
  logic [31:0] wdata_delay [4];
  logic [31:0] pin_rdata [4];

  always @(posedge clk) begin
    pin_req <= cfg_req;
    pin_we <= cfg_we;
    request_delay <= pin_req;
    we_delay <= pin_we;
    for (int k = 0; k < 4; k++) begin
      pin_addr[k] <= cfg_addr[k];
      pin_wdata[k] <= cfg_wdata[k];
      address_delay[k] <= pin_addr[k];
      wdata_delay[k] <= pin_wdata[k];
      if (request_delay[k] && we_delay[k]) begin
        engine_registers[k][address_delay[k]] <= wdata_delay[k];
      end
      if (request_delay[k] && !we_delay[k]) begin
        pin_rdata[k] <= engine_registers[k][address_delay[k]];
      end
      cfg_rdata[k] <= pin_rdata[k];
    end
  end

  initial begin
    for (int k = 0; k < 4; k++) begin
      for (int a = 0; a < 256; a++) begin
        engine_registers[k][a] = 32'(k * 1000 + a);
      end
    end
  end

  // ACCESSES
  // The port is driven and sampled on the falling edge of reg_clk, clear of the edge that
  // samples it. Returns the cycle, counted from the one in which reg_req rose, that held reg_ack.
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] result, output int cycles);
    @(negedge reg_clk);
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
    end while (!reg_ack && cycles < 200);
    result = reg_rdata;
    @(negedge reg_clk);
    reg_req <= 1'b0;
    @(negedge reg_clk);
  endtask

  task automatic check_read(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    int cycles;
    access(1'b0, address, 32'd0, value, cycles);
    if (value !== expected) begin
      $display("%s: read %h from %h, expected %h", what, value, address, expected);
      errors++;
    end
    if (cycles != 4 && cycles != 5) begin
      $display("%s: acknowledge in cycle %0d", what, cycles);
      errors++;
    end
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] value;
    int cycles;
    access(1'b1, address, data, value, cycles);
    if (cycles != 4 && cycles != 5) begin
      $display("write %h: acknowledge in cycle %0d", address, cycles);
      errors++;
    end
  endtask

  task automatic pulse_events(input int count);
    for (int n = 0; n < count; n++) begin
      @(negedge clk);
      reject_event <= 1'b1;
      drop_event <= (n % 2 == 0);
      corrected_events <= 8'(n);
      erased_events <= 8'hFF;
      @(negedge clk);
      reject_event <= 1'b0;
      drop_event <= 1'b0;
      corrected_events <= '0;
      erased_events <= '0;
    end
  endtask

  int expected_corrected;
  logic [31:0] value;
  int cycles;
  int ack_count = 0;

  always @(negedge reg_clk) begin
    if (reg_ack) begin
      ack_count++;
    end
  end

  initial begin
    repeat (4) @(negedge reg_clk);
    reg_reset <= 1'b0;
    @(negedge clk);
    reset <= 1'b0;
    repeat (2) @(negedge reg_clk);

    // TOP REGISTERS
    check_read(16'h0000, 32'h4D45_5101, "ID");
    check_read(16'h0004, 32'h0000_815A, "STATUS");
    check_read(16'h001C, 32'd0, "SCRATCH reset");
    write(16'h001C, 32'hCAFE_F00D);
    check_read(16'h001C, 32'hCAFE_F00D, "SCRATCH");
    write(16'h0000, 32'h1234_5678);
    check_read(16'h0000, 32'h4D45_5101, "ID after write");
    check_read(16'h0020, 32'd0, "unmapped top");
    check_read(16'h2000, 32'd0, "unmapped high");
    check_read(16'h001E, 32'hCAFE_F00D, "byte address bits ignored");

    // COUNTERS
    expected_corrected = 0;
    for (int n = 0; n < 9; n++) begin
      expected_corrected += $countones(8'(n));
    end
    pulse_events(9);
    check_read(16'h0008, 32'(expected_corrected), "ECC_CORRECTED");
    check_read(16'h000C, 32'd72, "ECC_ERASED");
    check_read(16'h0010, 32'd9, "DESC_REJECTED");
    check_read(16'h0014, 32'd5, "PRIOR_DROPPED");
    write(16'h0018, 32'h0000_0005);
    check_read(16'h0008, 32'd0, "ECC_CORRECTED cleared");
    check_read(16'h000C, 32'd72, "ECC_ERASED kept");
    check_read(16'h0010, 32'd0, "DESC_REJECTED cleared");
    check_read(16'h0014, 32'd5, "PRIOR_DROPPED kept");

    // ENGINE WINDOWS
    check_read(16'h1000, 32'd0, "engine 0 word 0");
    check_read(16'h1C08, 32'd3002, "engine 3 word 2");
    write(16'h1404, 32'h0000_7000);
    check_read(16'h1404, 32'h0000_7000, "engine 1 DAMPING");
    check_read(16'h1004, 32'd1, "engine 0 untouched");
    check_read(16'h17FC, 32'd1255, "engine 1 last word");

    // REGISTER-PORT RESET DURING AN ACCESS
    @(negedge reg_clk);
    reg_req <= 1'b1;
    reg_we <= 1'b1;
    reg_addr <= 16'h001C;
    reg_wdata <= 32'h0BAD_0BAD;
    repeat (2) @(negedge reg_clk);
    reg_reset <= 1'b1;
    reg_req <= 1'b0;
    repeat (4) @(negedge reg_clk);
    reg_reset <= 1'b0;
    if (reg_ack !== 1'b0 || reg_rdata !== 32'd0) begin
      $display("register-port reset did not clear the port");
      errors++;
    end
    ack_count = 0;
    check_read(16'h0000, 32'h4D45_5101, "first access after register-port reset");
    if (ack_count != 1) begin
      $display("%0d acknowledges for one access after register-port reset", ack_count);
      errors++;
    end
    write(16'h001C, 32'h1111_2222);
    check_read(16'h001C, 32'h1111_2222, "SCRATCH after register-port reset");

    // CORE RESET DURING AN ACCESS
    fork
      begin
        access(1'b0, 16'h001C, 32'd0, value, cycles);
      end
      begin
        @(negedge reg_clk);
        @(negedge reg_clk);
        @(negedge clk);
        reset <= 1'b1;
        repeat (64) @(negedge clk);
        reset <= 1'b0;
      end
    join
    if (value !== 32'd0 && value !== 32'h1111_2222) begin
      $display("access across core reset read %h", value);
      errors++;
    end
    check_read(16'h001C, 32'd0, "SCRATCH after core reset");
    check_read(16'h0010, 32'd0, "DESC_REJECTED after core reset");

    // BACK TO BACK
    for (int n = 0; n < 6; n++) begin
      write(16'h001C, 32'(n * 3 + 1));
      check_read(16'h001C, 32'(n * 3 + 1), "back to back");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #200us;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
