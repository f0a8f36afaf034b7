// Top-level testbench of Monrovia-EQ, driven and checked at the ports, with pin checks in the 256x128 RAM model.

// STATE FOR THE RAM MODEL
package monrovia_eq_tb_state;
  bit    core_running = 1'b0;  // from edge 20 after a core reset
  bit    slot_waiting [8];     // engine k slot s at 2k+s, from the ports
  int    memory_faults = 0;
  string memory_fault = "";
endpackage

module monrovia_eq_tb;

  // SIZES
  localparam int DESC_DEPTH  = 64;
  localparam int TONE_DEPTH  = 32768;
  localparam int LLR_DEPTH   = 16384;
  localparam int PRIOR_DEPTH = 16384;
  localparam int QUEUE_DEPTH = 64;
  localparam int MAX_SETS    = 8;
  localparam logic [7:0] STRAY_TAG = 8'hEE;

  // TOP REGISTERS
  localparam logic [15:0] ADDR_ID            = 16'h0000;
  localparam logic [15:0] ADDR_STATUS        = 16'h0004;
  localparam logic [15:0] ADDR_ECC_CORRECTED = 16'h0008;
  localparam logic [15:0] ADDR_ECC_ERASED    = 16'h000C;
  localparam logic [15:0] ADDR_DESC_REJECTED = 16'h0010;
  localparam logic [15:0] ADDR_PRIOR_DROPPED = 16'h0014;
  localparam logic [15:0] ADDR_COUNTER_CLEAR = 16'h0018;
  localparam logic [15:0] ADDR_SCRATCH       = 16'h001C;
  localparam logic [31:0] ID_VALUE           = 32'h4D45_5101;

  // ENGINE REGISTERS (word addresses)
  localparam int ENGINE_ID    = 0;
  localparam int DAMPING      = 1;
  localparam int SLOT_STATE   = 2;
  localparam int ITER_CYCLES0 = 4;
  localparam int ITER_CYCLES1 = 5;
  localparam int MAX_EXCESS   = 6;
  localparam int STATS_CLEAR  = 7;
  localparam int ITER_COUNT   = 8;
  localparam logic [31:0] DAMPING_RESET = 32'h0000_6000;
  localparam logic [31:0] NO_EXCESS     = 32'h8000_0000;

  // RESET LENGTHS
  localparam int CORE_RESET_CYCLES = 64;
  localparam int REG_RESET_CYCLES  = 4;

  function automatic logic [15:0] engine_addr(int engine, int word);
    return 16'(32'h1000 + 32'h400 * engine + 4 * word);
  endfunction

  // DUT PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] tone_tdata = '0;
  logic         tone_tuser = 1'b0;
  logic         tone_tlast = 1'b0;
  logic         tone_tvalid = 1'b0;
  logic         tone_tready;
  logic [63:0]  desc_data = '0;
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [127:0] prior_tdata = '0;
  logic [7:0]   prior_tuser = '0;
  logic         prior_tlast = 1'b0;
  logic         prior_tvalid = 1'b0;
  logic         prior_tready;
  logic [127:0] llr_tdata;
  logic [8:0]   llr_tuser;
  logic         llr_tlast;
  logic         llr_tvalid;
  logic         llr_tready = 1'b1;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic         reg_ack;
  logic         scan_en = 1'b0;
  logic [39:0]  scan_in = '0;
  logic [39:0]  scan_out;

  monrovia_eq dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .tone_tdata   (tone_tdata),
    .tone_tuser   (tone_tuser),
    .tone_tlast   (tone_tlast),
    .tone_tvalid  (tone_tvalid),
    .tone_tready  (tone_tready),
    .desc_data    (desc_data),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .prior_tdata  (prior_tdata),
    .prior_tuser  (prior_tuser),
    .prior_tlast  (prior_tlast),
    .prior_tvalid (prior_tvalid),
    .prior_tready (prior_tready),
    .llr_tdata    (llr_tdata),
    .llr_tuser    (llr_tuser),
    .llr_tlast    (llr_tlast),
    .llr_tvalid   (llr_tvalid),
    .llr_tready   (llr_tready),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .reg_ack      (reg_ack),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CYCLE COUNTS
  longint cycle = 0;
  longint reg_cycle = 0;

  // RUN SETTINGS
  string  test_name = "workload";
  string  case_name = "";
  int     seed = 1;
  real    clk_period_ns = 0.678;
  real    reg_period_ns = 5.0;
  longint watchdog_cycles = 200000;
  int     errors = 0;
  int     max_errors = 20;
  int     lanes = 2;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
    if (errors >= max_errors) begin
      $display("%s: stopped after %0d errors", test_name, errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void check_equal(string what, logic [31:0] seen, logic [31:0] expected);
    if (seen !== expected)
      fail($sformatf("%s is 0x%08h, expected 0x%08h", what, seen, expected));
  endfunction

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns * 0.5 * 1ns) clk = ~clk;
  end

  // The register clock starts at a seed-dependent phase so that runs with
  // different seeds see different alignments of the two clocks.
  initial begin
    int phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #((1.0 + 0.37 * (phase_seed % 11)) * 1ns);
    forever #(reg_period_ns * 0.5 * 1ns) reg_clk = ~reg_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge reg_clk) reg_cycle <= reg_cycle + 1;

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      $display("ERROR %s: watchdog expired after %0d cycles", test_name, cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // VECTORS
  logic [63:0]  desc_mem  [DESC_DEPTH];
  logic [127:0] index_mem [DESC_DEPTH + 1];
  logic [131:0] tone_mem  [TONE_DEPTH];
  logic [143:0] llr_mem   [LLR_DEPTH];
  logic [143:0] prior_mem [PRIOR_DEPTH];
  logic [127:0] llr_seen  [LLR_DEPTH];
  int desc_count = 0;
  int tone_count = 0;
  int llr_count = 0;
  int prior_count = 0;
  int max_m = 0;

  int alloc_carrier    [DESC_DEPTH];
  int alloc_m          [DESC_DEPTH];
  int alloc_tag        [DESC_DEPTH];
  int alloc_inner      [DESC_DEPTH];
  int alloc_outer      [DESC_DEPTH];
  bit alloc_refused    [DESC_DEPTH];
  int alloc_tone_start [DESC_DEPTH];
  int alloc_llr_start  [DESC_DEPTH];
  int alloc_prior_start[DESC_DEPTH];
  int alloc_allowed = DESC_DEPTH;     // descriptors from this index on are held back
  int alloc_offset [DESC_DEPTH];      // offered this many cycles after the previous one's first tone beat

  task automatic load_case(string name);
    string prefix;
    prefix = {"tb/vectors/", name};
    $readmemh({prefix, "_desc.hex"}, desc_mem);
    $readmemh({prefix, "_index.hex"}, index_mem);
    $readmemh({prefix, "_tone.hex"}, tone_mem);
    $readmemh({prefix, "_llr.hex"}, llr_mem);
    $readmemh({prefix, "_prior.hex"}, prior_mem);
    desc_count  = int'(index_mem[0][127:96]);
    tone_count  = int'(index_mem[0][95:64]);
    llr_count   = int'(index_mem[0][63:32]);
    prior_count = int'(index_mem[0][31:0]);
    if (desc_count == 0 || desc_count > DESC_DEPTH || tone_count > TONE_DEPTH ||
        llr_count > LLR_DEPTH || prior_count > PRIOR_DEPTH) begin
      fail($sformatf("vectors of case %s missing or too large", name));
      desc_count = 0;
    end
    max_m = 0;
    alloc_allowed = DESC_DEPTH;
    for (int i = 0; i < desc_count; i++) begin
      alloc_offset[i]       = 0;
      alloc_carrier[i]     = int'(desc_mem[i][1:0]);
      alloc_m[i]           = int'(desc_mem[i][12:2]);
      alloc_tag[i]         = int'(desc_mem[i][20:13]);
      alloc_inner[i]       = int'(desc_mem[i][23:21]) + 1;
      alloc_outer[i]       = int'(desc_mem[i][26:24]) + 1;
      alloc_refused[i]     = index_mem[i + 1][96];
      alloc_tone_start[i]  = int'(index_mem[i + 1][95:64]);
      alloc_llr_start[i]   = int'(index_mem[i + 1][63:32]);
      alloc_prior_start[i] = int'(index_mem[i + 1][31:0]);
      if (!alloc_refused[i] && alloc_m[i] > max_m)
        max_m = alloc_m[i];
    end
    $display("%s: case %s, %0d descriptors, %0d tone beats, %0d LLR beats, %0d prior beats",
             test_name, name, desc_count, tone_count, llr_count, prior_count);
  endtask

  // Keeps `count` descriptors of the loaded case from index `first` on, so
  // that a run can play part of a case alone.
  task automatic keep_allocations(int first, int count);
    for (int i = 0; i < count; i++) begin
      desc_mem[i]          = desc_mem[first + i];
      alloc_offset[i]      = 0;
      alloc_carrier[i]     = alloc_carrier[first + i];
      alloc_m[i]           = alloc_m[first + i];
      alloc_tag[i]         = alloc_tag[first + i];
      alloc_inner[i]       = alloc_inner[first + i];
      alloc_outer[i]       = alloc_outer[first + i];
      alloc_refused[i]     = alloc_refused[first + i];
      alloc_tone_start[i]  = alloc_tone_start[first + i];
      alloc_llr_start[i]   = alloc_llr_start[first + i];
      alloc_prior_start[i] = alloc_prior_start[first + i];
    end
    desc_count = count;
    tone_count = 0;
    llr_count = 0;
    prior_count = 0;
    max_m = 0;
    for (int i = 0; i < count; i++) begin
      if (alloc_refused[i])
        continue;
      tone_count += 2 * alloc_m[i];
      llr_count += alloc_outer[i] * alloc_m[i] / 4;
      prior_count += (alloc_outer[i] - 1) * alloc_m[i] / 4;
      if (alloc_m[i] > max_m)
        max_m = alloc_m[i];
    end
  endtask

  // TRAFFIC CONTROL
  // The sequences set these between clock edges, so the stream processes see
  // a change at the next edge.
  bit traffic_clear = 1'b0;
  bit fe_enable = 1'b0;
  bit fe_strict = 1'b0;
  bit dec_enable = 1'b0;
  int tone_gap_percent = 0;
  int llr_ready_percent = 100;
  bit llr_hold = 1'b0;
  int prior_delay [4] = '{0, 0, 0, 0};
  bit prior_hold_tag [256];
  int extra_prior_tag = -1;
  int extra_prior_beats = 0;
  int stray_request = 0;

  // FRONT END
  int     carrier_done [4];          // final LLR sets seen, per carrier
  int     desc_current = -1;
  bit     desc_sent       [DESC_DEPTH];
  bit     desc_taken      [DESC_DEPTH];
  longint desc_take_cycle [DESC_DEPTH];
  longint tone_first_cycle[DESC_DEPTH];
  longint tone_last_cycle [DESC_DEPTH];
  int     tone_queue      [DESC_DEPTH];
  int     tone_head = 0;
  int     tone_tail = 0;
  int     tone_pos = 0;
  int     carrier_taken [4];
  longint first_take_cycle = -1;
  longint first_desc_cycle = -1;
  int     tones_while_full = 0;

  function automatic bit offer_due(int i);
    if (i >= alloc_allowed)
      return 1'b0;
    if (alloc_offset[i] > 0 && i > 0)
      return tone_first_cycle[i - 1] >= 0 && cycle >= tone_first_cycle[i - 1] + longint'(alloc_offset[i]);
    return 1'b1;
  endfunction

  function automatic int next_descriptor();
    bit blocked [4];
    for (int c = 0; c < 4; c++)
      blocked[c] = 1'b0;
    for (int i = 0; i < desc_count; i++) begin
      if (desc_sent[i])
        continue;
      if (fe_strict && !offer_due(i))
        return -1;
      if (!offer_due(i))
        continue;
      if (fe_strict || alloc_refused[i])
        return i;
      if (blocked[alloc_carrier[i]])
        continue;
      if (carrier_taken[alloc_carrier[i]] - carrier_done[alloc_carrier[i]] < 2)
        return i;
      blocked[alloc_carrier[i]] = 1'b1;
    end
    return -1;
  endfunction

  function automatic bit engine_full_waiting();
    for (int i = 0; i < desc_count; i++)
      if (!desc_sent[i] && !alloc_refused[i] &&
          carrier_taken[alloc_carrier[i]] - carrier_done[alloc_carrier[i]] >= 2)
        return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    if (traffic_clear) begin
      desc_valid <= 1'b0;
      tone_tvalid <= 1'b0;
      desc_current = -1;
      tone_head = 0;
      tone_tail = 0;
      tone_pos = 0;
      first_take_cycle = -1;
      first_desc_cycle = -1;
      tones_while_full = 0;
      for (int c = 0; c < 4; c++)
        carrier_taken[c] = 0;
      for (int i = 0; i < DESC_DEPTH; i++) begin
        desc_sent[i] = 1'b0;
        desc_taken[i] = 1'b0;
        desc_take_cycle[i] = -1;
        tone_first_cycle[i] = -1;
        tone_last_cycle[i] = -1;
      end
    end else begin

      // descriptor taken
      if (desc_valid && desc_ready) begin
        desc_taken[desc_current] = 1'b1;
        desc_take_cycle[desc_current] = cycle - 1;
        if (first_take_cycle < 0)
          first_take_cycle = cycle - 1;
        if (!alloc_refused[desc_current]) begin
          tone_queue[tone_tail] = desc_current;
          tone_tail++;
          carrier_taken[alloc_carrier[desc_current]]++;
        end
        desc_current = -1;
      end

      // tone beat taken
      if (tone_tvalid && tone_tready) begin
        if (tone_pos == 0)
          tone_first_cycle[tone_queue[tone_head]] = cycle - 1;
        if (engine_full_waiting())
          tones_while_full++;
        tone_pos++;
        if (tone_pos == 2 * alloc_m[tone_queue[tone_head]]) begin
          tone_last_cycle[tone_queue[tone_head]] = cycle - 1;
          tone_head++;
          tone_pos = 0;
        end
      end

      // offer the next descriptor
      if (fe_enable && desc_current < 0) begin
        desc_current = next_descriptor();
        if (desc_current >= 0) begin
          desc_sent[desc_current] = 1'b1;
          if (first_desc_cycle < 0)
            first_desc_cycle = cycle;
        end
      end
      if (desc_current >= 0) begin
        desc_valid <= 1'b1;
        desc_data <= desc_mem[desc_current];
      end else begin
        desc_valid <= 1'b0;
      end

      // offer the next tone beat, holding an offered beat until it is taken
      if (!(tone_tvalid && !tone_tready)) begin
        if (fe_enable && tone_head != tone_tail && $urandom_range(99) >= tone_gap_percent) begin
          logic [131:0] beat;
          beat = tone_mem[alloc_tone_start[tone_queue[tone_head]] + tone_pos];
          tone_tvalid <= 1'b1;
          tone_tuser <= beat[128];
          tone_tlast <= beat[129];
          tone_tdata <= beat[127:0];
        end else begin
          tone_tvalid <= 1'b0;
        end
      end
    end
  end

  // SLOT WAITS
  // A slot waits from the last beat of a set that is not final until the
  // last beat of its priors. The bench counts the wait from WAIT_MARGIN
  // cycles after that beat, since the engine may end the set later.
  localparam int WAIT_MARGIN = 16;
  int     slot_of     [DESC_DEPTH] = '{default: -1};
  int     slot_holder [8] = '{default: -1};    // engine k slot s at 2k+s
  longint wait_from   [8] = '{default: -1};

  // DECODER STAND-IN
  int     llr_pos        [DESC_DEPTH];
  int     llr_sets_done  [DESC_DEPTH];
  bit     alloc_done     [DESC_DEPTH];
  longint llr_first_cycle[DESC_DEPTH][MAX_SETS];
  longint prior_last_cycle[DESC_DEPTH][MAX_SETS];
  longint final_cycle    [DESC_DEPTH];
  int     set_owner = -1;
  int     llr_beats = 0;
  int     llr_values = 0;
  int     llr_values_equal = 0;
  int     llr_signs_equal = 0;
  longint last_llr_cycle = -1;
  bit     llr_stalled = 1'b0;
  logic [138:0] llr_held;

  int     queue_alloc [QUEUE_DEPTH];
  int     queue_set   [QUEUE_DEPTH];
  longint queue_time  [QUEUE_DEPTH];
  bit     queue_valid [QUEUE_DEPTH];

  int     send_alloc = -1;
  int     send_set = 0;
  int     send_beat = 0;
  int     send_total = 0;
  bit     send_stray = 1'b0;
  int     prior_beats = 0;
  int     extra_taken = 0;
  int     stray_taken = 0;
  longint stray_take_cycle = -1;
  longint stray_cycles [$];
  int     prior_stall = 0;
  int     prior_stall_max = 0;
  int     prior_late_max [4];     // cycles a prior set waited past its delay, per engine

  function automatic int find_alloc(int tag);
    for (int i = 0; i < desc_count; i++)
      if (desc_taken[i] && !alloc_refused[i] && !alloc_done[i] && alloc_tag[i] == tag)
        return i;
    return -1;
  endfunction

  function automatic void queue_priors(int alloc, int set);
    for (int q = 0; q < QUEUE_DEPTH; q++) begin
      if (!queue_valid[q]) begin
        queue_valid[q] = 1'b1;
        queue_alloc[q] = alloc;
        queue_set[q] = set;
        queue_time[q] = cycle + longint'(prior_delay[alloc_carrier[alloc]]);
        return;
      end
    end
    fail("prior queue overflow");
  endfunction

  function automatic int pick_priors();
    int best;
    best = -1;
    for (int q = 0; q < QUEUE_DEPTH; q++)
      if (queue_valid[q] && queue_time[q] <= cycle && !prior_hold_tag[alloc_tag[queue_alloc[q]]])
        if (best < 0 || queue_time[q] < queue_time[best])
          best = q;
    return best;
  endfunction

  function automatic void check_llr_beat();
    int alloc;
    int beats_per_set;
    int set;
    logic [143:0] expected;
    logic [143:0] seen;
    alloc = find_alloc(int'(llr_tuser[7:0]));
    if (alloc < 0) begin
      fail($sformatf("LLR beat with tag %0d, which has no allocation in flight", llr_tuser[7:0]));
      return;
    end
    if (set_owner >= 0 && set_owner != alloc)
      fail($sformatf("LLR beat of tag %0d inside a set of tag %0d", alloc_tag[alloc], alloc_tag[set_owner]));
    beats_per_set = alloc_m[alloc] / 4;
    if (llr_pos[alloc] >= beats_per_set * alloc_outer[alloc]) begin
      fail($sformatf("LLR beat of tag %0d beyond its %0d sets", alloc_tag[alloc], alloc_outer[alloc]));
      return;
    end
    set = llr_pos[alloc] / beats_per_set;
    expected = llr_mem[alloc_llr_start[alloc] + llr_pos[alloc]];
    seen = {llr_tlast, 6'b0, llr_tuser, llr_tdata};
    for (int j = 0; j < 32; j++) begin
      llr_values++;
      if (seen[4 * j +: 4] === expected[4 * j +: 4])
        llr_values_equal++;
      if (seen[4 * j + 3] === expected[4 * j + 3])
        llr_signs_equal++;
    end
    if (seen !== expected)
      fail($sformatf("tag %0d set %0d beat %0d: tlast %0d tuser 0x%03h data 0x%032h, expected tlast %0d tuser 0x%03h data 0x%032h",
                     alloc_tag[alloc], set, llr_pos[alloc] % beats_per_set, seen[143], seen[136:128], seen[127:0],
                     expected[143], expected[136:128], expected[127:0]));
    if (llr_pos[alloc] % beats_per_set == 0)
      llr_first_cycle[alloc][set] = cycle - 1;
    llr_seen[alloc_llr_start[alloc] + llr_pos[alloc]] = llr_tdata;
    llr_pos[alloc]++;
    llr_beats++;
    last_llr_cycle = cycle - 1;
    set_owner = alloc;
    if (llr_pos[alloc] % beats_per_set == 0) begin
      set_owner = -1;
      llr_sets_done[alloc]++;
      if (set == alloc_outer[alloc] - 1) begin
        alloc_done[alloc] = 1'b1;
        final_cycle[alloc] = cycle - 1;
        carrier_done[alloc_carrier[alloc]]++;
      end else begin
        queue_priors(alloc, set);
        if (slot_of[alloc] >= 0)
          wait_from[2 * alloc_carrier[alloc] + slot_of[alloc]] = cycle + WAIT_MARGIN;
      end
    end
  endfunction

  always @(posedge clk) begin
    if (traffic_clear) begin
      prior_tvalid <= 1'b0;
      llr_tready <= 1'b1;
      set_owner = -1;
      llr_beats = 0;
      llr_values = 0;
      llr_values_equal = 0;
      llr_signs_equal = 0;
      last_llr_cycle = -1;
      llr_stalled = 1'b0;
      send_alloc = -1;
      send_stray = 1'b0;
      prior_beats = 0;
      extra_taken = 0;
      stray_taken = 0;
      stray_take_cycle = -1;
      stray_cycles.delete();
      prior_stall = 0;
      prior_stall_max = 0;
      for (int c = 0; c < 4; c++) begin
        carrier_done[c] = 0;
        prior_late_max[c] = 0;
      end
      for (int q = 0; q < QUEUE_DEPTH; q++)
        queue_valid[q] = 1'b0;
      for (int i = 0; i < DESC_DEPTH; i++) begin
        llr_pos[i] = 0;
        llr_sets_done[i] = 0;
        alloc_done[i] = 1'b0;
        final_cycle[i] = -1;
        for (int s = 0; s < MAX_SETS; s++) begin
          llr_first_cycle[i][s] = -1;
          prior_last_cycle[i][s] = -1;
        end
      end
    end else begin

      // LLR beats hold while stalled
      if (llr_stalled && !core_in_reset() && llr_held !== {llr_tvalid, llr_tlast, llr_tuser, llr_tdata})
        fail("LLR beat changed while llr_tready was low");

      // LLR beat taken, outside core resets
      if (llr_tvalid === 1'b1 && llr_tready && !core_in_reset())
        check_llr_beat();
      llr_stalled = llr_tvalid === 1'b1 && !llr_tready;
      llr_held = {llr_tvalid, llr_tlast, llr_tuser, llr_tdata};

      // prior beat taken
      if (prior_tvalid && prior_tready) begin
        if (send_stray) begin
          stray_taken++;
          stray_cycles.push_back(cycle - 1);
          if (stray_take_cycle < 0)
            stray_take_cycle = cycle - 1;
        end else if (send_beat < alloc_m[send_alloc] / 4) begin
          prior_beats++;
        end else begin
          extra_taken++;
        end
        send_beat++;
        if (send_beat == send_total) begin
          if (!send_stray) begin
            prior_last_cycle[send_alloc][send_set] = cycle - 1;
            if (slot_of[send_alloc] >= 0)
              wait_from[2 * alloc_carrier[send_alloc] + slot_of[send_alloc]] = -1;
          end
          send_alloc = -1;
          send_stray = 1'b0;
        end
      end

      // prior stall length, outside resets
      if (prior_tvalid && prior_tready === 1'b0 && !core_in_reset()) begin
        prior_stall++;
        if (prior_stall > prior_stall_max)
          prior_stall_max = prior_stall;
      end else begin
        prior_stall = 0;
      end

      // start the next prior set
      if (dec_enable && send_alloc < 0 && !send_stray) begin
        if (stray_request > 0) begin
          send_stray = 1'b1;
          send_beat = 0;
          send_total = stray_request;
          stray_request = 0;
        end else begin
          int q;
          q = pick_priors();
          if (q >= 0) begin
            queue_valid[q] = 1'b0;
            if (cycle - queue_time[q] > longint'(prior_late_max[alloc_carrier[queue_alloc[q]]]))
              prior_late_max[alloc_carrier[queue_alloc[q]]] = int'(cycle - queue_time[q]);
            send_alloc = queue_alloc[q];
            send_set = queue_set[q];
            send_beat = 0;
            send_total = alloc_m[send_alloc] / 4;
            if (alloc_tag[send_alloc] == extra_prior_tag)
              send_total += extra_prior_beats;
          end
        end
      end

      // drive the prior stream
      if (send_stray) begin
        prior_tvalid <= 1'b1;
        prior_tuser <= STRAY_TAG;
        prior_tlast <= send_beat == send_total - 1;
        prior_tdata <= {4{32'h7777_7777}};
      end else if (send_alloc >= 0) begin
        int per_set;
        per_set = alloc_m[send_alloc] / 4;
        prior_tvalid <= 1'b1;
        prior_tuser <= 8'(alloc_tag[send_alloc]);
        prior_tlast <= send_beat == send_total - 1;
        if (send_beat < per_set)
          prior_tdata <= prior_mem[alloc_prior_start[send_alloc] + send_set * per_set + send_beat][127:0];
        else
          prior_tdata <= {4{32'h8888_8888}};
      end else begin
        prior_tvalid <= 1'b0;
      end

      // LLR ready
      if (dec_enable)
        llr_tready <= !llr_hold && $urandom_range(99) < llr_ready_percent;
    end
  end

  // LLR BEATS AFTER A STOP
  // After a stop of STOP_CYCLES or more, while llr_tready stays high, at
  // least RUN_BEATS beats leave in consecutive cycles, and the gap that ends
  // them is at most GAP_CYCLES long (interface, section LLRs). The end of
  // the set ends the check.
  localparam int STOP_CYCLES = 1000;
  localparam int RUN_BEATS   = 13;
  localparam int GAP_CYCLES  = 3;
  int llr_stop = 0;
  int run_beats = 0;      // 0 outside a run
  int run_gap = 0;
  int run_engine = 0;
  int llr_runs [4] = '{0, 0, 0, 0};   // runs checked to their first gap, per engine

  always @(posedge clk) begin
    bit taken;
    taken = llr_tvalid === 1'b1 && llr_tready;
    if (traffic_clear || core_in_reset() || !llr_tready) begin
      run_beats = 0;
    end else if (run_beats > 0 && taken) begin
      if (run_gap > 0) begin
        llr_runs[run_engine]++;
        run_beats = 0;
      end else begin
        run_beats++;
      end
      if (llr_tlast)
        run_beats = 0;
    end else if (run_beats > 0) begin
      if (run_gap == 0 && run_beats < RUN_BEATS)
        fail($sformatf("%0d LLR beats of engine %0d in consecutive cycles after a stop, expected %0d",
                       run_beats, run_engine, RUN_BEATS));
      run_gap++;
      if (run_gap > GAP_CYCLES)
        fail($sformatf("gap of more than %0d cycles after the first %0d LLR beats of engine %0d after a stop",
                       GAP_CYCLES, run_beats, run_engine));
      if (run_beats < RUN_BEATS || run_gap > GAP_CYCLES)
        run_beats = 0;
    end else if (taken && llr_stop >= STOP_CYCLES && !llr_tlast) begin
      int alloc;
      alloc = find_alloc(int'(llr_tuser[7:0]));
      run_engine = alloc < 0 ? 0 : alloc_carrier[alloc];
      run_beats = 1;
      run_gap = 0;
    end
    if (llr_tvalid === 1'b1 && !llr_tready)
      llr_stop++;
    else
      llr_stop = 0;
  end

  // CORE RESET WINDOW
  // A value sampled at a rising edge belongs to the cycle before it, so the
  // checks work on cycle - 1. Reset timing is counted in edges from the first
  // edge that samples the pin at its new level (edge 0), and cycle n starts
  // at edge n - change - 1.
  function automatic longint edge_after(longint sampled, longint change);
    return sampled - change - 1;
  endfunction

  longint core_fall = 0;
  longint core_rise = -1;
  longint rise_seen = -1;
  longint desc_up = -1;
  longint prior_up = -1;

  function automatic string core_reset_cycle(longint sampled);
    if (core_rise < 0)
      return $sformatf("edge %0d after rst_n fell", edge_after(sampled, core_fall));
    return $sformatf("edge %0d after rst_n rose", edge_after(sampled, core_rise));
  endfunction

  function automatic bit core_in_reset();
    return core_rise < 0 || edge_after(cycle - 1, core_rise) < 20;
  endfunction

  always @(posedge clk) begin
    longint sampled;
    sampled = cycle - 1;
    if (edge_after(sampled, core_fall) >= 4 && (core_rise < 0 || edge_after(sampled, core_rise) < 20)) begin
      if (desc_ready !== 1'b0)
        fail($sformatf("desc_ready is %b in core reset, %s", desc_ready, core_reset_cycle(sampled)));
      if (tone_tready !== 1'b0)
        fail($sformatf("tone_tready is %b in core reset, %s", tone_tready, core_reset_cycle(sampled)));
      if (prior_tready !== 1'b0)
        fail($sformatf("prior_tready is %b in core reset, %s", prior_tready, core_reset_cycle(sampled)));
      if (llr_tvalid !== 1'b0)
        fail($sformatf("llr_tvalid is %b in core reset, %s", llr_tvalid, core_reset_cycle(sampled)));
      if (llr_tuser !== 9'h0 || llr_tlast !== 1'b0)
        fail($sformatf("llr_tuser 0x%03h and llr_tlast %b in core reset, %s", llr_tuser, llr_tlast,
                       core_reset_cycle(sampled)));
    end
    if (core_rise != rise_seen) begin
      rise_seen = core_rise;
      desc_up = -1;
      prior_up = -1;
    end
    if (core_rise >= 0 && sampled > core_rise && desc_up < 0 && (desc_ready === 1'b1 || sampled == core_rise + 200)) begin
      desc_up = edge_after(sampled, core_rise);
      if (desc_up != 20)
        fail($sformatf("desc_ready first high from edge %0d after rst_n rose, expected 20", desc_up));
    end
    if (core_rise >= 0 && sampled > core_rise && prior_up < 0 && (prior_tready === 1'b1 || sampled == core_rise + 200)) begin
      prior_up = edge_after(sampled, core_rise);
      if (prior_up != 20)
        fail($sformatf("prior_tready first high from edge %0d after rst_n rose, expected 20", prior_up));
    end
    if (core_rise >= 0 && sampled >= core_rise && tone_tready !== 1'b0 &&
        (first_take_cycle < 0 || sampled <= first_take_cycle))
      fail("tone_tready is high after reset before any descriptor was taken");
  end

  // RAM MODEL STATE AND REPORTS
  // Slots are given lowest free first, as in the interface. A descriptor
  // taken while both slots of its engine are held gets the first to free.
  int memory_faults_seen = 0;

  // Slots are not given in the cycle of a clear, because the front end
  // clears desc_taken in the same cycle, and a stale flag of the previous
  // round would give every allocation slot 0 for the whole round.
  always @(posedge clk) begin
    if (traffic_clear || core_in_reset()) begin
      for (int i = 0; i < DESC_DEPTH; i++)
        slot_of[i] = -1;
      for (int i = 0; i < 8; i++) begin
        slot_holder[i] = -1;
        wait_from[i] = -1;
      end
    end else begin
      for (int i = 0; i < desc_count; i++) begin
        if (desc_taken[i] && !alloc_refused[i] && slot_of[i] < 0) begin
          for (int s = 0; s < 2; s++) begin
            int held;
            held = slot_holder[2 * alloc_carrier[i] + s];
            if (slot_of[i] < 0 && (held < 0 || alloc_done[held])) begin
              slot_of[i] = s;
              slot_holder[2 * alloc_carrier[i] + s] = i;
            end
          end
        end
      end
    end
    monrovia_eq_tb_state::core_running = !core_in_reset();
    for (int i = 0; i < 8; i++)
      monrovia_eq_tb_state::slot_waiting[i] = wait_from[i] >= 0 && cycle >= wait_from[i];
    if (monrovia_eq_tb_state::memory_faults != memory_faults_seen) begin
      memory_faults_seen = monrovia_eq_tb_state::memory_faults;
      fail(monrovia_eq_tb_state::memory_fault);
    end
  end

  // Sequences drive core inputs a quarter period after the clk edge. After
  // clk_edge() the current cycle is cycle - 1.
  task automatic clk_edge();
    @(posedge clk);
    #(clk_period_ns * 0.25 * 1ns);
  endtask

  task automatic core_reset_low();
    clk_edge();
    rst_n = 1'b0;
    core_fall = cycle - 1;
    core_rise = -1;
  endtask

  task automatic core_reset_high();
    clk_edge();
    rst_n = 1'b1;
    core_rise = cycle - 1;
  endtask

  function automatic int core_reset_cycles();
    int by_reg_clk;
    by_reg_clk = int'($ceil(REG_RESET_CYCLES * reg_period_ns / clk_period_ns)) + 1;
    return by_reg_clk > CORE_RESET_CYCLES ? by_reg_clk : CORE_RESET_CYCLES;
  endfunction

  task automatic core_reset();
    core_reset_low();
    clk_cycles(core_reset_cycles() - 1);
    core_reset_high();
  endtask

  // REGISTER PORT
  longint reg_fall = 0;
  longint reg_rise = -1;
  bit     ack_prev = 1'b0;
  logic [31:0] rdata_held = '0;
  int     ack_count = 0;
  longint ack_cycle = -1;
  longint ack_clk_cycle = -1;
  realtime ack_time = 0;
  logic [31:0] ack_data = '0;

  function automatic string reg_reset_cycle(longint sampled);
    if (reg_rise < 0)
      return $sformatf("reg_clk edge %0d after reg_rst_n fell", edge_after(sampled, reg_fall));
    return $sformatf("reg_clk edge %0d after reg_rst_n rose", edge_after(sampled, reg_rise));
  endfunction

  function automatic bit reg_window(longint sampled);
    return edge_after(sampled, reg_fall) >= 4 && (reg_rise < 0 || edge_after(sampled, reg_rise) < 4);
  endfunction

  always @(posedge reg_clk) begin
    longint sampled;
    sampled = reg_cycle - 1;
    if (reg_window(sampled)) begin
      if (reg_ack !== 1'b0)
        fail($sformatf("reg_ack is %b in register-port reset, %s", reg_ack, reg_reset_cycle(sampled)));
      if (reg_rdata !== 32'h0)
        fail($sformatf("reg_rdata is 0x%08h in register-port reset, %s", reg_rdata, reg_reset_cycle(sampled)));
    end else if (reg_rise >= 0 && edge_after(sampled, reg_rise) >= 4) begin
      if (reg_ack === 1'b1 && ack_prev)
        fail("reg_ack high for two cycles");
      if (reg_ack === 1'b1 && !reg_req)
        fail("reg_ack without a request");
      if (reg_ack !== 1'b1 && reg_rdata !== rdata_held)
        fail($sformatf("reg_rdata changed from 0x%08h to 0x%08h between accesses, %s", rdata_held, reg_rdata,
                       reg_reset_cycle(sampled)));
    end
    if (reg_ack === 1'b1) begin
      ack_count++;
      ack_cycle = sampled;
      ack_time = $realtime;
      ack_clk_cycle = cycle - 1;
      ack_data = reg_rdata;
    end
    ack_prev = reg_ack === 1'b1;
    rdata_held = reg_rdata;
  end

  // Sequences drive register inputs 2.0 ns after the reg_clk edge, as the
  // port's input delay, and leave the sampling to the monitor above. After
  // reg_edge() the current cycle is reg_cycle - 1.
  task automatic reg_edge();
    @(posedge reg_clk);
    #(2.0 * 1ns);
  endtask

  task automatic reg_reset_low();
    reg_edge();
    reg_rst_n = 1'b0;
    reg_fall = reg_cycle - 1;
    reg_rise = -1;
  endtask

  task automatic reg_reset_high();
    reg_edge();
    reg_rst_n = 1'b1;
    reg_rise = reg_cycle - 1;
  endtask

  task automatic reg_drive(input bit write, input logic [15:0] address, input logic [31:0] data);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : 32'h0;
  endtask

  // Raises a request in the next reg_clk cycle and returns that cycle.
  task automatic reg_request(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output longint start, output int count);
    reg_edge();
    reg_drive(write, address, data);
    start = reg_cycle - 1;
    count = ack_count;
  endtask

  // Waits until cycle limit for an acknowledge after the count given, and
  // lowers the request in the cycle after it.
  task automatic reg_wait_ack(input int count, input longint limit, output bit seen, output longint when,
                              output realtime at, output logic [31:0] data);
    seen = 1'b0;
    when = -1;
    at = 0;
    data = '0;
    while (!seen && reg_cycle <= limit) begin
      reg_edge();
      if (ack_count != count) begin
        seen = 1'b1;
        when = ack_cycle;
        at = ack_time;
        data = ack_data;
        reg_req = 1'b0;
      end
    end
  endtask

  // One access with the normal timing: the acknowledge comes in cycle 4 or 5,
  // counting the cycle in which reg_req rises as cycle 0.
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    longint start;
    longint when;
    realtime at;
    bit seen;
    int count;
    reg_request(write, address, data, start, count);
    reg_wait_ack(count, start + 40, seen, when, at, read_data);
    if (!seen) begin
      fail($sformatf("no reg_ack for the %s of 0x%04h", write ? "write" : "read", address));
      reg_req = 1'b0;
    end else begin
      if (when - start != 4 && when - start != 5)
        fail($sformatf("reg_ack in cycle %0d of the access to 0x%04h, %0d clk cycles after rst_n rose",
                       when - start, address, cycle - 1 - core_rise));
      if (write && read_data !== 32'h0)
        fail($sformatf("reg_rdata is 0x%08h on a write acknowledge", read_data));
    end
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    check_equal($sformatf("%s (0x%04h)", what, address), data, expected);
  endtask

  // SEQUENCE HELPERS
  task automatic clk_cycles(int count);
    repeat (count) clk_edge();
  endtask

  task automatic start_traffic();
    clk_edge();
    traffic_clear = 1'b1;
    clk_edge();
    traffic_clear = 1'b0;
    fe_enable = 1'b1;
    dec_enable = 1'b1;
  endtask

  task automatic stop_traffic();
    clk_edge();
    fe_enable = 1'b0;
    dec_enable = 1'b0;
  endtask

  function automatic bit traffic_done();
    for (int i = 0; i < desc_count; i++)
      if (!desc_taken[i] || (!alloc_refused[i] && !alloc_done[i]))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_traffic_done(longint limit);
    longint start;
    start = cycle;
    while (!traffic_done() && cycle < start + limit)
      clk_edge();
    if (!traffic_done()) begin
      for (int i = 0; i < desc_count; i++)
        if (!desc_taken[i] || (!alloc_refused[i] && !alloc_done[i]))
          $display("%s: tag %0d taken %0d, %0d of %0d LLR sets", test_name, alloc_tag[i], desc_taken[i],
                   llr_sets_done[i], alloc_outer[i]);
      fail($sformatf("traffic not finished %0d cycles after it started", limit));
    end
  endtask

  task automatic check_stream_totals();
    int expected_priors;
    expected_priors = 0;
    for (int i = 0; i < desc_count; i++)
      if (!alloc_refused[i])
        expected_priors += (alloc_outer[i] - 1) * alloc_m[i] / 4;
    $display("%s: %0d of %0d LLR values equal to the model, %0d with the model's sign",
             test_name, llr_values_equal, llr_values, llr_signs_equal);
    if (llr_beats != llr_count)
      fail($sformatf("%0d LLR beats received, expected %0d", llr_beats, llr_count));
    if (prior_beats != expected_priors)
      fail($sformatf("%0d prior beats sent, expected %0d", prior_beats, expected_priors));
  endtask

  // The prior stream may stall for one pass Y of the other slot, plus the
  // write-queue latency.
  task automatic check_prior_stall();
    int bound;
    bound = max_m / lanes + 12;
    $display("%s: longest prior_tready stall %0d cycles (bound %0d)", test_name, prior_stall_max, bound);
    if (prior_stall_max > bound)
      fail($sformatf("prior_tready low for %0d cycles, bound %0d", prior_stall_max, bound));
  endtask

  task automatic check_counters(int rejected, int dropped);
    reg_expect(ADDR_ECC_CORRECTED, 32'h0, "ECC_CORRECTED");
    reg_expect(ADDR_ECC_ERASED, 32'h0, "ECC_ERASED");
    reg_expect(ADDR_DESC_REJECTED, 32'(rejected), "DESC_REJECTED");
    reg_expect(ADDR_PRIOR_DROPPED, 32'(dropped), "PRIOR_DROPPED");
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_fall = -1;
    reg_fall = -1;
    fork
      begin
        clk_cycles(core_reset_cycles());
        core_reset_high();
      end
      begin
        repeat (REG_RESET_CYCLES) reg_edge();
        reg_reset_high();
      end
    join
    clk_cycles(24);
  endtask

  task automatic read_lanes();
    logic [31:0] id;
    reg_read(engine_addr(0, ENGINE_ID), id);
    if (id != 32'h0000_E001 && id != 32'h0000_E002) begin
      fail($sformatf("ENGINE_ID of engine 0 is 0x%08h", id));
    end else begin
      lanes = int'(id[3:0]);
    end
  endtask

  // SLOT AND ITERATION CHECKS
  int alloc_slot [DESC_DEPTH];

  // Slots are given lowest first when an allocation is accepted, and a slot is
  // free again once its final LLR set has left.
  function automatic void assign_slots();
    longint free_at [4][2];
    for (int c = 0; c < 4; c++) begin
      free_at[c][0] = 0;
      free_at[c][1] = 0;
    end
    for (int i = 0; i < desc_count; i++) begin
      int c;
      longint start;
      alloc_slot[i] = -1;
      if (alloc_refused[i] || !desc_taken[i])
        continue;
      c = alloc_carrier[i];
      start = desc_take_cycle[i];
      if (free_at[c][0] <= start)
        alloc_slot[i] = 0;
      else if (free_at[c][1] <= start)
        alloc_slot[i] = 1;
      else
        alloc_slot[i] = free_at[c][0] <= free_at[c][1] ? 0 : 1;
      free_at[c][alloc_slot[i]] = final_cycle[i] < 0 ? 64'h7FFF_FFFF_FFFF : final_cycle[i];
    end
  endfunction

  // A STATS_CLEAR written in traffic spans these clk cycles, from the rise of
  // its request to its acknowledge. An iteration may fall on either side of it
  // unless its outer iteration ends before the request or starts after the
  // acknowledge.
  longint clear_from [4] = '{-1, -1, -1, -1};
  longint clear_to   [4] = '{-1, -1, -1, -1};

  task automatic stats_clear_in_traffic(int engine);
    clear_from[engine] = cycle;
    reg_write(engine_addr(engine, STATS_CLEAR), 32'h0);
    clear_to[engine] = ack_clk_cycle;
    $display("%s: STATS_CLEAR of engine %0d from cycle %0d to %0d", test_name, engine, clear_from[engine],
             clear_to[engine]);
  endtask

  // Reads the statistics of every engine and holds them against the spans
  // seen at the ports. Returns the largest MAX_EXCESS.
  task automatic check_iterations(output int largest_excess);
    largest_excess = 32'h8000_0000;
    assign_slots();
    for (int k = 0; k < 4; k++) begin
      logic [31:0] cycles [2];
      logic [31:0] excess;
      logic [31:0] count;
      int expected_count;
      int fewest;
      int upper;
      bit measured;
      reg_read(engine_addr(k, ITER_CYCLES0), cycles[0]);
      reg_read(engine_addr(k, ITER_CYCLES1), cycles[1]);
      reg_read(engine_addr(k, MAX_EXCESS), excess);
      reg_read(engine_addr(k, ITER_COUNT), count);
      $display("%s: engine %0d ITER_CYCLES0 %0d ITER_CYCLES1 %0d MAX_EXCESS %0d ITER_COUNT %0d",
               test_name, k, cycles[0], cycles[1], $signed(excess), count);

      expected_count = 0;
      fewest = 0;
      upper = 32'h8000_0000;
      measured = 1'b0;
      for (int i = 0; i < desc_count; i++) begin
        if (alloc_refused[i] || alloc_carrier[i] != k)
          continue;
        for (int o = 0; o < alloc_outer[i]; o++) begin
          longint begin_cycle;
          int span_excess;
          begin_cycle = o == 0 ? tone_last_cycle[i] : prior_last_cycle[i][o - 1];
          if (clear_from[k] >= 0 && llr_first_cycle[i][o] < clear_from[k])
            continue;
          expected_count += alloc_inner[i] - 1;
          if (clear_to[k] < 0 || begin_cycle > clear_to[k])
            fewest += alloc_inner[i] - 1;
          if (alloc_inner[i] < 2)
            continue;
          measured = 1'b1;
          span_excess = int'(llr_first_cycle[i][o] - begin_cycle) - 3 * alloc_m[i] / 2;
          if (span_excess > upper)
            upper = span_excess;
        end
      end
      if (count < 32'(fewest) || count > 32'(expected_count))
        fail($sformatf("ITER_COUNT of engine %0d is %0d, expected %0d to %0d measured iterations",
                       k, count, fewest, expected_count));
      if (!measured || (fewest == 0 && excess === NO_EXCESS)) begin
        check_equal($sformatf("MAX_EXCESS of engine %0d", k), excess, NO_EXCESS);
        continue;
      end
      if ($signed(excess) > upper)
        fail($sformatf("MAX_EXCESS of engine %0d is %0d, but no outer iteration at the ports leaves more than %0d",
                       k, $signed(excess), upper));
      if ($signed(excess) > largest_excess)
        largest_excess = $signed(excess);

      for (int s = 0; s < 2; s++) begin
        int last;
        last = -1;
        for (int i = 0; i < desc_count; i++)
          if (!alloc_refused[i] && alloc_carrier[i] == k && alloc_slot[i] == s && alloc_inner[i] >= 2)
            last = i;
        if (last < 0)
          continue;
        begin
          longint begin_cycle;
          longint span;
          int o;
          o = alloc_outer[last] - 1;
          begin_cycle = o == 0 ? tone_last_cycle[last] : prior_last_cycle[last][o - 1];
          span = llr_first_cycle[last][o] - begin_cycle;
          if (cycles[s] < 32'(alloc_m[last]) || longint'(cycles[s]) > span)
            fail($sformatf("ITER_CYCLES%0d of engine %0d is %0d, outside M = %0d to the port span %0d of tag %0d",
                           s, k, cycles[s], alloc_m[last], span, alloc_tag[last]));
          if (clear_to[k] >= 0 && begin_cycle <= clear_to[k])
            continue;
          if ($signed(excess) < int'(cycles[s]) - 3 * alloc_m[last] / 2)
            fail($sformatf("MAX_EXCESS of engine %0d is %0d, below slot %0d's last iteration excess %0d",
                           k, $signed(excess), s, int'(cycles[s]) - 3 * alloc_m[last] / 2));
        end
      end
    end
  endtask

  // SLOT TIME
  // Each allocation holds its slot at least from its first tone beat to the
  // last beat of its final LLR set, or from the acceptance of its descriptor
  // when `from_acceptance` is set. The specification's four-carrier budget
  // is 105,358 slot-cycles for 3,276 tones.
  task automatic report_slot_time(input bit from_acceptance, output longint total, output int tones);
    longint held;
    longint from;
    total = 0;
    tones = 0;
    for (int i = 0; i < desc_count; i++) begin
      from = from_acceptance ? desc_take_cycle[i] : tone_first_cycle[i];
      if (alloc_refused[i] || final_cycle[i] < 0 || from < 0)
        continue;
      held = final_cycle[i] - from + 1;
      total += held;
      tones += alloc_m[i];
      $display("%s: tag %0d, M = %0d, slot held %0d cycles, %0.2f a tone", test_name, alloc_tag[i],
               alloc_m[i], held, real'(held) / alloc_m[i]);
    end
    $display("%s: slots held %0d cycles for %0d tones, %0.2f a tone against %0.2f in the budget",
             test_name, total, tones, real'(total) / tones, 105358.0 / 3276.0);
  endtask

  // RESET SCENARIOS
  localparam logic [31:0] SCRATCH_BEFORE = 32'h5A5A_0001;
  localparam logic [31:0] SCRATCH_WRITE  = 32'hC3C3_0002;
  bit restart_after_reset = 1'b0;

  // Traffic stops when rst_n falls and starts again from the first
  // descriptor, which is offered from edge 20 after the rise together with a
  // prior beat whose tag is not waiting.
  task automatic freeze_traffic();
    fe_enable = 1'b0;
    dec_enable = 1'b0;
  endtask

  task automatic restart_at_twenty(longint rise);
    while (cycle - 1 < rise + 3)
      clk_edge();
    traffic_clear = 1'b1;
    clk_edge();
    traffic_clear = 1'b0;
    while (cycle - 1 < rise + 20)
      clk_edge();
    fe_enable = 1'b1;
    dec_enable = 1'b1;
    stray_request = 1;
  endtask

  task automatic check_restart(longint rise);
    if (first_take_cycle != rise + 21)
      fail($sformatf("first descriptor after reset taken at edge %0d after the rise, offered from edge 20",
                     edge_after(first_take_cycle, rise) + 1));
    if (stray_take_cycle != rise + 21)
      fail($sformatf("first prior beat after reset taken at edge %0d after the rise, offered from edge 20",
                     edge_after(stray_take_cycle, rise) + 1));
  endtask

  // Holds the request through cycle start + offset unless it is acknowledged
  // first, and lowers the register-port reset in that cycle.
  task automatic reg_reset_at(longint start, int count, int offset);
    while (reg_cycle - 1 < start + offset) begin
      reg_edge();
      if (ack_count != count)
        reg_req = 1'b0;
    end
    reg_rst_n = 1'b0;
    reg_fall = reg_cycle - 1;
    reg_rise = -1;
  endtask

  // Register-port reset falling in cycle `offset` of an access. A read of
  // SCRATCH is raised in the cycle in which the reset rises. It is taken at
  // edge 4, which ends its cycle 0, and acknowledged in cycle 4 or 5.
  task automatic reg_reset_in_access(bit write, int offset);
    longint start;
    longint when;
    longint rise;
    realtime at;
    bit seen;
    int count;
    logic [31:0] data;
    reg_write(ADDR_SCRATCH, SCRATCH_BEFORE);
    reg_request(write, ADDR_SCRATCH, SCRATCH_WRITE, start, count);
    reg_reset_at(start, count, offset);
    reg_edge();
    reg_req = 1'b0;
    repeat (REG_RESET_CYCLES - 2) reg_edge();
    reg_reset_high();
    rise = reg_rise;
    count = ack_count;
    reg_drive(1'b0, ADDR_SCRATCH, 32'h0);
    reg_wait_ack(count, rise + 20, seen, when, at, data);
    if (!seen) begin
      fail($sformatf("no reg_ack for the first access after a register-port reset in cycle %0d", offset));
      reg_req = 1'b0;
    end else begin
      if (when - (rise + 4) != 4 && when - (rise + 4) != 5)
        fail($sformatf("first access after a register-port reset acknowledged in cycle %0d, counting the cycle ending at edge 4 as 0",
                       when - (rise + 4)));
      if (data !== SCRATCH_BEFORE && !(write && data === SCRATCH_WRITE))
        fail($sformatf("SCRATCH reads 0x%08h after a register-port reset in cycle %0d of a %s",
                       data, offset, write ? "write" : "read"));
    end
  endtask

  // Core reset falling `offset` clk cycles after a request rises. An
  // acknowledge given in reset carries the result from before the reset,
  // and one given later the result from after it.
  task automatic core_reset_in_access(bit write, int offset);
    longint start;
    longint when;
    longint rise_edges;
    realtime at;
    realtime fall_time;
    realtime rise_time;
    bit seen;
    int count;
    logic [31:0] data;
    logic [31:0] expected_scratch;
    reg_write(ADDR_SCRATCH, SCRATCH_BEFORE);
    reg_request(write, ADDR_SCRATCH, SCRATCH_WRITE, start, count);
    fork
      begin
        clk_cycles(offset);
        core_reset_low();
        freeze_traffic();
        fall_time = $realtime;
        clk_cycles(core_reset_cycles() - 1);
        core_reset_high();
        rise_time = $realtime;
        rise_edges = reg_cycle;
        if (restart_after_reset)
          restart_at_twenty(core_rise);
      end
      reg_wait_ack(count, start + 60, seen, when, at, data);
    join
    if (!seen) begin
      fail($sformatf("no reg_ack for an access with a core reset %0d cycles into it", offset));
      reg_req = 1'b0;
      return;
    end
    if (at > rise_time) begin
      if (when - (rise_edges - 1) > 8)
        fail($sformatf("reg_ack in reg_clk cycle %0d after the one in which rst_n rose, at most 8",
                       when - (rise_edges - 1)));
      if (!write && data !== 32'h0)
        fail($sformatf("read acknowledged after a core reset returns 0x%08h, expected the reset value 0", data));
      expected_scratch = write ? SCRATCH_WRITE : 32'h0;
    end else begin
      if (at > fall_time && !write && data !== SCRATCH_BEFORE)
        fail($sformatf("read acknowledged in a core reset returns 0x%08h, expected 0x%08h from before it",
                       data, SCRATCH_BEFORE));
      expected_scratch = 32'h0;
    end
    reg_expect(ADDR_SCRATCH, expected_scratch,
               $sformatf("SCRATCH after a core reset %0d cycles into a %s", offset, write ? "write" : "read"));
  endtask

  // Both resets falling together in reg_clk cycle `offset` of an access. The
  // register side rises first and raises a read of SCRATCH at once, which
  // waits for the core.
  task automatic both_resets_in_access(bit write, int offset);
    longint start;
    longint when;
    longint rise_edges;
    realtime at;
    realtime rise_time;
    bit seen;
    int count;
    logic [31:0] data;
    reg_write(ADDR_SCRATCH, SCRATCH_BEFORE);
    reg_request(write, ADDR_SCRATCH, SCRATCH_WRITE, start, count);
    reg_reset_at(start, count, offset);
    fork
      begin
        core_reset_low();
        freeze_traffic();
        clk_cycles(core_reset_cycles() - 1);
        core_reset_high();
        rise_time = $realtime;
        rise_edges = reg_cycle;
        if (restart_after_reset)
          restart_at_twenty(core_rise);
      end
      begin
        reg_edge();
        reg_req = 1'b0;
        repeat (REG_RESET_CYCLES - 2) reg_edge();
        reg_reset_high();
        count = ack_count;
        reg_drive(1'b0, ADDR_SCRATCH, 32'h0);
        reg_wait_ack(count, reg_cycle + 40, seen, when, at, data);
      end
    join
    if (!seen) begin
      fail($sformatf("no reg_ack after both resets in cycle %0d of an access", offset));
      reg_req = 1'b0;
      return;
    end
    if (at < rise_time)
      fail("register access acknowledged while the core was in reset");
    else if (when - (rise_edges - 1) > 8)
      fail($sformatf("reg_ack in reg_clk cycle %0d after the one in which the later reset rose, at most 8",
                       when - (rise_edges - 1)));
    check_equal("SCRATCH read after both resets", data, 32'h0);
  endtask

  function automatic int tag_index(int tag);
    for (int i = 0; i < desc_count; i++)
      if (alloc_tag[i] == tag)
        return i;
    return 0;
  endfunction

  task automatic wait_sets(int index, int sets, longint limit);
    longint start;
    start = cycle;
    while (llr_sets_done[index] < sets && cycle < start + limit)
      clk_edge();
    if (llr_sets_done[index] < sets)
      fail($sformatf("tag %0d has not sent %0d LLR sets after %0d cycles", alloc_tag[index], sets, limit));
  endtask

  // WORKLOAD
  // The scheduler before its grant rules held the slots 44.39 cycles a tone
  // and gave the last LLR beat 87,805 cycles after the first descriptor. The
  // case is held to both, so that grants which cut the iteration excess do
  // not cost throughput. The slot time is compared as printed, to two
  // places, because that scheduler's 459,209 slot-cycles for 10,344 tones
  // came out two cycles longer in Verilator.
  localparam int     WORKLOAD_SLOT_HUNDREDTHS = 4439;   // a tone
  localparam longint WORKLOAD_END_CYCLES      = 87805;

  task automatic run_workload();
    int excess;
    longint slot_cycles;
    int slot_tones;
    longint end_cycles;
    watchdog_cycles = 400000;
    load_case(case_name);
    power_up();
    read_lanes();
    start_traffic();
    wait_traffic_done(380000);
    stop_traffic();
    check_stream_totals();
    check_prior_stall();
    $display("%s: %0d tone beats of other carriers taken while an engine was full", test_name, tones_while_full);
    if (tones_while_full == 0)
      fail("no tone beat was taken while an engine was full and its next descriptor waited");
    check_counters(0, 0);
    check_iterations(excess);
    report_slot_time(1'b0, slot_cycles, slot_tones);
    end_cycles = last_llr_cycle - first_desc_cycle;
    $display("FIGURE iteration_excess_cycles %0d", excess);
    $display("FIGURE cycles %0d", end_cycles);
    if (case_name == "workload") begin
      $display("%s: slots held %0.2f cycles a tone, at most %0.2f; last LLR beat at %0d cycles, at most %0d",
               test_name, real'(slot_cycles) / slot_tones, WORKLOAD_SLOT_HUNDREDTHS / 100.0, end_cycles,
               WORKLOAD_END_CYCLES);
      if (200 * slot_cycles >= longint'(2 * WORKLOAD_SLOT_HUNDREDTHS + 1) * slot_tones)
        fail($sformatf("slots held %0.2f cycles a tone (%0d for %0d tones), over %0.2f", real'(slot_cycles) / slot_tones,
                       slot_cycles, slot_tones, WORKLOAD_SLOT_HUNDREDTHS / 100.0));
      if (end_cycles > WORKLOAD_END_CYCLES)
        fail($sformatf("last LLR beat %0d cycles after the first descriptor, over %0d", end_cycles,
                       WORKLOAD_END_CYCLES));
      workload_three();
    end
  endtask

  // THREE ALLOCATIONS AN ENGINE
  // Case workload_three. The first prior beat of a set follows the last beat
  // of the LLR set it answers by the delay plus one cycle, so a delay of 99
  // writes the priors 100 cycles after the set. Slot time here runs from the
  // acceptance of each descriptor rather than from its first tone beat,
  // because the 240-tone descriptors are offered only once a slot of their
  // engine is free. The bounds are what the scheduler gave before its grant
  // rules on this case: 600,531 slot-cycles for 13,104 tones (45.83 a tone),
  // and the last LLR beat 87,858 or 87,859 cycles after the first descriptor
  // depending on the seed.
  localparam int     THREE_SLOT_HUNDREDTHS = 4583;   // a tone
  localparam longint THREE_END_CYCLES      = 87859;

  task automatic workload_three();
    int excess;
    longint slot_cycles;
    int slot_tones;
    longint end_cycles;
    load_case("workload_three");
    for (int k = 0; k < 4; k++) begin
      prior_delay[k] = 99;
      reg_write(engine_addr(k, STATS_CLEAR), 32'h0);
    end
    start_traffic();
    wait_traffic_done(200000);
    stop_traffic();
    check_stream_totals();
    check_prior_stall();
    check_counters(0, 0);
    check_iterations(excess);
    report_slot_time(1'b1, slot_cycles, slot_tones);
    end_cycles = last_llr_cycle - first_desc_cycle;
    $display("%s: three an engine, largest MAX_EXCESS %0d, slots held %0.2f cycles a tone, at most %0.2f; last LLR beat at %0d cycles, at most %0d",
             test_name, excess, real'(slot_cycles) / slot_tones, THREE_SLOT_HUNDREDTHS / 100.0, end_cycles,
             THREE_END_CYCLES);
    if (200 * slot_cycles >= longint'(2 * THREE_SLOT_HUNDREDTHS + 1) * slot_tones)
      fail($sformatf("three an engine: slots held %0.2f cycles a tone (%0d for %0d tones), over %0.2f",
                     real'(slot_cycles) / slot_tones, slot_cycles, slot_tones, THREE_SLOT_HUNDREDTHS / 100.0));
    if (end_cycles > THREE_END_CYCLES)
      fail($sformatf("three an engine: last LLR beat %0d cycles after the first descriptor, over %0d", end_cycles,
                     THREE_END_CYCLES));
    for (int k = 0; k < 4; k++)
      prior_delay[k] = 0;
  endtask

  // EVERY SIZE
  task automatic run_sizes();
    int excess;
    watchdog_cycles = 150000;
    load_case(case_name);
    power_up();
    read_lanes();
    start_traffic();
    clk_cycles($urandom_range(12000, 20000));
    stats_clear_in_traffic(2);
    wait_traffic_done(140000);
    stop_traffic();
    check_stream_totals();
    check_prior_stall();
    check_counters(0, 0);
    check_iterations(excess);
    $display("%s: largest MAX_EXCESS %0d, traffic done at cycle %0d", test_name, excess, cycle);
  endtask

  // INPUTS AT THE ENDS OF THEIR RANGES
  // The case gives every allocation of carrier k the damping written here.
  task automatic run_extremes();
    int excess;
    logic [31:0] damping [4];
    damping = '{32'h0000_8000, 32'h0000_FFFF, 32'h0000_0200, 32'h0000_7FFF};
    watchdog_cycles = 60000;
    load_case(case_name);
    power_up();
    read_lanes();
    for (int k = 0; k < 4; k++) begin
      reg_write(engine_addr(k, DAMPING), damping[k]);
      reg_expect(engine_addr(k, DAMPING), damping[k], $sformatf("DAMPING of engine %0d", k));
    end
    start_traffic();
    wait_traffic_done(50000);
    stop_traffic();
    check_stream_totals();
    check_prior_stall();
    check_counters(0, 0);
    check_iterations(excess);
  endtask

  // PRIOR STORAGE ERRORS
  // The RAM model flips bits of the words named by +prior_single_word and
  // +prior_double_word in every prior buffer. Each pass Y after the first
  // outer iteration reads the slot's M/2 words once from both buffers, and an
  // outer iteration has Ni + 1 of them.
  function automatic int error_reads(int word);
    int total;
    total = 0;
    if (word < 0)
      return 0;
    for (int i = 0; i < desc_count; i++)
      if (!alloc_refused[i] && desc_taken[i] && alloc_slot[i] == word / 1024 && word % 1024 < alloc_m[i] / 2)
        total += 2 * (alloc_outer[i] - 1) * (alloc_inner[i] + 1);
    return total;
  endfunction

  task automatic run_ecc();
    int excess;
    int single_word;
    int double_word;
    int corrected;
    int erased;
    single_word = -1;
    double_word = -1;
    void'($value$plusargs("prior_single_word=%d", single_word));
    void'($value$plusargs("prior_double_word=%d", double_word));
    watchdog_cycles = 60000;
    load_case(case_name);
    power_up();
    read_lanes();
    start_traffic();
    wait_traffic_done(50000);
    stop_traffic();
    check_stream_totals();
    check_prior_stall();
    check_iterations(excess);
    corrected = error_reads(single_word);
    erased = error_reads(double_word);
    $display("%s: %0d corrected and %0d erased reads expected", test_name, corrected, erased);
    if (corrected == 0 || erased == 0)
      fail("the run needs +prior_single_word and +prior_double_word on words that the case reads");
    reg_expect(ADDR_ECC_CORRECTED, 32'(corrected), "ECC_CORRECTED");
    reg_expect(ADDR_ECC_ERASED, 32'(erased), "ECC_ERASED");
    reg_expect(ADDR_DESC_REJECTED, 32'h0, "DESC_REJECTED");
    reg_expect(ADDR_PRIOR_DROPPED, 32'h0, "PRIOR_DROPPED");

    // each clear bit alone
    reg_write(ADDR_COUNTER_CLEAR, 32'h1);
    reg_expect(ADDR_ECC_CORRECTED, 32'h0, "ECC_CORRECTED after its clear");
    reg_expect(ADDR_ECC_ERASED, 32'(erased), "ECC_ERASED after the ECC_CORRECTED clear");
    reg_write(ADDR_COUNTER_CLEAR, 32'h2);
    reg_expect(ADDR_ECC_ERASED, 32'h0, "ECC_ERASED after its clear");
  endtask

  // RESETS IN MID-TRAFFIC
  task automatic run_resets();
    int excess;
    watchdog_cycles = 150000;
    load_case(case_name);
    power_up();
    read_lanes();

    // register-port reset alone
    start_traffic();
    clk_cycles($urandom_range(300, 1500));
    reg_reset_in_access(1'b0, $urandom_range(0, 6));
    reg_reset_in_access(1'b1, $urandom_range(0, 6));
    wait_traffic_done(40000);
    stop_traffic();
    check_stream_totals();
    check_counters(0, 0);
    $display("%s: register-port reset in mid-traffic done at cycle %0d", test_name, cycle);

    // core reset alone
    restart_after_reset = 1'b1;
    start_traffic();
    clk_cycles($urandom_range(300, 3000));
    core_reset_in_access(1'b0, $urandom_range(0, 40));
    wait_traffic_done(40000);
    stop_traffic();
    check_restart(core_rise);
    check_stream_totals();
    check_counters(0, 1);
    check_iterations(excess);
    $display("%s: core reset in mid-traffic done at cycle %0d", test_name, cycle);

    // both resets
    start_traffic();
    clk_cycles($urandom_range(300, 3000));
    both_resets_in_access(1'b1, $urandom_range(0, 6));
    wait_traffic_done(40000);
    stop_traffic();
    check_restart(core_rise);
    check_stream_totals();
    check_counters(0, 1);
    check_iterations(excess);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after the traffic");
    $display("%s: both resets in mid-traffic done at cycle %0d", test_name, cycle);
  endtask

  // RESETS IN EACH CYCLE OF A REGISTER TRANSFER
  task automatic run_reset_transfer();
    int span;
    watchdog_cycles = 100000;
    power_up();
    span = int'($ceil(7 * reg_period_ns / clk_period_ns));
    for (int offset = 0; offset <= span; offset++) begin
      core_reset_in_access(1'b0, offset);
      core_reset_in_access(1'b1, offset);
    end
    $display("%s: core reset at %0d offsets done at cycle %0d", test_name, span + 1, cycle);
    for (int offset = 0; offset <= 6; offset++) begin
      reg_reset_in_access(1'b0, offset);
      reg_reset_in_access(1'b1, offset);
    end
    $display("%s: register-port reset at 7 offsets done at cycle %0d", test_name, cycle);
    for (int offset = 0; offset <= 6; offset++) begin
      both_resets_in_access(1'b0, offset);
      both_resets_in_access(1'b1, offset);
    end
    $display("%s: both resets at 7 offsets done at cycle %0d", test_name, cycle);
    reg_expect(ADDR_ID, ID_VALUE, "ID");
  endtask

  // BACK-PRESSURE
  task automatic llr_stop_then_run(int stop);
    int percent;
    percent = llr_ready_percent;
    llr_hold = 1'b1;
    clk_cycles(stop);
    llr_hold = 1'b0;
    llr_ready_percent = 100;
    clk_cycles(2 * RUN_BEATS);
    llr_ready_percent = percent;
  endtask

  task automatic run_backpressure();
    int excess;
    int slow_percent [2] = '{5, 7};
    watchdog_cycles = 200000;
    load_case(case_name);
    power_up();
    read_lanes();
    llr_ready_percent = 35;
    tone_gap_percent = 25;
    start_traffic();
    while (llr_beats < 20 && cycle < 60000)
      clk_edge();
    llr_stop_then_run(2500);

    // a stop inside a set of every other engine
    while (!traffic_done() && cycle < 100000) begin
      clk_edge();
      if (set_owner >= 0 && llr_runs[alloc_carrier[set_owner]] == 0 &&
          alloc_m[set_owner] / 4 - llr_pos[set_owner] % (alloc_m[set_owner] / 4) >= 2 * RUN_BEATS)
        llr_stop_then_run(STOP_CYCLES + 100);
    end
    wait_traffic_done(120000);
    stop_traffic();
    for (int k = 0; k < 4; k++) begin
      $display("%s: engine %0d, %0d runs of LLR beats checked after a stop", test_name, k, llr_runs[k]);
      if (llr_runs[k] == 0)
        fail($sformatf("no run of LLR beats of engine %0d checked after a stop", k));
    end
    check_stream_totals();
    check_prior_stall();
    check_counters(0, 0);
    check_iterations(excess);

    // slow decoder with both slots of every engine busy
    // Each pass end leaves beats in an engine's own LLR queue only about one
    // time in three, and at one rate the ends tend to repeat that outcome, so
    // the case runs at two rates.
    foreach (slow_percent[r]) begin
      for (int k = 0; k < 4; k++)
        reg_write(engine_addr(k, STATS_CLEAR), 32'h0);
      load_case("slots");
      llr_ready_percent = slow_percent[r];
      tone_gap_percent = 0;
      start_traffic();
      wait_traffic_done(60000);
      stop_traffic();
      check_stream_totals();
      check_prior_stall();
      check_counters(0, 0);
      check_iterations(excess);
    end
  endtask

  // LATE PRIORS AND HEAD OF LINE
  task automatic run_late_priors();
    int excess;
    int late;
    int third;
    int behind;
    int beats_before;
    logic [31:0] status;
    logic [31:0] state;
    longint first_free;
    watchdog_cycles = 150000;
    load_case(case_name);
    power_up();
    read_lanes();
    fe_strict = 1'b1;
    prior_delay[2] = 2000;
    start_traffic();

    // engine 2 waits for priors while the others run
    late = -1;
    for (int i = desc_count - 1; i >= 0; i--)
      if (!alloc_refused[i] && alloc_carrier[i] == 2)
        late = i;
    wait_sets(late, 1, 60000);
    beats_before = llr_beats;
    clk_cycles(100);
    reg_read(ADDR_STATUS, status);
    if (status[8 + 4] !== 1'b1 || status[4] !== 1'b1)
      fail($sformatf("STATUS 0x%08h does not show engine 2 slot 0 busy and waiting for priors", status));
    reg_read(engine_addr(2, SLOT_STATE), state);
    check_equal("SLOT_STATE of engine 2 slot 0 while waiting", state & 32'h7, 32'h4);
    clk_cycles(1600);
    if (llr_beats <= beats_before)
      fail("no LLR beat of another engine while engine 2 waited for priors");
    $display("%s: %0d LLR beats of other engines while engine 2 waited", test_name, llr_beats - beats_before);
    wait_traffic_done(120000);
    stop_traffic();

    // the third descriptor of carrier 0 holds the ones behind it
    third = -1;
    behind = -1;
    begin
      int seen_c0;
      seen_c0 = 0;
      for (int i = 0; i < desc_count; i++) begin
        if (alloc_refused[i])
          continue;
        if (third >= 0 && behind < 0)
          behind = i;
        if (alloc_carrier[i] == 0) begin
          seen_c0++;
          if (seen_c0 == 3)
            third = i;
        end
      end
    end
    if (third < 0 || behind < 0) begin
      fail("case has no third allocation on carrier 0 with another behind it");
    end else begin
      first_free = 64'h7FFF_FFFF_FFFF;
      for (int i = 0; i < third; i++)
        if (!alloc_refused[i] && alloc_carrier[i] == 0 && final_cycle[i] < first_free)
          first_free = final_cycle[i];
      if (tone_first_cycle[third] <= first_free)
        fail($sformatf("tones of tag %0d taken in cycle %0d, before engine 0 freed a slot in cycle %0d",
                       alloc_tag[third], tone_first_cycle[third], first_free));
      if (desc_take_cycle[behind] <= first_free)
        fail($sformatf("descriptor of tag %0d taken in cycle %0d while tag %0d waited for a slot until %0d",
                       alloc_tag[behind], desc_take_cycle[behind], alloc_tag[third], first_free));
    end

    check_stream_totals();
    check_prior_stall();
    check_counters(0, 0);
    check_iterations(excess);
  endtask

  // WEAK CHANNEL
  // The case comes with the bits that were sent. The sign bit of each final
  // LLR is its hard decision, so a zero LLR counts as bit value 0.
  logic [127:0] bits_mem [LLR_DEPTH];

  task automatic run_weak_channel();
    int excess;
    int wrong;
    int zeros;
    int total_wrong;
    int fd;
    string path;
    watchdog_cycles = 40000;
    load_case(case_name);
    path = {"tb/vectors/", case_name, "_bits.hex"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("%s missing", path));
      return;
    end
    $fclose(fd);
    $readmemh(path, bits_mem);
    power_up();
    read_lanes();
    start_traffic();
    wait_traffic_done(30000);
    stop_traffic();
    check_stream_totals();
    check_prior_stall();
    check_counters(0, 0);
    check_iterations(excess);

    total_wrong = 0;
    for (int i = 0; i < desc_count; i++) begin
      int first;
      int beats;
      if (alloc_refused[i] || !alloc_done[i])
        continue;
      beats = alloc_m[i] / 4;
      first = alloc_llr_start[i] + (alloc_outer[i] - 1) * beats;
      wrong = 0;
      zeros = 0;
      for (int b = first; b < first + beats; b++) begin
        for (int j = 0; j < 32; j++) begin
          if (llr_seen[b][4 * j +: 4] == 4'h0)
            zeros++;
          if (llr_seen[b][4 * j + 3] != bits_mem[b][4 * j])
            wrong++;
        end
      end
      $display("%s: tag %0d, M = %0d, %0d of %0d hard decisions wrong, %0d LLRs zero", test_name, alloc_tag[i],
               alloc_m[i], wrong, 8 * alloc_m[i], zeros);
      total_wrong += wrong;
    end
    if (total_wrong > 0)
      fail($sformatf("%0d hard decisions of the final LLR sets differ from the bits sent", total_wrong));
  endtask

  // STATUS AGAINST THE PORTS
  // A read samples STATUS after its request rises and before its
  // acknowledge. A slot must read busy in every read acknowledged before the
  // last beat of its final set is transferred, and free in every read raised
  // more than FREE_CYCLES after it. The same windows hold for the wait bit
  // around the set before the priors. Priors-written reaches the engine at
  // most 24 cycles after the last prior beat (interface, section Decoder
  // contract).
  localparam int STATUS_READS   = 200;
  localparam int FREE_CYCLES    = 4;
  localparam int WRITTEN_CYCLES = 24 + FREE_CYCLES;

  task automatic status_read(output logic [31:0] value, output longint from, output longint to);
    from = cycle - 1;
    reg_read(ADDR_STATUS, value);
    to = ack_clk_cycle;
  endtask

  // Reads STATUS back to back while the set of allocation i waits at llr_,
  // then releases llr_tready and reads on until the slot must show free.
  task automatic status_until_free(int i, logic [31:0] held_value, logic [31:0] done_value);
    logic [31:0] value;
    longint from;
    longint to;
    int wrong;
    logic [31:0] first_wrong;
    wrong = 0;
    first_wrong = '0;
    for (int r = 0; r < STATUS_READS; r++) begin
      status_read(value, from, to);
      if (value !== held_value) begin
        if (wrong == 0)
          first_wrong = value;
        wrong++;
      end
    end
    if (llr_pos[i] != 0)
      fail($sformatf("%0d LLR beats of tag %0d transferred while llr_tready was low", llr_pos[i], alloc_tag[i]));
    $display("%s: tag %0d on engine %0d, %0d of %0d STATUS reads differ from 0x%08h while its set waits at llr_",
             test_name, alloc_tag[i], alloc_carrier[i], wrong, STATUS_READS, held_value);
    if (wrong > 0)
      fail($sformatf("%0d of %0d STATUS reads differ from 0x%08h (first 0x%08h) while no beat of tag %0d has been transferred",
                     wrong, STATUS_READS, held_value, first_wrong, alloc_tag[i]));

    llr_hold = 1'b0;
    for (int r = 0; r < 20; r++) begin
      longint last;
      status_read(value, from, to);
      last = alloc_done[i] ? final_cycle[i] : -1;
      if (last < 0 || to <= last) begin
        if (value !== held_value)
          fail($sformatf("STATUS 0x%08h acknowledged in cycle %0d, before the last beat of tag %0d, expected 0x%08h",
                         value, to, alloc_tag[i], held_value));
      end else if (from > last + FREE_CYCLES) begin
        if (value !== done_value)
          fail($sformatf("STATUS 0x%08h read from cycle %0d, %0d cycles after the last beat of tag %0d, expected 0x%08h",
                         value, from, from - last, alloc_tag[i], done_value));
        return;
      end
    end
    fail($sformatf("the final set of tag %0d did not leave after llr_tready was released", alloc_tag[i]));
  endtask

  task automatic run_status();
    int excess;
    int waiting;
    int engine;
    logic [31:0] value;
    longint from;
    longint to;
    longint last;
    int wrong;
    logic [31:0] first_wrong;
    watchdog_cycles = 100000;
    load_case(case_name);
    power_up();
    read_lanes();
    fe_strict = 1'b1;
    llr_hold = 1'b1;
    alloc_allowed = 0;
    start_traffic();

    // final set held at llr_, one engine at a time
    waiting = desc_count - 1;
    for (int i = 0; i < waiting; i++) begin
      llr_hold = 1'b1;
      alloc_allowed = i + 1;
      while (llr_tvalid !== 1'b1 && cycle < watchdog_cycles)
        clk_edge();
      clk_cycles(20);
      status_until_free(i, 32'h1 << (2 * alloc_carrier[i]), 32'h0);
    end

    // a set that is not final, then its priors held back
    engine = alloc_carrier[waiting];
    prior_hold_tag[alloc_tag[waiting]] = 1'b1;
    llr_hold = 1'b1;
    alloc_allowed = waiting + 1;
    while (llr_tvalid !== 1'b1 && cycle < watchdog_cycles)
      clk_edge();
    clk_cycles(20);
    wrong = 0;
    for (int r = 0; r < 20; r++) begin
      status_read(value, from, to);
      if (value !== 32'h1 << (2 * engine)) begin
        if (wrong == 0)
          first_wrong = value;
        wrong++;
      end
    end
    $display("%s: tag %0d on engine %0d, %0d of 20 STATUS reads differ from 0x%08h while its first set waits at llr_",
             test_name, alloc_tag[waiting], engine, wrong, 32'h1 << (2 * engine));
    if (wrong > 0)
      fail($sformatf("%0d of 20 STATUS reads differ from 0x%08h (first 0x%08h) before the first set of tag %0d has left",
                     wrong, 32'h1 << (2 * engine), first_wrong, alloc_tag[waiting]));
    llr_hold = 1'b0;
    wait_sets(waiting, 1, 2000);
    clk_cycles(FREE_CYCLES + 1);
    for (int r = 0; r < 20; r++) begin
      status_read(value, from, to);
      check_equal($sformatf("STATUS while tag %0d waits for priors", alloc_tag[waiting]), value,
                  (32'h101 << (2 * engine)));
    end
    prior_hold_tag[alloc_tag[waiting]] = 1'b0;
    for (int r = 0; r < 20 && !alloc_done[waiting]; r++) begin
      status_read(value, from, to);
      last = prior_last_cycle[waiting][0];
      if (last < 0 || to <= last) begin
        if (value[8 + 2 * engine] !== 1'b1)
          fail($sformatf("STATUS 0x%08h acknowledged before the last prior beat of tag %0d, expected its wait bit",
                         value, alloc_tag[waiting]));
      end else if (from > last + WRITTEN_CYCLES && value[15:8] !== 8'h0) begin
        fail($sformatf("STATUS 0x%08h read %0d cycles after the last prior beat of tag %0d, expected no wait bit",
                       value, from - last, alloc_tag[waiting]));
      end
    end
    wait_traffic_done(5000);
    stop_traffic();
    clk_cycles(FREE_CYCLES + 1);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after the traffic");
    check_stream_totals();
    check_prior_stall();
    check_counters(0, 0);
    check_iterations(excess);
  endtask

  // ITERATION EXCESS OF PAIRS
  // Each round plays a case of one pair an engine, offered in case order.
  // The second descriptor of a pair is offered back to back (0) or the given
  // number of cycles after the first tone beat of the first. The 1,536-tone
  // loads end 3,072 cycles after their first beat, and the sweep adds a
  // quarter, a half and three quarters of a 2,568-cycle iteration to that;
  // the rounds of equal pairs step each second offer by a quarter of its
  // size's iteration from back to back on, with each pair on two engines.
  // The statistics are cleared before every round.
  //
  // Each engine's MAX_EXCESS is held to the largest excess that the design
  // listed for this miss before its grants changed: 264 cycles for two
  // 1,536-tone allocations, 1,002 for two of 1,500, 420 for two of 972 and
  // 1,416 for any other pair. Equal pairs of the other sizes that the
  // specification lists are held to the larger of its two figures for the
  // size. The requirements' bound of 200 stays the target, and the goals
  // check holds the largest figure to it.
  typedef struct {
    string name;
    int    offset [4];
  } excess_round_t;

  function automatic int excess_limit(int first_m, int second_m);
    if (first_m == second_m && first_m == 1536) return 264;
    if (first_m == second_m && first_m == 1500) return 1002;
    if (first_m == second_m && first_m == 972) return 420;
    if (first_m == second_m && first_m == 324) return 322;
    if (first_m == second_m && first_m == 480) return 347;
    if (first_m == second_m && first_m == 576) return 385;
    if (first_m == second_m && first_m == 648) return 393;
    if (first_m == second_m && first_m == 768) return 431;
    if (first_m == second_m && first_m == 1152) return 389;
    if (first_m == second_m && first_m == 1296) return 503;
    return 1416;
  endfunction

  // One round of case excess_outer. Each prior set is offered the delay of
  // its engine after the last beat of the LLR set it answers, and later still
  // while the prior stream carries another engine's set, so the bench prints
  // the largest extra wait of each engine.
  task automatic excess_delay_round(int round, input int delay [4], inout int largest);
    int excess;
    logic [31:0] value;
    for (int k = 0; k < 4; k++) begin
      prior_delay[k] = delay[k];
      reg_write(engine_addr(k, STATS_CLEAR), 32'h0);
    end
    fe_strict = 1'b1;
    start_traffic();
    wait_traffic_done(100000);
    stop_traffic();
    check_stream_totals();
    check_prior_stall();
    check_counters(0, 0);
    for (int p = 0; p < 4; p++) begin
      int first;
      int second;
      int engine;
      int limit;
      first = 2 * p;
      second = 2 * p + 1;
      engine = alloc_carrier[first];
      limit = excess_limit(alloc_m[first], alloc_m[second]);
      reg_read(engine_addr(engine, MAX_EXCESS), value);
      $display("%s: delay round %0d, engine %0d, %0d tones twice, Ni %0d and %0d, No %0d and %0d, priors %0d cycles after their LLR set and up to %0d later, MAX_EXCESS %0d, limit %0d",
               test_name, round, engine, alloc_m[first], alloc_inner[first], alloc_inner[second],
               alloc_outer[first], alloc_outer[second], delay[engine], prior_late_max[engine], $signed(value), limit);
      if ($signed(value) > limit)
        fail($sformatf("delay round %0d, engine %0d: MAX_EXCESS %0d for %0d tones twice with priors after %0d cycles is over %0d",
                       round, engine, $signed(value), alloc_m[first], delay[engine], limit));
    end
    check_iterations(excess);
    if (excess > largest)
      largest = excess;
    for (int k = 0; k < 4; k++)
      prior_delay[k] = 0;
  endtask

  // Pairs of case excess_held, in which a pass YFINAL held for one slot
  // meets the first pass X of the other slot's next outer iteration. Each
  // pair is played alone, since another engine's tones or priors would move
  // the alignment. The second descriptor is offered back to back (-1) or the
  // given number of cycles after the first's load ends (2M cycles after its
  // first beat). The first prior beat of each set follows the last beat of
  // the LLR set it answers by the given delay, which is one cycle more than
  // prior_delay. The 1,296-tone pair and the second 972-tone pair miss the
  // held pass at a delay one cycle either side of theirs.
  typedef struct {
    int first;
    int after_load;
    int delay;
  } held_round_t;

  task automatic excess_held_round(int round, input held_round_t setting, inout int largest);
    int excess;
    int engine;
    int limit;
    logic [31:0] value;
    load_case("excess_held");
    keep_allocations(setting.first, 2);
    engine = alloc_carrier[0];
    if (setting.after_load >= 0)
      alloc_offset[1] = 2 * alloc_m[0] + setting.after_load;
    prior_delay[engine] = setting.delay - 1;
    for (int k = 0; k < 4; k++)
      reg_write(engine_addr(k, STATS_CLEAR), 32'h0);
    fe_strict = 1'b1;
    start_traffic();
    wait_traffic_done(100000);
    stop_traffic();
    check_stream_totals();
    check_prior_stall();
    check_counters(0, 0);

    limit = excess_limit(alloc_m[0], alloc_m[1]);
    reg_read(engine_addr(engine, MAX_EXCESS), value);
    $display("%s: held round %0d, engine %0d, %0d tones twice, Ni %0d and %0d, No %0d and %0d, second offered at %0d, loads ended %0d cycles apart, priors %0d cycles after their LLR set, MAX_EXCESS %0d, limit %0d",
             test_name, round, engine, alloc_m[0], alloc_inner[0], alloc_inner[1], alloc_outer[0], alloc_outer[1],
             alloc_offset[1], tone_last_cycle[1] - tone_last_cycle[0], setting.delay, $signed(value), limit);
    if ($signed(value) > limit)
      fail($sformatf("held round %0d, engine %0d: MAX_EXCESS %0d for %0d tones twice is over %0d",
                     round, engine, $signed(value), alloc_m[0], limit));
    check_iterations(excess);
    if (excess > largest)
      largest = excess;
    prior_delay[engine] = 0;
  endtask

  task automatic run_excess();
    int excess;
    int largest;
    logic [31:0] value;
    excess_round_t rounds [12];
    held_round_t held [3];
    rounds[0] = '{name: "excess_unequal", offset: '{0, 0, 0, 0}};
    rounds[1] = '{name: "excess_mixed", offset: '{3393, 5000, 0, 0}};
    rounds[2] = '{name: "excess_unequal", offset: '{3714, 4356, 4998, 3714}};
    rounds[3] = '{name: "excess_unequal", offset: '{4356, 4998, 3714, 4356}};
    rounds[4] = '{name: "excess_unequal", offset: '{4998, 3714, 4356, 4998}};
    rounds[5] = '{name: "excess_equal", offset: '{0, 0, 0, 0}};
    rounds[6] = '{name: "excess_equal", offset: '{3714, 3630, 2372, 3234}};
    rounds[7] = '{name: "excess_equal", offset: '{4356, 4260, 2800, 3558}};
    rounds[8] = '{name: "excess_equal", offset: '{4998, 4890, 3228, 3882}};
    rounds[9] = '{name: "excess_equal_rotated", offset: '{0, 0, 0, 0}};
    rounds[10] = '{name: "excess_equal_rotated", offset: '{3558, 4356, 4260, 2800}};
    rounds[11] = '{name: "excess_equal_rotated", offset: '{3882, 4998, 4890, 3228}};
    watchdog_cycles = 900000;
    power_up();
    read_lanes();
    largest = 32'h8000_0000;
    held[0] = '{first: 0, after_load: 2328, delay: 1769};
    held[1] = '{first: 2, after_load: -1, delay: 2556};
    held[2] = '{first: 4, after_load: -1, delay: 985};
    foreach (rounds[r]) begin
      load_case(rounds[r].name);
      for (int p = 0; p < 4; p++)
        alloc_offset[2 * p + 1] = rounds[r].offset[p];
      for (int k = 0; k < 4; k++)
        reg_write(engine_addr(k, STATS_CLEAR), 32'h0);
      fe_strict = 1'b1;
      start_traffic();
      wait_traffic_done(50000);
      stop_traffic();
      check_stream_totals();
      check_prior_stall();
      check_counters(0, 0);
      for (int p = 0; p < 4; p++) begin
        int first;
        int second;
        int limit;
        first = 2 * p;
        second = 2 * p + 1;
        limit = excess_limit(alloc_m[first], alloc_m[second]);
        reg_read(engine_addr(alloc_carrier[first], MAX_EXCESS), value);
        $display("%s: round %0d, engine %0d, %0d + %0d tones, second offered at %0d, loads ended %0d cycles apart, MAX_EXCESS %0d, limit %0d",
                 test_name, r, alloc_carrier[first], alloc_m[first], alloc_m[second],
                 alloc_offset[second], tone_last_cycle[second] - tone_last_cycle[first], $signed(value), limit);
        if ($signed(value) > limit)
          fail($sformatf("round %0d, engine %0d: MAX_EXCESS %0d for %0d with %0d tones is over %0d",
                         r, alloc_carrier[first], $signed(value), alloc_m[first], alloc_m[second], limit));
        // Two allocations of one size run in opposite phase, so the second
        // slot's first pass X waits for at most one inner iteration of the
        // first after its load (specification, Engine control, section
        // Grants), and its LLR set follows the first's by at most the
        // difference of their loads' ends and 1.5M + 300 cycles.
        if (alloc_m[first] == alloc_m[second]) begin
          longint span;
          longint allowed;
          span = llr_first_cycle[second][0] - llr_first_cycle[first][0];
          allowed = tone_last_cycle[second] - tone_last_cycle[first] + 3 * alloc_m[first] / 2 + 300;
          $display("%s: round %0d, engine %0d, second LLR set %0d cycles after the first, at most %0d",
                   test_name, r, alloc_carrier[first], span, allowed);
          if (span > allowed)
            fail($sformatf("round %0d, engine %0d: the second LLR set of %0d tones came %0d cycles after the first, over %0d",
                           r, alloc_carrier[first], alloc_m[first], span, allowed));
        end
      end
      check_iterations(excess);
      if (excess > largest)
        largest = excess;
    end

    // SLOT 0 SECOND
    // In the rounds above slot 0 always holds the first allocation of a
    // pair. Here, on each engine, a small allocation leaves slot 0 while the
    // first 1,536-tone allocation iterates in slot 1, and the second takes
    // slot 0, offered 4,356 to 5,000 cycles after the first's first tone. The statistics of an engine are cleared once its small
    // allocation is done, so MAX_EXCESS then covers the two of 1,536 alone.
    load_case("excess_slot0");
    // the second 1,536 offered at the offsets of the pair rounds that put
    // the later slot out of phase when its first pass X is not held back
    alloc_offset[2] = 5000;
    alloc_offset[5] = 4356;
    alloc_offset[8] = 4998;
    alloc_offset[11] = 5000;
    for (int k = 0; k < 4; k++)
      reg_write(engine_addr(k, STATS_CLEAR), 32'h0);
    fe_strict = 1'b1;
    start_traffic();
    begin
      bit cleared [4] = '{0, 0, 0, 0};
      longint start;
      start = cycle;
      while (!traffic_done() && cycle < start + 60000) begin
        clk_edge();
        for (int k = 0; k < 4; k++)
          if (!cleared[k] && alloc_done[3 * k]) begin
            stats_clear_in_traffic(k);
            cleared[k] = 1'b1;
          end
      end
    end
    wait_traffic_done(60000);
    stop_traffic();
    check_stream_totals();
    check_prior_stall();
    check_counters(0, 0);
    for (int k = 0; k < 4; k++) begin
      int first;
      int second;
      longint span;
      longint allowed;
      first = 3 * k + 1;
      second = 3 * k + 2;
      reg_read(engine_addr(k, MAX_EXCESS), value);
      span = llr_first_cycle[second][0] - llr_first_cycle[first][0];
      allowed = tone_last_cycle[second] - tone_last_cycle[first] + 3 * alloc_m[first] / 2 + 300;
      $display("%s: slot 0 second, engine %0d, MAX_EXCESS %0d, limit %0d; second LLR set %0d cycles after the first, at most %0d",
               test_name, k, $signed(value), excess_limit(alloc_m[first], alloc_m[second]), span, allowed);
      if ($signed(value) > excess_limit(alloc_m[first], alloc_m[second]))
        fail($sformatf("slot 0 second, engine %0d: MAX_EXCESS %0d for 1536 with 1536 tones is over %0d",
                       k, $signed(value), excess_limit(alloc_m[first], alloc_m[second])));
      if (span > allowed)
        fail($sformatf("slot 0 second, engine %0d: the second LLR set came %0d cycles after the first, over %0d",
                       k, span, allowed));
    end
    check_iterations(excess);
    if (excess > largest)
      largest = excess;
    for (int k = 0; k < 4; k++) begin
      clear_from[k] = -1;
      clear_to[k] = -1;
    end

    // DECODER DELAYS
    // Engines 0, 1 and 3 run 1,536, 1,500 and 972 tones twice back to back,
    // the first with three outer iterations and the second with one inner
    // iteration, so that the second slot's repeated pass Y meets the first
    // slot's measured iterations. Engine 2 runs 1,536 tones twice with two
    // outer iterations each. Over the three rounds each engine's delay spans
    // most of 0 to 1.5M + 300 cycles.
    load_case("excess_outer");
    excess_delay_round(0, '{2000, 1140, 1300, 0}, largest);
    excess_delay_round(1, '{1100, 510, 0, 1600}, largest);
    excess_delay_round(2, '{0, 2550, 2600, 800}, largest);

    // HELD PASS YFINAL
    foreach (held[r])
      excess_held_round(r, held[r], largest);
    $display("FIGURE iteration_excess_cycles %0d", largest);
  endtask

  // REGISTERS
  task automatic run_registers();
    int excess;
    int rejected;
    int waiting;
    logic [31:0] value;
    logic [31:0] max_excess2;
    logic [31:0] count2;
    logic [15:0] unlisted [$];
    watchdog_cycles = 120000;
    load_case(case_name);
    power_up();

    // reset values
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS");
    check_counters(0, 0);
    reg_expect(ADDR_COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR");
    reg_expect(ADDR_SCRATCH, 32'h0, "SCRATCH");
    read_lanes();
    for (int k = 0; k < 4; k++) begin
      reg_expect(engine_addr(k, ENGINE_ID), 32'h0000_E000 + 32'(lanes), $sformatf("ENGINE_ID of engine %0d", k));
      reg_expect(engine_addr(k, DAMPING), DAMPING_RESET, $sformatf("DAMPING of engine %0d", k));
      reg_expect(engine_addr(k, SLOT_STATE), 32'h0, $sformatf("SLOT_STATE of engine %0d", k));
      reg_expect(engine_addr(k, ITER_CYCLES0), 32'h0, $sformatf("ITER_CYCLES0 of engine %0d", k));
      reg_expect(engine_addr(k, ITER_CYCLES1), 32'h0, $sformatf("ITER_CYCLES1 of engine %0d", k));
      reg_expect(engine_addr(k, MAX_EXCESS), NO_EXCESS, $sformatf("MAX_EXCESS of engine %0d", k));
      reg_expect(engine_addr(k, ITER_COUNT), 32'h0, $sformatf("ITER_COUNT of engine %0d", k));
    end

    // read-only registers ignore writes
    reg_write(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after a write");
    reg_write(ADDR_DESC_REJECTED, 32'h1234_5678);
    reg_expect(ADDR_DESC_REJECTED, 32'h0, "DESC_REJECTED after a write");
    reg_write(engine_addr(1, ENGINE_ID), 32'h0);
    reg_expect(engine_addr(1, ENGINE_ID), 32'h0000_E000 + 32'(lanes), "ENGINE_ID of engine 1 after a write");
    reg_write(engine_addr(3, MAX_EXCESS), 32'h0);
    reg_expect(engine_addr(3, MAX_EXCESS), NO_EXCESS, "MAX_EXCESS of engine 3 after a write");

    // unlisted and reserved addresses
    unlisted = '{16'h0020, 16'h0400, 16'h0FFC, 16'h2000, 16'h8000, 16'hFFFC};
    for (int k = 0; k < 4; k++) begin
      unlisted.push_back(engine_addr(k, 3));
      unlisted.push_back(engine_addr(k, 9));
      for (int w = 32'h10; w <= 32'h14; w++)
        unlisted.push_back(engine_addr(k, w));
      unlisted.push_back(engine_addr(k, 255));
    end
    foreach (unlisted[a]) begin
      reg_write(unlisted[a], 32'hFFFF_FFFF);
      reg_expect(unlisted[a], 32'h0, "unused address after a write");
    end

    // SCRATCH, back to back, byte address bits 1:0 ignored
    reg_write(ADDR_SCRATCH, 32'hFFFF_FFFF);
    reg_expect(ADDR_SCRATCH, 32'hFFFF_FFFF, "SCRATCH");
    reg_write(ADDR_SCRATCH, 32'hA5A5_5A5A);
    reg_expect(ADDR_SCRATCH, 32'hA5A5_5A5A, "SCRATCH");
    reg_write(ADDR_SCRATCH + 16'h3, 32'h1357_9BDF);
    reg_expect(ADDR_SCRATCH + 16'h1, 32'h1357_9BDF, "SCRATCH through byte address bits 1:0");

    // DAMPING of each engine alone
    reg_write(engine_addr(3, DAMPING), 32'h0000_1234);
    reg_read(engine_addr(3, DAMPING), value);
    check_equal("DAMPING of engine 3, bits 15:0", value & 32'hFFFF, 32'h1234);
    for (int k = 0; k < 3; k++)
      reg_expect(engine_addr(k, DAMPING), DAMPING_RESET, $sformatf("DAMPING of engine %0d after a write to engine 3", k));
    reg_write(engine_addr(3, DAMPING), DAMPING_RESET);
    reg_write(engine_addr(2, DAMPING) + 16'h2, 32'h0000_4000);
    reg_read(engine_addr(2, DAMPING), value);
    check_equal("DAMPING of engine 2, bits 15:0", value & 32'hFFFF, 32'h4000);

    // traffic with refused descriptors, extra prior beats and a DAMPING write
    // while carrier 1 waits for priors
    waiting = tag_index(43);
    prior_hold_tag[43] = 1'b1;
    extra_prior_tag = 45;
    extra_prior_beats = 2;
    start_traffic();
    wait_sets(waiting, 1, 40000);
    clk_cycles(4);
    reg_read(ADDR_STATUS, value);
    if (value[8 + 2] !== 1'b1 || value[2] !== 1'b1)
      fail($sformatf("STATUS 0x%08h does not show engine 1 slot 0 busy and waiting for priors", value));
    reg_read(engine_addr(1, SLOT_STATE), value);
    check_equal("SLOT_STATE of engine 1 while waiting", value & 32'h7, 32'h4);
    reg_write(engine_addr(1, DAMPING), 32'h0000_4000);
    reg_read(engine_addr(1, DAMPING), value);
    check_equal("DAMPING of engine 1 written during an allocation", value & 32'hFFFF, 32'h4000);
    prior_hold_tag[43] = 1'b0;
    wait_traffic_done(60000);
    stop_traffic();
    check_stream_totals();
    if (extra_taken != 2)
      fail($sformatf("%0d extra prior beats taken, expected 2", extra_taken));
    check_prior_stall();
    check_iterations(excess);
    rejected = 0;
    for (int i = 0; i < desc_count; i++)
      if (alloc_refused[i])
        rejected++;
    check_counters(rejected, 2);

    // dropped prior beats of a tag that waits for nothing
    stray_request = 3;
    dec_enable = 1'b1;
    while (stray_taken < 3 && cycle < watchdog_cycles)
      clk_edge();
    dec_enable = 1'b0;
    clk_cycles(20);
    reg_expect(ADDR_PRIOR_DROPPED, 32'd5, "PRIOR_DROPPED after three stray beats");

    // counter clears
    reg_write(ADDR_COUNTER_CLEAR, 32'h8);
    reg_expect(ADDR_PRIOR_DROPPED, 32'h0, "PRIOR_DROPPED after its clear");
    reg_expect(ADDR_DESC_REJECTED, 32'(rejected), "DESC_REJECTED after the PRIOR_DROPPED clear");
    reg_write(ADDR_COUNTER_CLEAR, 32'h4);
    reg_expect(ADDR_DESC_REJECTED, 32'h0, "DESC_REJECTED after its clear");
    reg_write(ADDR_COUNTER_CLEAR, 32'hF);
    check_counters(0, 0);
    reg_expect(ADDR_COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR");

    // a PRIOR_DROPPED clear among dropped beats
    begin
      longint from;
      longint to;
      int first;
      int last;
      logic [31:0] dropped;
      stray_request = 120;
      dec_enable = 1'b1;
      while (stray_taken < 3 + 40 && cycle < watchdog_cycles)
        clk_edge();
      from = cycle;
      reg_write(ADDR_COUNTER_CLEAR, 32'h8);
      to = ack_clk_cycle;
      while (stray_taken < 3 + 120 && cycle < watchdog_cycles)
        clk_edge();
      dec_enable = 1'b0;
      clk_cycles(20);
      reg_read(ADDR_PRIOR_DROPPED, dropped);
      first = 0;
      last = 0;
      foreach (stray_cycles[b]) begin
        if (stray_cycles[b] > to)
          first++;
        if (stray_cycles[b] >= from - 8)
          last++;
      end
      $display("%s: PRIOR_DROPPED %0d after a clear among dropped beats, %0d to %0d expected", test_name,
               dropped, first, last);
      if (dropped < 32'(first) || dropped > 32'(last))
        fail($sformatf("PRIOR_DROPPED is %0d after a clear among dropped beats, expected %0d to %0d",
                       dropped, first, last));
    end

    // statistics clear of engine 1 only
    reg_read(engine_addr(2, MAX_EXCESS), max_excess2);
    reg_read(engine_addr(2, ITER_COUNT), count2);
    reg_write(engine_addr(1, STATS_CLEAR), 32'h0);
    reg_expect(engine_addr(1, MAX_EXCESS), NO_EXCESS, "MAX_EXCESS of engine 1 after STATS_CLEAR");
    reg_expect(engine_addr(1, ITER_COUNT), 32'h0, "ITER_COUNT of engine 1 after STATS_CLEAR");
    reg_expect(engine_addr(2, MAX_EXCESS), max_excess2, "MAX_EXCESS of engine 2 after engine 1's clear");
    reg_expect(engine_addr(2, ITER_COUNT), count2, "ITER_COUNT of engine 2 after engine 1's clear");

    // idle at the end
    reg_expect(ADDR_STATUS, 32'h0, "STATUS at the end");
    for (int k = 0; k < 4; k++)
      reg_expect(engine_addr(k, SLOT_STATE), 32'h0, $sformatf("SLOT_STATE of engine %0d at the end", k));
  endtask


  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    if (!$value$plusargs("case=%s", case_name))
      case_name = test_name == "late_priors" ? "backpressure" : test_name;
    void'($urandom(seed));
    for (int t = 0; t < 256; t++)
      prior_hold_tag[t] = 1'b0;
    $display("%s: seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns);

    case (test_name)
      "workload":       run_workload();
      "resets":         run_resets();
      "reset_transfer": run_reset_transfer();
      "backpressure":   run_backpressure();
      "late_priors":    run_late_priors();
      "registers":      run_registers();
      "sizes":          run_sizes();
      "extremes":       run_extremes();
      "ecc":            run_ecc();
      "weak_channel":   run_weak_channel();
      "status":         run_status();
      "excess":         run_excess();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%s: %0d cycles", test_name, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
