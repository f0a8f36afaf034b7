// West-edge tone capture and the ready that counts owed beats.
module tone_input (
  input  logic         clk,
  input  logic         reset,
  input  logic         tone_tvalid,
  input  logic [127:0] tone_tdata,
  output logic         tone_tready,
  input  logic [11:0]  owed_add,       // 2M beats of a started allocation, else 0
  output logic         beat_valid,
  output logic [127:0] beat_data
);

  // OWED BEATS
  // tone_tready counts a beat offered in its own cycle as taken, since tone_tvalid meets
  // only a flop. The count sits at the edge with tone_tready, so the loop has no long wire.
  // owed_add comes from dispatch across the die and is registered here before the add,
  // so that the wire and the adder take a cycle each.
  logic [12:0] owed;
  logic [12:0] owed_next;
  logic [11:0] owed_arrived;

  assign owed_next = owed + 13'(owed_arrived) - 13'(beat_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      owed_arrived <= '0;
      owed <= '0;
      tone_tready <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      owed_arrived <= owed_add;
      owed <= owed_next;
      tone_tready <= owed_next > 13'(tone_tready);
      beat_valid <= tone_tvalid && tone_tready;
    end
  end

  // CAPTURE
  always_ff @(posedge clk) begin
    beat_data <= tone_tdata;
  end

endmodule
