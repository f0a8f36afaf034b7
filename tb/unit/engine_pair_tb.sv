// Allocations interleaved in one engine, each run read back for its largest iteration excess.
module engine_pair_tb;

  // Each line of a +cases= file holds the first size, the second size and the
  // cycles from the first start command to the second. It may go on with the
  // inner and outer counts of the first allocation, those of the second and
  // the decoder delay, which default to 4 1 4 1 0. The first allocation goes
  // to slot 0 and the second to slot 1.
  //
  // A +sequence= file lists allocations instead, one a line as size, inner
  // and outer count, and each is started in order in the first free slot.
  // +delay= sets its decoder delay.
  //
  // Tones come one every second cycle, each allocation's after the one
  // started before it on the shared port. The decoder delay counts the cycles
  // from the last LLR beat of a set to its priors-written command, for every
  // set but the last of an allocation. The prior data read back is zero,
  // since the schedule does not depend on it.
  localparam int CASE_WATCHDOG = 200000;
  localparam int MAX_ALLOCATIONS = 256;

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
  logic command_taken = 1'b0;
  int   clock_count = 0;

  always @(posedge clk) begin
    clock_count++;
    if (llr_valid === 1'b1) llr_beats++;
    if (prior_rd_en === 1'b1) prior_read_seen = 1'b1;
    command_taken = cmd_valid === 1'b1 && cmd_ready === 1'b1;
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

  function automatic logic [47:0] start_command(int slot, int m, int inner, int outer);
    logic [47:0] data = '0;
    data[47:46] = 2'd0;
    data[45] = 1'(slot);
    data[10:0] = 11'(m);
    data[13:11] = 3'(inner - 1);
    data[16:14] = 3'(outer - 1);
    data[32:17] = 16'h1504;
    return data;
  endfunction

  function automatic logic [47:0] priors_command(int slot);
    logic [47:0] data = '0;
    data[47:46] = 2'd1;
    data[45] = 1'(slot);
    return data;
  endfunction

  // ALLOCATIONS OF ONE RUN
  // A fixed slot of -1 takes the first free slot.
  int allocations = 0;
  int size_of      [MAX_ALLOCATIONS];
  int inner_of     [MAX_ALLOCATIONS];
  int outer_of     [MAX_ALLOCATIONS];
  int earliest_of  [MAX_ALLOCATIONS];
  int fixed_slot   [MAX_ALLOCATIONS];
  int slot_of      [MAX_ALLOCATIONS];
  int accepted_at  [MAX_ALLOCATIONS];
  int tones_from   [MAX_ALLOCATIONS];
  int sets_of      [MAX_ALLOCATIONS];
  int beats_of     [MAX_ALLOCATIONS];
  int final_beat_at[MAX_ALLOCATIONS];
  int end_cycle;

  task automatic add_allocation(input int m, input int inner, input int outer, input int earliest, input int slot);
    size_of[allocations] = m;
    inner_of[allocations] = inner;
    outer_of[allocations] = outer;
    earliest_of[allocations] = earliest;
    fixed_slot[allocations] = slot;
    allocations++;
  endtask

  // RUN STATE
  logic       running = 1'b0;
  string      run_name;
  int         run_delay;
  int         cycle;
  int         owner [2];
  int         priors_due [$];
  int         priors_slot [$];
  int         next_start;
  int         start_ready_since;
  int         start_slot;
  int         held;                      // -1 none, 0 start, 1 priors
  int         held_slot;
  int         tone_owner;
  int         last_tone_at;
  int         progress_at;
  int         wake_at;
  logic [1:0] busy_seen;
  logic [1:0] wait_seen;

  // CYCLE BY CYCLE DRIVE
  // Commands and tones are driven from the first command on, with one
  // command on the port at a time, held until cmd_ready takes it. Cycles in
  // which nothing can happen are passed over in one wait, which keeps long
  // runs fast.
  task automatic drive_cycle();
    int a;
    int tone;

    // command taken in the last cycle
    if (command_taken && held >= 0) begin
      if (held == 0) begin
        slot_of[next_start] = held_slot;
        accepted_at[next_start] = cycle - 1;
        tones_from[next_start] = (cycle > last_tone_at + 2) ? cycle : last_tone_at + 2;
        last_tone_at = tones_from[next_start] + 2 * (size_of[next_start] - 1);
        owner[held_slot] = next_start;
        next_start++;
        start_ready_since = -1;
      end
      held = -1;
      progress_at = cycle;
    end

    // LLR beat in this cycle
    if (llr_valid === 1'b1) begin
      a = owner[llr_slot];
      progress_at = cycle;
      end_cycle = cycle;
      if (a < 0) begin
        $display("ERROR %s LLR beat for idle slot %0d in cycle %0d", run_name, llr_slot, cycle);
        errors++;
      end else begin
        beats_of[a]++;
        if (llr_last === 1'b1) begin
          sets_of[a]++;
          if (beats_of[a] != sets_of[a] * size_of[a] / 2) begin
            $display("ERROR %s allocation %0d set %0d ends after %0d LLR beats", run_name, a, sets_of[a],
                     beats_of[a]);
            errors++;
          end
          if (sets_of[a] < outer_of[a]) begin
            priors_due.push_back(cycle + run_delay);
            priors_slot.push_back(llr_slot);
          end else begin
            final_beat_at[a] = cycle;
          end
        end
      end
    end

    // slots left idle
    for (int s = 0; s < 2; s++) begin
      if (owner[s] >= 0 && final_beat_at[owner[s]] >= 0 && slot_busy[s] === 1'b0) owner[s] = -1;
    end

    // next command
    // A start that has waited longer than the oldest due priors goes first.
    // A priors command is held back until its slot waits, as the top does.
    start_slot = -1;
    if (held < 0 && next_start < allocations && cycle >= earliest_of[next_start]) begin
      if (fixed_slot[next_start] >= 0) start_slot = (owner[fixed_slot[next_start]] < 0) ? fixed_slot[next_start] : -1;
      else if (owner[0] < 0) start_slot = 0;
      else if (owner[1] < 0) start_slot = 1;
      if (start_slot >= 0 && start_ready_since < 0) start_ready_since = cycle;
      if (start_slot < 0) start_ready_since = -1;
    end
    if (held < 0) begin
      if (start_slot >= 0 && (priors_due.size() == 0 || start_ready_since <= priors_due[0])) begin
        held = 0;
        held_slot = start_slot;
        cmd_data = start_command(start_slot, size_of[next_start], inner_of[next_start], outer_of[next_start]);
      end else if (priors_due.size() > 0 && priors_due[0] <= cycle && slot_wait[priors_slot[0]] === 1'b1) begin
        held = 1;
        held_slot = priors_slot[0];
        cmd_data = priors_command(held_slot);
        void'(priors_due.pop_front());
        void'(priors_slot.pop_front());
      end
    end
    cmd_valid = held >= 0;

    // tones
    obs_valid = 1'b0;
    obs_last = 1'b0;
    if (cycle <= last_tone_at) begin
      if (cycle > tones_from[tone_owner] + 2 * (size_of[tone_owner] - 1)) tone_owner++;
      if (cycle >= tones_from[tone_owner] && (cycle - tones_from[tone_owner]) % 2 == 0) begin
        tone = (cycle - tones_from[tone_owner]) / 2;
        obs_valid = 1'b1;
        obs_slot = 1'(slot_of[tone_owner]);
        obs_last = (tone == size_of[tone_owner] - 1);
        if (slot_of[tone_owner] == 0) obs_data = {32'h0000_02e0, 16'(tone * 37), 16'(tone * 53)};
        else obs_data = {32'h0000_02e0, 16'(tone * 41), 16'(tone * 29)};
        progress_at = cycle;
      end
    end

    if (next_start == allocations && owner[0] < 0 && owner[1] < 0 && held < 0 && priors_due.size() == 0) begin
      running = 1'b0;
    end
    if (cycle - progress_at >= CASE_WATCHDOG) begin
      $display("ERROR %s no progress for %0d cycles from cycle %0d", run_name, CASE_WATCHDOG, progress_at);
      errors++;
      running = 1'b0;
    end

    // next cycle that needs a look, unless the engine's outputs change first
    wake_at = cycle + 1;
    if (held < 0 && start_slot < 0 && !obs_valid) begin
      wake_at = progress_at + CASE_WATCHDOG;
      if (cycle < last_tone_at) wake_at = cycle + 1;
      if (priors_due.size() > 0 && priors_due[0] < wake_at) wake_at = (priors_due[0] > cycle) ? priors_due[0] : cycle + 1;
      if (next_start < allocations && earliest_of[next_start] < wake_at) begin
        wake_at = (earliest_of[next_start] > cycle) ? earliest_of[next_start] : cycle + 1;
      end
    end
    busy_seen = slot_busy;
    wait_seen = slot_wait;
  endtask

  function automatic logic single_outer();
    for (int a = 0; a < allocations; a++) begin
      if (outer_of[a] > 1) return 1'b0;
    end
    return 1'b1;
  endfunction

  // ONE RUN
  task automatic run_allocations(input string name, input int delay, output int excess, output int count);
    int          expected_beats;
    int          expected_count;
    int          first_count;
    logic [31:0] value;

    for (int a = 0; a < allocations; a++) begin
      slot_of[a] = -1;
      accepted_at[a] = -1;
      sets_of[a] = 0;
      beats_of[a] = 0;
      final_beat_at[a] = -1;
    end
    owner[0] = -1;
    owner[1] = -1;
    priors_due.delete();
    priors_slot.delete();
    next_start = 0;
    start_ready_since = -1;
    held = -1;
    held_slot = 0;
    tone_owner = 0;
    last_tone_at = -2;
    progress_at = 0;
    end_cycle = 0;
    run_name = name;
    run_delay = delay;

    cfg_write(8'h07, 32'h0);
    llr_beats = 0;
    prior_read_seen = 1'b0;

    first_count = clock_count + 1;
    wake_at = 0;
    running = 1'b1;
    while (running) begin
      @(negedge clk iff (clock_count - first_count >= wake_at || llr_valid === 1'b1 || slot_busy !== busy_seen ||
                         slot_wait !== wait_seen));
      cycle = clock_count - first_count;
      drive_cycle();
    end
    @(negedge clk);
    cmd_valid = 1'b0;
    obs_valid = 1'b0;
    obs_last = 1'b0;
    repeat (8) @(negedge clk);

    cfg_read(8'h06, value);
    excess = $signed(value);
    cfg_read(8'h08, value);
    count = int'(value);

    // iteration count, LLR beats and prior reads
    expected_count = 0;
    expected_beats = 0;
    for (int a = 0; a < allocations; a++) begin
      expected_count += (inner_of[a] - 1) * outer_of[a];
      expected_beats += outer_of[a] * size_of[a] / 2;
    end
    if (count != expected_count) begin
      $display("ERROR %s ITER_COUNT %0d against %0d", name, count, expected_count);
      errors++;
    end
    if (llr_beats != expected_beats) begin
      $display("ERROR %s %0d LLR beats against %0d", name, llr_beats, expected_beats);
      errors++;
    end
    if (prior_read_seen && single_outer()) begin
      $display("ERROR %s prior read with one outer iteration", name);
      errors++;
    end
  endtask

  // PAIR CASES
  task automatic run_pairs(input string path);
    int    file;
    int    fields;
    int    first;
    int    second;
    int    offset;
    int    inner_first;
    int    outer_first;
    int    inner_second;
    int    outer_second;
    int    delay;
    int    excess;
    int    count;
    int    cases;
    string line;
    string name;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      errors++;
      return;
    end
    cases = 0;
    while ($fgets(line, file) != 0) begin
      inner_first = 4;
      outer_first = 1;
      inner_second = 4;
      outer_second = 1;
      delay = 0;
      fields = $sscanf(line, "%d %d %d %d %d %d %d %d", first, second, offset, inner_first, outer_first,
                       inner_second, outer_second, delay);
      if (fields <= 0) continue;
      name = $sformatf("case %0d %0d %0d %0d %0d %0d %0d %0d", first, second, offset, inner_first, outer_first,
                       inner_second, outer_second, delay);
      if (fields != 3 && fields != 8) begin
        $display("ERROR %s: a case has 3 or 8 numbers, not %0d", name, fields);
        errors++;
        continue;
      end
      if (offset < 1) begin
        $display("ERROR %s: the second command needs an offset of 1 or more", name);
        errors++;
        continue;
      end
      if (inner_first < 1 || inner_first > 8 || outer_first < 1 || outer_first > 8 ||
          inner_second < 1 || inner_second > 8 || outer_second < 1 || outer_second > 8 || delay < 0) begin
        $display("ERROR %s: counts run from 1 to 8 and the delay from 0", name);
        errors++;
        continue;
      end
      allocations = 0;
      add_allocation(first, inner_first, outer_first, 0, 0);
      add_allocation(second, inner_second, outer_second, offset, 1);
      run_allocations(name, delay, excess, count);
      $display("CASE %0d %0d %0d %0d %0d %0d %0d %0d excess %0d count %0d", first, second, offset,
               inner_first, outer_first, inner_second, outer_second, delay, excess, count);
      cases++;
    end
    $fclose(file);
    if (cases == 0) begin
      $display("ERROR no cases read from %s", path);
      errors++;
    end
  endtask

  // DESCRIPTOR SEQUENCE
  task automatic run_sequence(input string path, input int delay);
    int     file;
    int     fields;
    int     m;
    int     inner;
    int     outer;
    int     excess;
    int     count;
    longint slot_cycles;
    longint tones;
    string  line;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      errors++;
      return;
    end
    allocations = 0;
    while ($fgets(line, file) != 0) begin
      fields = $sscanf(line, "%d %d %d", m, inner, outer);
      if (fields <= 0) continue;
      if (fields != 3 || inner < 1 || inner > 8 || outer < 1 || outer > 8 || allocations == MAX_ALLOCATIONS) begin
        $display("ERROR sequence line %0d: size, inner count and outer count, each count 1 to 8", allocations + 1);
        errors++;
        continue;
      end
      add_allocation(m, inner, outer, 0, -1);
    end
    $fclose(file);
    if (allocations == 0) begin
      $display("ERROR no allocations read from %s", path);
      errors++;
      return;
    end

    run_allocations("sequence", delay, excess, count);
    slot_cycles = 0;
    tones = 0;
    for (int a = 0; a < allocations; a++) begin
      $display("ALLOCATION %0d size %0d inner %0d outer %0d slot %0d start %0d end %0d hold %0d", a, size_of[a],
               inner_of[a], outer_of[a], slot_of[a], accepted_at[a], final_beat_at[a],
               final_beat_at[a] - accepted_at[a]);
      slot_cycles += final_beat_at[a] - accepted_at[a];
      tones += size_of[a];
    end
    $display("SEQUENCE delay %0d end %0d slot_cycles %0d tones %0d per_tone %0.2f excess %0d count %0d", delay,
             end_cycle, slot_cycles, tones, real'(slot_cycles) / real'(tones), excess, count);
  endtask

  // STIMULUS
  string path;
  int    sequence_delay;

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

    repeat (64) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);

    if ($value$plusargs("sequence=%s", path)) begin
      if (!$value$plusargs("delay=%d", sequence_delay)) sequence_delay = 0;
      run_sequence(path, sequence_delay);
    end else if ($value$plusargs("cases=%s", path)) begin
      run_pairs(path);
    end else begin
      $display("ERROR no +cases= or +sequence= file");
      errors++;
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
