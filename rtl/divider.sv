// Restoring divider, two quotient bits a cycle, for the per-pass scalars.
module divider (
  input  logic        clk,
  input  logic        start,
  input  logic [30:0] numerator,
  input  logic [15:0] denominator,        // nonzero, with a quotient below 2**30
  output logic [29:0] quotient            // floor(numerator / denominator), 15 cycles after start
);

  // The numerator bits still to be brought down leave the top of the
  // quotient register as the quotient bits enter at the bottom.
  logic [16:0] remainder;
  logic [29:0] pending;
  logic [15:0] divisor;
  logic [3:0]  count;

  // TWO RESTORING STEPS
  // The second trial is formed for both outcomes of the first, so that the
  // two subtractions run side by side.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] first_trial;                // bit 16 is zero when bit 17 is
  /* verilator lint_on UNUSEDSIGNAL */
  logic [17:0] second_trial_kept;           // first step restored
  logic [17:0] second_trial_taken;          // first step subtracted
  logic [17:0] second_trial;
  logic [15:0] first_remainder;            // bit 16 is zero where it is used
  logic [16:0] second_remainder;

  always_comb begin
    first_trial = {remainder, pending[29]} - {2'b00, divisor};
    second_trial_kept = {remainder[15:0], pending[29], pending[28]} - {2'b00, divisor};
    second_trial_taken = {first_trial[15:0], pending[28]} - {2'b00, divisor};
    first_remainder = first_trial[17] ? {remainder[14:0], pending[29]} : first_trial[15:0];
    second_trial = first_trial[17] ? second_trial_kept : second_trial_taken;
    second_remainder = second_trial[17] ? {first_remainder, pending[28]} : second_trial[16:0];
  end

  assign quotient = pending;

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= {16'd0, numerator[30]};
      pending <= numerator[29:0];
      divisor <= denominator;
      count <= 4'd15;
    end else if (count != 4'd0) begin
      remainder <= second_remainder;
      pending <= {pending[27:0], ~first_trial[17], ~second_trial[17]};
      count <= count - 4'd1;
    end
  end

endmodule
