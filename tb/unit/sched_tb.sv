// Pass sequencing, grants and iteration statistics of sched and cfg.
module sched_tb;
  import eq_pkg::*;

  localparam int INNER = 4;
  localparam int OUTER = 2;
  localparam int BOUND = 200;
  localparam int SCALAR_CYCLES = 8;
  localparam int PRIORS_DELAY = 50;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int GRANTS_SHOWN = 12;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // DEVICE UNDER TEST
  logic                  cmd_valid;
  logic [47:0]           cmd_data;
  logic [1:0]            pass_start;
  pass_kind_t [1:0]      pass_kind;
  logic [1:0][10:0]      size_m;
  logic [1:0]            pass_done;
  logic [1:0]            loading;
  logic [1:0]            priors_on;
  logic [1:0][15:0]      noise_var;
  logic [1:0][15:0]      damping_slot;
  logic [1:0]            scalar_start;
  logic [1:0]            scalar_after_y;
  logic [1:0]            scalar_done;
  logic                  solve_held;
  logic                  solve_slot;
  logic                  mm_held;
  logic                  mm_slot;
  logic                  out_held;
  logic                  out_slot;
  logic [15:0]           damping;
  logic [1:0]            slot_busy;
  logic [1:0]            slot_wait;
  logic [1:0][2:0]       slot_state;
  logic [1:0]            iter_valid;
  logic [1:0][23:0]      iter_cycles;
  logic                  cfg_req;
  logic                  cfg_we;
  logic [7:0]            cfg_addr;
  logic [31:0]           cfg_wdata;
  logic [31:0]           cfg_rdata;

  sched dut (
    .clk            (clk),
    .rst            (rst),
    .cmd_valid      (cmd_valid),
    .cmd_data       (cmd_data),
    .pass_start     (pass_start),
    .pass_kind      (pass_kind),
    .size_m         (size_m),
    .pass_done      (pass_done),
    .loading        (loading),
    .priors_on      (priors_on),
    .noise_var      (noise_var),
    .damping_slot   (damping_slot),
    .scalar_start   (scalar_start),
    .scalar_after_y (scalar_after_y),
    .scalar_done    (scalar_done),
    .solve_held     (solve_held),
    .solve_slot     (solve_slot),
    .mm_held        (mm_held),
    .mm_slot        (mm_slot),
    .out_held       (out_held),
    .out_slot       (out_slot),
    .llr_drained    (1'b1),
    .damping        (damping),
    .slot_busy      (slot_busy),
    .slot_wait      (slot_wait),
    .slot_state     (slot_state),
    .iter_valid     (iter_valid),
    .iter_cycles    (iter_cycles)
  );

  cfg #(.LANES(2)) u_cfg (
    .clk         (clk),
    .rst         (rst),
    .req         (cfg_req),
    .we          (cfg_we),
    .addr        (cfg_addr),
    .wdata       (cfg_wdata),
    .rdata       (cfg_rdata),
    .damping     (damping),
    .slot_state  (slot_state),
    .size_m      (size_m),
    .iter_valid  (iter_valid),
    .iter_cycles (iter_cycles)
  );

  // STAND-IN SLOT ENGINES
  // Passes X and Y take M/2 cycles, I and F M/4, with no pipeline fill, so
  // the measured excess is that of the schedule alone.
  int         remaining [2];
  int         scalar_left [2];
  pass_kind_t running [2];
  logic [1:0] active;

  function automatic int pass_cycles(pass_kind_t kind, int m);
    case (kind)
      PASS_I, PASS_F: return m / 4;
      PASS_LOAD:      return 2 * m;
      default:        return m / 2;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      pass_done[s] <= 1'b0;
      scalar_done[s] <= 1'b0;
      if (rst) begin
        active[s] <= 1'b0;
        scalar_left[s] <= 0;
      end else begin
        if (pass_start[s]) begin
          active[s] <= 1'b1;
          running[s] <= pass_kind[s];
          remaining[s] <= pass_cycles(pass_kind[s], int'(size_m[s])) - 1;
        end else if (active[s]) begin
          if (remaining[s] == 0) begin
            active[s] <= 1'b0;
            pass_done[s] <= 1'b1;
          end else begin
            remaining[s] <= remaining[s] - 1;
          end
        end
        if (scalar_start[s]) begin
          scalar_left[s] <= SCALAR_CYCLES;
        end else if (scalar_left[s] == 1) begin
          scalar_left[s] <= 0;
          scalar_done[s] <= 1'b1;
        end else if (scalar_left[s] > 1) begin
          scalar_left[s] <= scalar_left[s] - 1;
        end
      end
    end
  end

  // CHECKERS
  int     errors = 0;
  longint cycle = 0;
  int     sizes [2];
  string  trace [2];
  string  expected [2];
  longint x_start [2];
  logic   x_seen [2];
  int     spans [2];
  int     worst [2];
  longint span_sum [2];
  int     last_span [2];
  int     worst_all;
  int     grants_shown = 0;

  function automatic string kind_name(pass_kind_t kind);
    case (kind)
      PASS_LOAD:   return "L";
      PASS_X:      return "X";
      PASS_I:      return "I";
      PASS_Y:      return "Y";
      PASS_YFINAL: return "Z";
      PASS_F:      return "F";
      PASS_OUT:    return "O";
      default:     return "?";
    endcase
  endfunction

  function automatic logic has_three_pairs(int m);
    int a = 0;
    int rest = m;
    int stages;
    while (rest % 2 == 0) begin
      rest = rest / 2;
      a++;
    end
    stages = a / 2 + a % 2;
    while (rest % 3 == 0) begin
      rest = rest / 3;
      stages++;
    end
    while (rest % 5 == 0) begin
      rest = rest / 5;
      stages++;
    end
    return stages >= 5;
  endfunction

  function automatic string sequence_of(int m);
    string text = "L";
    string middle = has_three_pairs(m) ? "XIYF" : "XY";
    string closing = has_three_pairs(m) ? "XIZO" : "XZO";
    string opening = has_three_pairs(m) ? "YF" : "Y";
    for (int o = 0; o < OUTER; o++) begin
      if (o > 0) text = {text, opening};
      for (int i = 0; i < INNER - 1; i++) text = {text, middle};
      text = {text, closing};
    end
    return text;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      for (int s = 0; s < 2; s++) begin
        if (pass_start[s]) begin
          trace[s] = {trace[s], kind_name(pass_kind[s])};
          if (slot_busy == 2'b11 && !loading[1] && grants_shown < GRANTS_SHOWN
              && pass_kind[s] inside {PASS_X, PASS_Y, PASS_YFINAL, PASS_OUT}) begin
            $display("cycle %0d slot %0d granted pass %s", cycle, s, kind_name(pass_kind[s]));
            grants_shown++;
          end
          if (pass_kind[s] == PASS_X) begin
            if (x_seen[s]) begin
              last_span[s] = int'(cycle - x_start[s]);
              spans[s]++;
              span_sum[s] += longint'(last_span[s]);
              if (last_span[s] - 3 * sizes[s] / 2 > worst[s]) worst[s] = last_span[s] - 3 * sizes[s] / 2;
            end
            x_seen[s] = 1'b1;
            x_start[s] = cycle;
          end
          if (pass_kind[s] == PASS_YFINAL) x_seen[s] = 1'b0;
          if ((pass_kind[s] == PASS_Y || pass_kind[s] == PASS_YFINAL) && damping_slot[s] != damping) begin
            $display("ERROR slot %0d damping 0x%04x not sampled (0x%04x)", s, damping_slot[s], damping);
            errors++;
          end
        end
      end

      // one slot at a time in each shared pass
      if (active == 2'b11 && running[0] == running[1]
          && (running[0] == PASS_X || running[0] == PASS_Y || running[0] == PASS_YFINAL || running[0] == PASS_OUT)) begin
        $display("ERROR cycle %0d both slots in pass %s", cycle, kind_name(running[0]));
        errors++;
      end
      for (int s = 0; s < 2; s++) begin
        if (active[s] && running[s] == PASS_X && !(solve_held && solve_slot == 1'(s))) begin
          $display("ERROR cycle %0d slot %0d in pass X without the solve grant", cycle, s);
          errors++;
        end
        if (active[s] && (running[s] == PASS_Y || running[s] == PASS_YFINAL) && !(mm_held && mm_slot == 1'(s))) begin
          $display("ERROR cycle %0d slot %0d in pass Y without the mm grant", cycle, s);
          errors++;
        end
      end
    end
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

  task automatic command(input logic [47:0] data);
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_data = data;
    @(negedge clk);
    cmd_valid = 1'b0;
  endtask

  function automatic logic [47:0] start_command(int slot, int m);
    logic [47:0] data = '0;
    data[45] = 1'(slot);
    data[10:0] = 11'(m);
    data[13:11] = 3'(INNER - 1);
    data[16:14] = 3'(OUTER - 1);
    data[32:17] = 16'h0100;
    return data;
  endfunction

  function automatic logic [47:0] priors_command(int slot);
    logic [47:0] data = '0;
    data[47:46] = 2'd1;
    data[45] = 1'(slot);
    return data;
  endfunction

  // PRIORS STAND-IN
  initial begin
    wait (!rst);
    forever begin
      @(negedge clk);
      for (int s = 0; s < 2; s++) begin
        if (slot_wait[s]) begin
          repeat (PRIORS_DELAY) @(negedge clk);
          command(priors_command(s));
          repeat (4) @(negedge clk);
        end
      end
    end
  end

  // STIMULUS
  string pair;
  int    allocations;
  logic [31:0] value;

  initial begin
    cmd_valid = 1'b0;
    cmd_data = '0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    for (int s = 0; s < 2; s++) begin
      trace[s] = "";
      x_seen[s] = 1'b0;
      spans[s] = 0;
      worst[s] = -1000000;
      span_sum[s] = 0;
    end

    if (!$value$plusargs("pair=%s", pair)) pair = "equal";
    case (pair)
      "small": begin sizes[0] = 1536; sizes[1] = 12; end
      "half":  begin sizes[0] = 1536; sizes[1] = 768; end
      default: begin sizes[0] = 1536; sizes[1] = 1536; end
    endcase
    for (int s = 0; s < 2; s++) expected[s] = sequence_of(sizes[s]);

    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    cfg_read(8'h00, value);
    if (value != 32'h0000_E002) begin
      $display("ERROR ENGINE_ID 0x%08x", value);
      errors++;
    end
    cfg_read(8'h06, value);
    if (value != 32'h8000_0000) begin
      $display("ERROR MAX_EXCESS after reset 0x%08x", value);
      errors++;
    end
    cfg_write(8'h01, 32'h0000_7000);
    cfg_read(8'h01, value);
    if (value != 32'h0000_7000) begin
      $display("ERROR DAMPING read back 0x%08x", value);
      errors++;
    end

    // Tones share one port, so slot 1 loads after slot 0. Slot 1 then takes
    // one allocation after another until slot 0 is done.
    command(start_command(0, sizes[0]));
    cfg_read(8'h02, value);
    if (value[2:0] != 3'd1 || value[6:4] != 3'd0) begin
      $display("ERROR SLOT_STATE 0x%08x while loading", value);
      errors++;
    end
    wait (!loading[0]);
    allocations = 0;
    while (slot_busy[0]) begin
      trace[1] = "";
      command(start_command(1, sizes[1]));
      wait (slot_busy[1]);
      wait (!slot_busy[1]);
      allocations++;
      if (trace[1] != expected[1]) begin
        $display("ERROR slot 1 passes %s, expected %s", trace[1], expected[1]);
        errors++;
      end
    end
    wait (!slot_busy[0]);
    repeat (4) @(negedge clk);

    $display("slot 0 M %0d passes %s", sizes[0], trace[0]);
    $display("slot 1 M %0d passes %s (%0d allocations)", sizes[1], trace[1], allocations);
    if (trace[0] != expected[0]) begin
      $display("ERROR slot 0 expected %s", expected[0]);
      errors++;
    end
    for (int s = 0; s < 2; s++) begin
      if (spans[s] != (INNER - 1) * OUTER * (s == 0 ? 1 : allocations)) begin
        $display("ERROR slot %0d measured %0d iterations", s, spans[s]);
        errors++;
      end
      $display("slot %0d iterations %0d mean %0d cycles, budget 1.5M %0d, largest excess %0d",
               s, spans[s], int'(span_sum[s] / (spans[s] > 0 ? longint'(spans[s]) : 64'sd1)), 3 * sizes[s] / 2, worst[s]);
    end

    cfg_read(8'h04, value);
    if (value != 32'(last_span[0])) begin
      $display("ERROR ITER_CYCLES0 %0d, seen %0d", value, last_span[0]);
      errors++;
    end
    cfg_read(8'h05, value);
    if (value != 32'(last_span[1])) begin
      $display("ERROR ITER_CYCLES1 %0d, seen %0d", value, last_span[1]);
      errors++;
    end
    worst_all = worst[0] > worst[1] ? worst[0] : worst[1];
    cfg_read(8'h06, value);
    $display("MAX_EXCESS %0d", $signed(value));
    if ($signed(value) != worst_all) begin
      $display("ERROR MAX_EXCESS %0d, seen %0d", $signed(value), worst_all);
      errors++;
    end
    cfg_read(8'h08, value);
    if (value != 32'(spans[0] + spans[1])) begin
      $display("ERROR ITER_COUNT %0d, seen %0d", value, spans[0] + spans[1]);
      errors++;
    end
    cfg_write(8'h07, 32'h0);
    cfg_read(8'h06, value);
    if (value != 32'h8000_0000) begin
      $display("ERROR MAX_EXCESS after clear 0x%08x", value);
      errors++;
    end
    cfg_read(8'h08, value);
    if (value != 0) begin
      $display("ERROR ITER_COUNT after clear %0d", value);
      errors++;
    end

    $display("FIGURE iteration_excess_cycles %0d", worst_all);
    if (worst_all > BOUND) begin
      $display("ERROR pair %0d with %0d misses the bound of 1.5M + %0d", sizes[0], sizes[1], BOUND);
      errors++;
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("ERROR watchdog after %0d cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
