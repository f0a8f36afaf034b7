// Restoring divider, two quotient bits a cycle, for the per-pass scalars.
module divider (
  input  logic        clk,
  input  logic        start,
  input  logic [30:0] numerator,
  input  logic [15:0] denominator,        // at least 2
  output logic [29:0] quotient            // floor(numerator / denominator), 15 cycles after start
);

  logic [16:0] remainder;
  logic [29:0] pending;                   // numerator bits not yet brought down
  logic [15:0] divisor;
  logic [3:0]  count;

  // TWO RESTORING STEPS
  logic [17:0] first_trial;
  logic [16:0] first_remainder;
  logic [17:0] second_trial;
  logic [16:0] second_remainder;

  always_comb begin
    first_trial = {remainder, pending[29]} - {2'b00, divisor};
    first_remainder = first_trial[17] ? {remainder[15:0], pending[29]} : first_trial[16:0];
    second_trial = {first_remainder, pending[28]} - {2'b00, divisor};
    second_remainder = second_trial[17] ? {first_remainder[15:0], pending[28]} : second_trial[16:0];
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= {16'd0, numerator[30]};
      pending <= numerator[29:0];
      divisor <= denominator;
      count <= 4'd15;
      quotient <= '0;
    end else if (count != 4'd0) begin
      remainder <= second_remainder;
      pending <= {pending[27:0], 2'b00};
      count <= count - 4'd1;
      quotient <= {quotient[27:0], ~first_trial[17], ~second_trial[17]};
    end
  end

endmodule
