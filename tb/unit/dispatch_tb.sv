// Dispatch with the tone edge: refusal, slot choice, head-of-line wait, start commands and tone routing.
module dispatch_tb;

  logic clk = 1'b0;
  logic reset = 1'b1;

  logic        desc_valid = 1'b0;
  logic [63:0] desc_data = '0;
  logic        desc_pop;
  logic        reject_event;
  logic        tone_tvalid = 1'b0;
  logic [127:0] tone_tdata = '0;
  logic        tone_tready;
  logic [11:0] owed_add;
  logic        beat_valid;
  logic        beat_estimate;
  logic [127:0] beat_data;
  logic [3:0]  beat_side;
  logic        combined_valid = 1'b0;
  logic [63:0] combined_data = '0;
  logic [3:0]  combined_side = '0;
  logic [7:0]  slot_busy = '0;
  logic [7:0]  slot_taken;
  logic [3:0]  obs_valid;
  logic [3:0]  obs_slot;
  logic [3:0]  obs_last;
  logic [3:0][63:0] obs_data;
  logic [3:0]  cmd_valid;
  logic [3:0][47:0] cmd_data;
  logic [3:0]  cmd_ready = 4'hF;
  logic [3:0]  written_request = '0;
  logic [3:0]  written_slot = '0;
  logic [3:0]  written_taken;
  logic [7:0]  alloc_start;
  logic [7:0][7:0] alloc_tag;
  logic [7:0][8:0] alloc_quarter;
  logic [7:0][2:0] alloc_outer;

  int errors = 0;
  int rejects = 0;
  int starts [8];
  logic [47:0] last_start [8];
  int obs_count [8];
  int obs_lasts [8];
  int taken = 0;

  always #339ps clk = !clk;

  tone_input u_tone_input (.*);

  dispatch dut (.*);

  // ENGINE MODEL
  // slot_busy rises five cycles after a start command leaves dispatch: the spine register
  // on the way in, three cycles in the partition and the spine register on the way out.
  logic [7:0] busy_delay [5] = '{default: 8'd0};
  logic [7:0] engine_done = '0;    // final LLR word has left the engine
  logic [7:0] final_sent = '0;     // final LLR set has left llr_

  always @(posedge clk) begin
    logic [7:0] started;
    started = '0;
    for (int k = 0; k < 4; k++) begin
      if (cmd_valid[k] && cmd_ready[k] && cmd_data[k][47:46] == 2'd0) begin
        started[2*k + 32'(cmd_data[k][45])] = 1'b1;
        starts[2*k + 32'(cmd_data[k][45])]++;
        last_start[2*k + 32'(cmd_data[k][45])] = cmd_data[k];
      end
    end
    busy_delay[0] <= started;
    for (int d = 1; d < 5; d++) begin
      busy_delay[d] <= busy_delay[d-1];
    end
    slot_busy <= (slot_busy & ~engine_done) | busy_delay[4];
    if (reject_event) begin
      rejects++;
    end
    for (int k = 0; k < 4; k++) begin
      if (obs_valid[k]) begin
        obs_count[2*k + 32'(obs_slot[k])]++;
        obs_lasts[2*k + 32'(obs_slot[k])] += 32'(obs_last[k]);
      end
    end
  end

  // TAKEN SLOTS
  // A slot is taken from the cycle after acceptance, when alloc_start is high, until the
  // cycle after final_sent, and whenever the engine shows it busy.
  logic [7:0] held = '0;

  always @(posedge clk) begin
    if (reset) begin
      held <= '0;
    end else begin
      held <= (held | alloc_start) & ~final_sent;
    end
  end

  always @(negedge clk) begin
    if (!reset && slot_taken !== (held | alloc_start | slot_busy)) begin
      $display("slot_taken %b, expected %b", slot_taken, held | alloc_start | slot_busy);
      errors++;
    end
  end

  // COMBINER MODEL
  always @(posedge clk) begin
    combined_valid <= beat_valid && !beat_estimate;
    combined_side <= beat_side;
    combined_data <= beat_data[63:0];
  end

  // TONE SOURCE
  always @(posedge clk) begin
    if (tone_tvalid && tone_tready) begin
      taken++;
      tone_tdata <= 128'(taken);
    end
  end

  always @(negedge clk) begin
    if (!reset && tone_tready && taken_owed() == 0) begin
      $display("tone_tready high with no beat owed");
      errors++;
    end
  end

  int owed_total = 0;

  function automatic int taken_owed();
    return owed_total - taken;
  endfunction

  function automatic logic [63:0] descriptor(input int carrier, input int tones, input int tag, input int inner, input int outer, input int noise);
    return {16'd0, 16'(noise), 5'd0, 3'(outer - 1), 3'(inner - 1), 8'(tag), 11'(tones), 2'(carrier)};
  endfunction

  // Inputs change on the falling edge so that no simulator sees them race the rising one.
  task automatic offer(input logic [63:0] value);
    @(negedge clk);
    desc_valid <= 1'b1;
    desc_data <= value;
    wait_pop();
  endtask

  task automatic wait_pop();
    logic accepted;
    do begin
      #1ps;
      accepted = desc_pop;
      @(negedge clk);
    end while (!accepted);
    desc_valid <= 1'b0;
  endtask

  task automatic check(input logic condition, input string what);
    if (condition !== 1'b1) begin
      $display("FAILED: %s", what);
      errors++;
    end
  endtask

  initial begin
    repeat (4) @(negedge clk);
    reset <= 1'b0;
    tone_tvalid <= 1'b1;
    repeat (3) @(negedge clk);

    // REFUSAL
    offer(descriptor(1, 100, 9, 4, 4, 0));
    offer(descriptor(1, 1537, 9, 4, 4, 0));
    offer(descriptor(1, 0, 9, 4, 4, 0));
    repeat (3) @(negedge clk);
    check(rejects == 3, "three refusals counted");
    check(starts[2] == 0 && starts[3] == 0, "no start for refused descriptors");
    check(!tone_tready, "no tones owed after refusals");

    // ACCEPTANCE AND TONES
    owed_total += 24;
    offer(descriptor(2, 12, 5, 3, 2, 16'h1234));
    repeat (40) @(negedge clk);
    check(starts[4] == 1, "start on engine 2 slot 0");
    check(last_start[4] == {2'd0, 1'b0, 12'd0, 16'h1234, 3'd1, 3'd2, 11'd12}, "start command fields");
    check(alloc_tag[4] == 8'd5 && alloc_quarter[4] == 9'd3 && alloc_outer[4] == 3'd1, "allocation table");
    check(taken == 24, "24 tone beats taken");
    check(obs_count[4] == 12 && obs_lasts[4] == 1, "12 observations with one last");

    owed_total += 48;
    offer(descriptor(2, 24, 6, 4, 4, 0));
    repeat (60) @(negedge clk);
    check(starts[5] == 1, "second allocation on slot 1");
    check(obs_count[5] == 24 && obs_lasts[5] == 1, "24 observations on slot 1");

    // HEAD OF LINE
    tone_tvalid <= 1'b0;
    desc_valid <= 1'b1;
    desc_data <= descriptor(2, 36, 7, 4, 4, 0);
    repeat (20) @(negedge clk);
    check(!desc_pop && starts[4] == 1, "descriptor for a full engine waits");
    engine_done[4] <= 1'b1;
    @(negedge clk);
    engine_done[4] <= 1'b0;
    repeat (10) @(negedge clk);
    check(!slot_busy[4] && slot_taken[4] && !desc_pop, "slot stays taken until its final set has left llr_");
    final_sent[4] <= 1'b1;
    @(negedge clk);
    final_sent[4] <= 1'b0;
    check(!slot_taken[4], "slot free in the cycle after final_sent");
    wait_pop();
    owed_total += 72;
    tone_tvalid <= 1'b1;
    repeat (100) @(negedge clk);
    check(starts[4] == 2 && alloc_tag[4] == 8'd7, "waiting descriptor took the freed slot");
    check(obs_count[4] == 48 && obs_lasts[4] == 2, "third allocation's tones on slot 0");

    // TWO LOADS QUEUED
    owed_total += 24 + 48;
    offer(descriptor(0, 12, 8, 4, 4, 0));
    offer(descriptor(3, 24, 9, 4, 4, 0));
    repeat (120) @(negedge clk);
    check(obs_count[0] == 12 && obs_count[6] == 24, "queued loads routed in order");
    check(taken == owed_total, "every owed beat taken and no more");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #50us;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
