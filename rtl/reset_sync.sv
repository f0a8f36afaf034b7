// Reset synchronizer giving an active-high synchronous reset.
module reset_sync (
  input  logic clk,
  input  logic raw_reset_n,
  output logic reset
);

  logic [1:0] sample;

  // SYNCHRONIZER
  always_ff @(posedge clk) begin
    sample <= {sample[0], raw_reset_n};
  end

  // DISTRIBUTION REGISTER
  always_ff @(posedge clk) begin
    reset <= ~sample[1];
  end

endmodule
