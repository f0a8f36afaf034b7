// Behavioural 2048x39 RAM that overwrites on a write, with read errors injected by mask.
module fakeram7_2048x39 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [10:0] addr_in,
  input  logic [38:0] wd_in,
  output logic [38:0] rd_out
);

  logic [38:0] memory [2048];
  logic [38:0] error_mask [2048];

  initial begin
    for (int a = 0; a < 2048; a++) begin
      error_mask[a] = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in] ^ error_mask[addr_in];
    end
  end

endmodule
