// Merges the engines' extrinsic LLR sets, whole sets at a time, onto the output stream.
module llr_merge (
  input  logic                 clk,
  input  logic                 reset,

  // ENGINES
  input  logic [3:0]           llr_valid,
  input  logic [3:0]           llr_slot,
  input  logic [3:0]           llr_last,
  input  logic [3:0][63:0]     llr_data,
  output logic [3:0]           llr_ready,

  // ALLOCATIONS, ENGINE k SLOT s AT 2k+s
  input  logic [7:0]           alloc_start,
  input  logic [7:0][7:0]      alloc_tag,
  input  logic [7:0][2:0]      alloc_outer,
  output logic [7:0]           set_sent,
  output logic [7:0]           final_sent,     // last beat of a final set has left llr_

  // OUTPUT STREAM
  output logic [127:0]         llr_tdata,
  output logic [8:0]           llr_tuser,
  output logic                 llr_tlast,
  output logic                 llr_tvalid,
  input  logic                 llr_tready
);

  localparam int DEPTH = 8;
  localparam int ENTRY = 139;    // slot, last, final, tag, data
  localparam int SENT = 141;     // engine and entry
  localparam int FINAL_BIT = 136;
  localparam int LAST_BIT = 137;
  localparam int SLOT_BIT = 138;

  // INPUT REGISTERS
  logic [3:0]       in_valid;
  logic [3:0]       in_slot;
  logic [3:0]       in_last;
  logic [63:0]      in_data [4];

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= '0;
    end else begin
      in_valid <= llr_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      in_slot[k] <= llr_slot[k];
      in_last[k] <= llr_last[k];
      in_data[k] <= llr_data[k];
    end
  end

  // PAIRING AND SET COUNT
  // Every set has an even number of engine beats, so the last one always closes a pair.
  logic [3:0]       have_low;
  logic [63:0]      low_data [4];
  logic [3:0]       push;
  logic [ENTRY-1:0] push_entry [4];
  logic [2:0]       sets_done [8];
  logic [2:0]       index [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      index[k] = {2'(k), in_slot[k]};
      push[k] = in_valid[k] && have_low[k];
      push_entry[k] = {in_slot[k], in_last[k], sets_done[index[k]] == alloc_outer[index[k]],
                       alloc_tag[index[k]], in_data[k], low_data[k]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      have_low <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (in_valid[k]) begin
          have_low[k] <= !have_low[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (in_valid[k] && !have_low[k]) begin
        low_data[k] <= in_data[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      for (int s = 0; s < 2; s++) begin
        if (push[k] && in_last[k] && in_slot[k] == 1'(s)) begin
          sets_done[2*k+s] <= sets_done[2*k+s] + 3'd1;
        end
        if (alloc_start[2*k+s]) begin
          sets_done[2*k+s] <= 3'd0;
        end
      end
    end
  end

  // ENGINE QUEUES
  logic [ENTRY-1:0] storage [4][DEPTH];
  logic [2:0]       write_pointer [4];
  logic [2:0]       read_pointer  [4];
  logic [3:0]       count [4];
  logic [3:0]       pop;
  logic [3:0]       not_empty;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (push[k]) begin
        storage[k][write_pointer[k]] <= push_entry[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = 0; k < 4; k++) begin
        write_pointer[k] <= '0;
        read_pointer[k] <= '0;
        count[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        write_pointer[k] <= write_pointer[k] + 3'(push[k]);
        read_pointer[k] <= read_pointer[k] + 3'(pop[k]);
        count[k] <= count[k] + 4'(push[k]) - 4'(pop[k]);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      not_empty[k] = (count[k] != 4'd0);
    end
  end

  // STOP TO THE ENGINES
  // llr_ready passes a spine register on its way out and the engine's beats pass one on
  // their way in, so after this register falls the engine can still send in the next
  // three cycles and three earlier beats are on their way: six beats beyond in_valid.
  always_ff @(posedge clk) begin
    if (reset) begin
      llr_ready <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        llr_ready[k] <= 6'(2 * (DEPTH - 32'(count[k]))) - 6'(have_low[k]) - 6'(in_valid[k]) >= 6'd6;
      end
    end
  end

  // SET ARBITRATION
  logic             locked;
  logic [1:0]       current;
  logic [1:0]       last_served;
  logic [1:0]       candidate;
  logic             found;
  logic             offer_valid;
  logic             edge_ready;
  logic             edge_room;      // edge_ready after its wire from the east edge
  logic [ENTRY-1:0] offer;

  always_comb begin
    found = 1'b0;
    candidate = last_served;
    for (int step = 1; step <= 4; step++) begin
      if (!found && not_empty[2'(32'(last_served) + step)]) begin
        found = 1'b1;
        candidate = 2'(32'(last_served) + step);
      end
    end
  end

  assign offer_valid = locked && not_empty[current] && edge_room;
  assign offer = storage[current][read_pointer[current]];

  always_comb begin
    pop = '0;
    pop[current] = offer_valid;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      locked <= 1'b0;
      current <= '0;
      last_served <= 2'd3;
    end else if (!locked) begin
      locked <= found;
      current <= candidate;
    end else if (offer_valid && offer[LAST_BIT]) begin
      locked <= 1'b0;
      last_served <= current;
    end
  end

  // SEND REGISTER
  // Registered here and again at the east edge, so the long wire has a flop at each end.
  logic            send_valid;
  logic [SENT-1:0] send_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      send_valid <= 1'b0;
      edge_room <= 1'b0;
    end else begin
      send_valid <= offer_valid;
      edge_room <= edge_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (offer_valid) begin
      send_entry <= {current, offer};
    end
  end

  // OUTPUT
  logic [SENT-1:0] out_entry;
  logic            out_taken;
  logic            shown_closes;    // beat on the port ends a set that is not final
  logic            shown_ends;      // beat on the port ends a final set
  logic [2:0]      shown_slot;

  axis_out_skid #(
    .WIDTH        (SENT),
    .DEPTH        (8),
    .READY_STAGES (1)
  ) u_output (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (send_valid),
    .in_data   (send_entry),
    .in_ready  (edge_ready),
    .out_valid (llr_tvalid),
    .out_data  (out_entry),
    .out_ready (llr_tready),
    .out_taken (out_taken)
  );

  assign llr_tdata = out_entry[127:0];
  assign llr_tuser = out_entry[FINAL_BIT:128];
  assign llr_tlast = out_entry[LAST_BIT];

  // SETS SENT
  // The port's beat is recorded each cycle and matched with out_taken one cycle later,
  // so llr_tready reaches no logic here. Both events are registered once more after the
  // wire back from the east edge.
  always_ff @(posedge clk) begin
    shown_closes <= llr_tvalid && out_entry[LAST_BIT] && !out_entry[FINAL_BIT];
    shown_ends <= llr_tvalid && out_entry[LAST_BIT] && out_entry[FINAL_BIT];
    shown_slot <= out_entry[SENT-1:SLOT_BIT];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      set_sent <= '0;
      final_sent <= '0;
    end else begin
      set_sent <= '0;
      set_sent[shown_slot] <= out_taken && shown_closes;
      final_sent <= '0;
      final_sent[shown_slot] <= out_taken && shown_ends;
    end
  end

endmodule
