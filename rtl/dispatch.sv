// Descriptor admission, start commands and tone routing to the engines.
module dispatch (
  input  logic                 clk,
  input  logic                 reset,

  // DESCRIPTORS
  input  logic                 desc_valid,
  // Reserved descriptor bits are ignored.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]          desc_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic                 desc_pop,
  output logic                 reject_event,

  // TONE BEATS FROM THE EDGE
  output logic [11:0]          owed_add,       // 2M beats when a start command leaves
  input  logic                 beat_valid,

  // COMBINER
  output logic                 beat_estimate,
  output logic [3:0]           beat_side,      // last, slot, engine
  input  logic                 combined_valid,
  input  logic [63:0]          combined_data,
  input  logic [3:0]           combined_side,

  // ENGINES
  input  logic [7:0]           slot_busy,      // registered, engine k slot s at 2k+s
  input  logic [7:0]           final_sent,     // final LLR set has left llr_
  output logic [7:0]           slot_taken,     // busy, reserved or draining, for STATUS
  output logic [3:0]           obs_valid,
  output logic [3:0]           obs_slot,
  output logic [3:0]           obs_last,
  output logic [3:0][63:0]     obs_data,
  output logic [3:0]           cmd_valid,
  output logic [3:0][47:0]     cmd_data,
  input  logic [3:0]           cmd_ready,

  // PRIORS-WRITTEN REQUESTS
  input  logic [3:0]           written_request,
  input  logic [3:0]           written_slot,
  output logic [3:0]           written_taken,

  // ALLOCATION TABLE
  output logic [7:0]           alloc_start,
  output logic [7:0][7:0]      alloc_tag,
  output logic [7:0][8:0]      alloc_quarter,  // M/4, beats of a prior or LLR set
  output logic [7:0][2:0]      alloc_outer
);

  // DESCRIPTOR FIELDS
  logic [1:0]  carrier;
  logic [10:0] tones;
  logic [7:0]  tag;
  logic [2:0]  inner;
  logic [2:0]  outer;
  logic [15:0] noise;
  logic        nr_size;

  assign carrier = desc_data[1:0];
  assign tones = desc_data[12:2];
  assign tag = desc_data[20:13];
  assign inner = desc_data[23:21];
  assign outer = desc_data[26:24];
  assign noise = desc_data[47:32];

  always_comb begin
    case (tones)
      11'd12, 11'd24, 11'd36, 11'd48, 11'd60, 11'd72, 11'd96, 11'd108,
      11'd120, 11'd144, 11'd180, 11'd192, 11'd216, 11'd240, 11'd288, 11'd300,
      11'd324, 11'd360, 11'd384, 11'd432, 11'd480, 11'd540, 11'd576, 11'd600,
      11'd648, 11'd720, 11'd768, 11'd864, 11'd900, 11'd960, 11'd972, 11'd1080,
      11'd1152, 11'd1200, 11'd1296, 11'd1440, 11'd1500, 11'd1536: nr_size = 1'b1;
      default: nr_size = 1'b0;
    endcase
  end

  // ADMISSION
  logic [7:0]  reserved;           // start sent, slot_busy not yet seen
  logic [7:0]  draining;           // final LLR set not yet through llr_
  logic [1:0]  free_slots;
  logic        accept;
  logic        refuse;
  logic        start_pending;
  logic        start_loaded;
  logic [1:0]  start_engine;
  logic        start_slot;
  logic [10:0] start_tones;
  logic [47:0] start_command;
  logic [1:0]  queue_count;

  // The engine frees a slot when its last LLR word leaves the partition, several cycles
  // before that word leaves llr_, so a slot also stays taken until then.
  assign free_slots[0] = !slot_busy[2*carrier] && !reserved[2*carrier] && !draining[2*carrier];
  assign free_slots[1] = !slot_busy[2*carrier+1] && !reserved[2*carrier+1] && !draining[2*carrier+1];

  // STATUS shows a slot busy exactly while the condition above holds it.
  assign slot_taken = slot_busy | reserved | draining;

  assign refuse = desc_valid && !nr_size;
  assign accept = desc_valid && nr_size && (free_slots != 2'b00) && !start_pending && (queue_count < 2'd2);
  assign desc_pop = accept || refuse;

  always_ff @(posedge clk) begin
    if (reset) begin
      reject_event <= 1'b0;
      alloc_start <= '0;
      reserved <= '0;
      draining <= '0;
    end else begin
      reject_event <= refuse;
      alloc_start <= '0;
      for (int i = 0; i < 8; i++) begin
        if (slot_busy[i]) begin
          reserved[i] <= 1'b0;
        end
        if (final_sent[i]) begin
          draining[i] <= 1'b0;
        end
      end
      if (accept) begin
        alloc_start[{carrier, !free_slots[0]}] <= 1'b1;
        reserved[{carrier, !free_slots[0]}] <= 1'b1;
        draining[{carrier, !free_slots[0]}] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      alloc_tag[{carrier, !free_slots[0]}] <= tag;
      alloc_quarter[{carrier, !free_slots[0]}] <= tones[10:2];
      alloc_outer[{carrier, !free_slots[0]}] <= outer;
      start_engine <= carrier;
      start_slot <= !free_slots[0];
      start_tones <= tones;
      start_command <= {2'd0, !free_slots[0], 12'd0, noise, outer, inner, tones};
    end
  end

  // COMMANDS
  // Priors-written commands go first because they release a waiting slot.
  logic [3:0] command_free;
  logic [3:0] command_is_start;
  logic       start_transfer;

  assign command_free = ~cmd_valid | cmd_ready;
  assign start_transfer = |(cmd_valid & cmd_ready & command_is_start);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      written_taken[k] = command_free[k] && written_request[k];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_valid <= '0;
      command_is_start <= '0;
      start_pending <= 1'b0;
      start_loaded <= 1'b0;
    end else begin
      if (accept) begin
        start_pending <= 1'b1;
      end
      if (start_transfer) begin
        start_pending <= 1'b0;
        start_loaded <= 1'b0;
      end
      for (int k = 0; k < 4; k++) begin
        if (command_free[k]) begin
          cmd_valid[k] <= 1'b0;
          command_is_start[k] <= 1'b0;
          if (written_request[k]) begin
            cmd_valid[k] <= 1'b1;
          end else if (start_pending && !start_loaded && start_engine == 2'(k)) begin
            cmd_valid[k] <= 1'b1;
            command_is_start[k] <= 1'b1;
            start_loaded <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (command_free[k] && written_request[k]) begin
        cmd_data[k] <= {2'd1, written_slot[k], 45'd0};
      end else if (command_free[k] && start_engine == 2'(k)) begin
        cmd_data[k] <= start_command;
      end
    end
  end

  // LOAD QUEUE
  // Allocations whose start command has reached the engine, in tone order.
  logic [1:0]  queue_engine [2];
  logic        queue_slot   [2];
  logic [11:0] queue_final  [2];   // index of the allocation's last beat, 2M-1
  logic [11:0] beat_count;
  logic        beat_last;
  logic        queue_pop;

  assign beat_last = (beat_count == queue_final[0]);
  assign queue_pop = beat_valid && beat_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= '0;
      beat_count <= '0;
    end else begin
      queue_count <= queue_count + 2'(start_transfer) - 2'(queue_pop);
      if (beat_valid) begin
        beat_count <= beat_last ? 12'd0 : beat_count + 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue_engine[0] <= queue_engine[1];
      queue_slot[0] <= queue_slot[1];
      queue_final[0] <= queue_final[1];
    end
    if (start_transfer) begin
      if (queue_count == 2'd0 || (queue_count == 2'd1 && queue_pop)) begin
        queue_engine[0] <= start_engine;
        queue_slot[0] <= start_slot;
        queue_final[0] <= {start_tones, 1'b0} - 12'd1;
      end else begin
        queue_engine[1] <= start_engine;
        queue_slot[1] <= start_slot;
        queue_final[1] <= {start_tones, 1'b0} - 12'd1;
      end
    end
  end

  // OWED BEATS
  always_ff @(posedge clk) begin
    if (reset) begin
      owed_add <= '0;
    end else begin
      owed_add <= start_transfer ? {start_tones, 1'b0} : 12'd0;
    end
  end

  assign beat_estimate = !beat_count[0];
  assign beat_side = {beat_last, queue_slot[0], queue_engine[0]};

  // OBSERVATIONS OUT
  always_ff @(posedge clk) begin
    if (reset) begin
      obs_valid <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        obs_valid[k] <= combined_valid && combined_side[1:0] == 2'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (combined_valid && combined_side[1:0] == 2'(k)) begin
        obs_slot[k] <= combined_side[2];
        obs_last[k] <= combined_side[3];
        obs_data[k] <= combined_data;
      end
    end
  end

endmodule
