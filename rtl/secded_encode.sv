// Extended Hamming (39,32) encoder for one prior word.
module secded_encode (
  input  logic [31:0] data,
  output logic [38:0] word
);

  logic [5:0] checks;
  logic       overall;

  // HAMMING CHECKS
  always_comb begin
    for (int j = 0; j < 6; j++) begin
      checks[j] = ^(data & secded_pkg::CHECK_MASKS[32*j +: 32]);
    end
  end

  assign overall = ^{checks, data};
  assign word = {overall, checks, data};

endmodule
