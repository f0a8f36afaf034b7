// Decoder prior buffers with SECDED, write queues and fixed-latency reads.
module prior_store (
  input  logic                 clk,
  input  logic                 reset,

  // PRIOR BEATS
  input  logic                 beat_valid,
  input  logic [127:0]         beat_data,
  input  logic [7:0]           beat_tag,
  input  logic                 beat_last,
  output logic                 beat_pop,

  // ALLOCATIONS, ENGINE k SLOT s AT 2k+s
  input  logic [7:0]           alloc_start,
  input  logic [7:0][7:0]      alloc_tag,
  input  logic [7:0][8:0]      alloc_quarter,
  input  logic [7:0]           set_sent,       // a set that is not final has left llr_
  input  logic [7:0]           slot_wait,      // registered engine pins
  output logic [7:0]           waiting,        // set sent, last prior beat not yet taken

  // ENGINE PRIOR READS
  input  logic [3:0]           prior_rd_en,
  input  logic [3:0][10:0]     prior_rd_addr,
  output logic [3:0][63:0]     prior_rd_data,

  // PRIORS-WRITTEN REQUESTS
  output logic [3:0]           written_request,
  output logic [3:0]           written_slot,
  input  logic [3:0]           written_taken,

  // EVENTS
  output logic [7:0]           corrected_events,
  output logic [7:0]           erased_events,
  output logic                 drop_event
);

  localparam int QUEUE_DEPTH = 4;

  // ENCODE
  logic [3:0][38:0] beat_words;

  for (genvar i = 0; i < 4; i++) begin : g_encode
    secded_encode u_encode (
      .data (beat_data[32*i +: 32]),
      .word (beat_words[i])
    );
  end

  // TAG LOOKUP
  // With unique tags at most one slot matches; otherwise the lowest index takes the beat.
  // room[i] holds beat_index[i] < M/4 as a flag, so no compare follows the slot select.
  logic [8:0]  beat_index [8];
  logic [7:0]  room;
  logic [7:0]  match;
  logic        hit;
  logic [2:0]  target;
  logic        in_range;
  logic [3:0]  queue_full;

  always_comb begin
    target = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      match[i] = waiting[i] && (alloc_tag[i] == beat_tag);
      if (match[i]) begin
        target = 3'(i);
      end
    end
  end

  assign hit = |match;
  assign in_range = room[target];

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= '0;
      drop_event <= 1'b0;
    end else begin
      drop_event <= beat_pop && !(hit && in_range);
      for (int i = 0; i < 8; i++) begin
        if (alloc_start[i]) begin
          waiting[i] <= 1'b0;
        end
        if (beat_pop && hit && beat_last && target == 3'(i)) begin
          waiting[i] <= 1'b0;
        end
        if (set_sent[i]) begin
          waiting[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (beat_pop && hit && target == 3'(i)) begin
        beat_index[i] <= beat_index[i] + 9'd1;
        room[i] <= (beat_index[i] + 9'd1 < alloc_quarter[i]);
      end
      if (set_sent[i]) begin
        beat_index[i] <= 9'd0;
        room[i] <= (alloc_quarter[i] != 9'd0);
      end
    end
  end

  // LOOKUP REGISTER
  // The matched, range-checked and encoded beat waits here for room in its engine's queue.
  logic              look_valid;
  logic              look_needs_entry;   // hit, and in range or carrying the set's last beat
  logic              look_in_range;
  logic              look_last;
  logic [2:0]        look_target;
  logic [8:0]        look_index;
  logic [3:0][38:0]  look_words;
  logic              look_ready;
  logic              push;

  assign push = look_valid && look_needs_entry && !queue_full[look_target[2:1]];
  assign look_ready = !look_valid || !look_needs_entry || !queue_full[look_target[2:1]];
  assign beat_pop = beat_valid && look_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      look_valid <= 1'b0;
    end else if (look_ready) begin
      look_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_pop) begin
      look_needs_entry <= hit && (in_range || beat_last);
      look_in_range <= in_range;
      look_last <= beat_last;
      look_target <= target;
      look_index <= beat_index[target];
      look_words <= beat_words;
    end
  end

  // WRITE QUEUES
  // One entry is one beat; a marker entry (no write) carries a last beat that was dropped.
  logic                    entry_write [4][QUEUE_DEPTH];
  logic                    entry_last  [4][QUEUE_DEPTH];
  logic                    entry_slot  [4][QUEUE_DEPTH];
  logic [8:0]              entry_index [4][QUEUE_DEPTH];
  logic [3:0][38:0]        entry_words [4][QUEUE_DEPTH];
  logic [1:0]              write_pointer [4];
  logic [1:0]              read_pointer  [4];
  logic [2:0]              queue_count   [4];
  logic [3:0]              half;
  logic [3:0]              write_waiting;
  logic [3:0]              write_now;
  logic [3:0][1:0]         pending;      // set written, command not yet sent

  // The queue state is worked out for a cycle with and without an engine read, and
  // prior_rd_en picks one at the registers, since it arrives late from the engine pin.
  logic [3:0]              pushed;
  logic [3:0]              marker_pop;   // head carries no write and leaves anyway
  logic [3:0]              free_pop;     // head leaves when the engine does not read
  logic [1:0]              pointer_read  [4];
  logic [1:0]              pointer_free  [4];
  logic [2:0]              count_read    [4];
  logic [2:0]              count_free    [4];
  logic [3:0][1:0]         pending_read;
  logic [3:0][1:0]         pending_free;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      queue_full[k] = (queue_count[k] == 3'(QUEUE_DEPTH));
      pushed[k] = push && look_target[2:1] == 2'(k);
      write_waiting[k] = (queue_count[k] != 3'd0) && entry_write[k][read_pointer[k]];
      write_now[k] = write_waiting[k] && !prior_rd_en[k];
      marker_pop[k] = (queue_count[k] != 3'd0) && !entry_write[k][read_pointer[k]];
      free_pop[k] = marker_pop[k] || (write_waiting[k] && half[k]);
      pointer_read[k] = read_pointer[k] + 2'(marker_pop[k]);
      pointer_free[k] = read_pointer[k] + 2'(free_pop[k]);
      count_read[k] = queue_count[k] + 3'(pushed[k]) - 3'(marker_pop[k]);
      count_free[k] = queue_count[k] + 3'(pushed[k]) - 3'(free_pop[k]);
      pending_read[k] = pending[k];
      pending_free[k] = pending[k];
      for (int s = 0; s < 2; s++) begin
        if (written_taken[k] && written_slot[k] == 1'(s)) begin
          pending_read[k][s] = 1'b0;
          pending_free[k][s] = 1'b0;
        end
      end
      if (entry_last[k][read_pointer[k]]) begin
        if (marker_pop[k]) begin
          pending_read[k][entry_slot[k][read_pointer[k]]] = 1'b1;
        end
        if (free_pop[k]) begin
          pending_free[k][entry_slot[k][read_pointer[k]]] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (push && look_target[2:1] == 2'(k)) begin
        entry_write[k][write_pointer[k]] <= look_in_range;
        entry_last[k][write_pointer[k]] <= look_last;
        entry_slot[k][write_pointer[k]] <= look_target[0];
        entry_index[k][write_pointer[k]] <= look_index;
        entry_words[k][write_pointer[k]] <= look_words;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = 0; k < 4; k++) begin
        write_pointer[k] <= '0;
        read_pointer[k] <= '0;
        queue_count[k] <= '0;
      end
      half <= '0;
      pending <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (pushed[k]) begin
          write_pointer[k] <= write_pointer[k] + 2'd1;
        end
        read_pointer[k] <= prior_rd_en[k] ? pointer_read[k] : pointer_free[k];
        queue_count[k] <= prior_rd_en[k] ? count_read[k] : count_free[k];
        half[k] <= half[k] ^ write_now[k];
        pending[k] <= prior_rd_en[k] ? pending_read[k] : pending_free[k];
      end
    end
  end

  // PRIORS-WRITTEN REQUESTS
  // Wait for slot_wait as well, so a command never reaches a slot that is not yet waiting.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      written_request[k] = |(pending[k] & slot_wait[2*k +: 2]);
      written_slot[k] = !(pending[k][0] && slot_wait[2*k]);
    end
  end

  // RAM PORT REGISTERS
  // Reads come from the engine pins and always win; writes use the other cycles.
  logic [3:0]       ram_ce;
  logic [3:0]       ram_we;
  logic [10:0]      ram_addr        [4];
  logic [38:0]      ram_write_even  [4];
  logic [38:0]      ram_write_odd   [4];
  logic [38:0]      ram_read_even   [4];
  logic [38:0]      ram_read_odd    [4];

  always_ff @(posedge clk) begin
    if (reset) begin
      ram_ce <= '0;
      ram_we <= '0;
    end else begin
      ram_ce <= prior_rd_en | write_now;
      ram_we <= write_now;
    end
  end

  // The write data registers load whenever a write waits, read or not, because
  // ram_we keeps them from the RAM in a read cycle. prior_rd_en, which arrives late
  // from the engine pin, then selects only the address.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (prior_rd_en[k]) begin
        ram_addr[k] <= prior_rd_addr[k];
      end else if (write_now[k]) begin
        ram_addr[k] <= {entry_slot[k][read_pointer[k]], entry_index[k][read_pointer[k]], half[k]};
      end
      if (write_waiting[k]) begin
        ram_write_even[k] <= entry_words[k][read_pointer[k]][2*half[k]];
        ram_write_odd[k] <= entry_words[k][read_pointer[k]][2*half[k]+1];
      end
    end
  end

  // BUFFERS
  sram_2048x39 u_prior0 (
    .clk     (clk),
    .ce_in   (ram_ce[0]),
    .we_in   (ram_we[0]),
    .addr_in (ram_addr[0]),
    .wd_in   (ram_write_even[0]),
    .rd_out  (ram_read_even[0])
  );

  sram_2048x39 u_prior1 (
    .clk     (clk),
    .ce_in   (ram_ce[0]),
    .we_in   (ram_we[0]),
    .addr_in (ram_addr[0]),
    .wd_in   (ram_write_odd[0]),
    .rd_out  (ram_read_odd[0])
  );

  sram_2048x39 u_prior2 (
    .clk     (clk),
    .ce_in   (ram_ce[1]),
    .we_in   (ram_we[1]),
    .addr_in (ram_addr[1]),
    .wd_in   (ram_write_even[1]),
    .rd_out  (ram_read_even[1])
  );

  sram_2048x39 u_prior3 (
    .clk     (clk),
    .ce_in   (ram_ce[1]),
    .we_in   (ram_we[1]),
    .addr_in (ram_addr[1]),
    .wd_in   (ram_write_odd[1]),
    .rd_out  (ram_read_odd[1])
  );

  sram_2048x39 u_prior4 (
    .clk     (clk),
    .ce_in   (ram_ce[2]),
    .we_in   (ram_we[2]),
    .addr_in (ram_addr[2]),
    .wd_in   (ram_write_even[2]),
    .rd_out  (ram_read_even[2])
  );

  sram_2048x39 u_prior5 (
    .clk     (clk),
    .ce_in   (ram_ce[2]),
    .we_in   (ram_we[2]),
    .addr_in (ram_addr[2]),
    .wd_in   (ram_write_odd[2]),
    .rd_out  (ram_read_odd[2])
  );

  sram_2048x39 u_prior6 (
    .clk     (clk),
    .ce_in   (ram_ce[3]),
    .we_in   (ram_we[3]),
    .addr_in (ram_addr[3]),
    .wd_in   (ram_write_even[3]),
    .rd_out  (ram_read_even[3])
  );

  sram_2048x39 u_prior7 (
    .clk     (clk),
    .ce_in   (ram_ce[3]),
    .we_in   (ram_we[3]),
    .addr_in (ram_addr[3]),
    .wd_in   (ram_write_odd[3]),
    .rd_out  (ram_read_odd[3])
  );

  // READ PIPELINE
  logic [3:0]       read_issued;
  logic [3:0]       raw_valid;
  logic [38:0]      raw_even [4];
  logic [38:0]      raw_odd  [4];
  logic [31:0]      fixed_even [4];
  logic [31:0]      fixed_odd  [4];
  logic [3:0]       corrected_even;
  logic [3:0]       corrected_odd;
  logic [3:0]       erased_even;
  logic [3:0]       erased_odd;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_issued <= '0;
      raw_valid <= '0;
    end else begin
      read_issued <= ram_ce & ~ram_we;
      raw_valid <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (read_issued[k]) begin
        raw_even[k] <= ram_read_even[k];
        raw_odd[k] <= ram_read_odd[k];
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_decode
    secded_decode u_decode_even (
      .word      (raw_even[k]),
      .data      (fixed_even[k]),
      .corrected (corrected_even[k]),
      .erased    (erased_even[k])
    );

    secded_decode u_decode_odd (
      .word      (raw_odd[k]),
      .data      (fixed_odd[k]),
      .corrected (corrected_odd[k]),
      .erased    (erased_odd[k])
    );
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (raw_valid[k]) begin
        prior_rd_data[k] <= {fixed_odd[k], fixed_even[k]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      corrected_events <= '0;
      erased_events <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        corrected_events[2*k] <= raw_valid[k] && corrected_even[k];
        corrected_events[2*k+1] <= raw_valid[k] && corrected_odd[k];
        erased_events[2*k] <= raw_valid[k] && erased_even[k];
        erased_events[2*k+1] <= raw_valid[k] && erased_odd[k];
      end
    end
  end

endmodule
