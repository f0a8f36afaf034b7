// Model of the kit's 2048x39 RAM that flips chosen bits of chosen words on every read.
module fakeram7_2048x39 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [10:0] addr_in,
  input  logic [38:0] wd_in,
  output logic [38:0] rd_out
);

  // ERRORS
  // +prior_single_word=W flips data bit 5 of word W, and +prior_double_word=W
  // flips data bit 3 and check bit 36, in every instance. Without them the
  // model reads back what was written.
  localparam logic [38:0] SINGLE_MASK = 39'h1 << 5;
  localparam logic [38:0] DOUBLE_MASK = (39'h1 << 3) | (39'h1 << 36);

  int single_word = -1;
  int double_word = -1;

  initial begin
    void'($value$plusargs("prior_single_word=%d", single_word));
    void'($value$plusargs("prior_double_word=%d", double_word));
  end

  function automatic logic [38:0] read_mask(logic [10:0] address);
    if (int'(address) == single_word) begin
      return SINGLE_MASK;
    end
    if (int'(address) == double_word) begin
      return DOUBLE_MASK;
    end
    return '0;
  endfunction

  // STORAGE
  logic [38:0] memory [2048];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in] ^ read_mask(addr_in);
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
