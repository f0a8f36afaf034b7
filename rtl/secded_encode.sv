// Extended Hamming (39,32) encoder for one prior word.
module secded_encode (
  input  logic [31:0] data,
  output logic [38:0] word
);

  logic [5:0] checks;
  logic       overall;

  // Data bit i sits at the i-th Hamming position from 3 to 38 that is not a power of two.
  function automatic logic [5:0] position_of(input int index);
    int position;
    position = 2;
    for (int i = 0; i <= index; i++) begin
      position = position + 1;
      if ((position & (position - 1)) == 0) begin
        position = position + 1;
      end
    end
    return position[5:0];
  endfunction

  // HAMMING CHECKS
  always_comb begin
    checks = '0;
    for (int i = 0; i < 32; i++) begin
      for (int j = 0; j < 6; j++) begin
        if (position_of(i)[j]) begin
          checks[j] = checks[j] ^ data[i];
        end
      end
    end
  end

  assign overall = ^{checks, data};
  assign word = {overall, checks, data};

endmodule
