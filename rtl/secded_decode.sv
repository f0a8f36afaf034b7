// Extended Hamming (39,32) checker with single-error correction.
module secded_decode (
  input  logic [38:0] word,
  output logic [31:0] data,
  output logic        corrected,
  output logic        erased
);

  logic [5:0]  recomputed;
  logic [5:0]  syndrome;
  logic        odd;
  logic [31:0] flip;
  logic        data_hit;
  logic        check_hit;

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

  // SYNDROME
  always_comb begin
    recomputed = '0;
    for (int i = 0; i < 32; i++) begin
      for (int j = 0; j < 6; j++) begin
        if (position_of(i)[j]) begin
          recomputed[j] = recomputed[j] ^ word[i];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      flip[i] = (syndrome == position_of(i));
    end
  end

  assign syndrome = recomputed ^ word[37:32];
  assign odd = ^word;

  // CLASSIFY
  // An odd error count with a syndrome that names no bit (39 to 63) is at least three errors.
  assign data_hit = |flip;
  assign check_hit = (syndrome & (syndrome - 6'd1)) == 6'd0;
  assign corrected = odd && (data_hit || check_hit);
  assign erased = (syndrome != 6'd0 || odd) && !corrected;
  assign data = erased ? 32'd0 : word[31:0] ^ (odd ? flip : 32'd0);

endmodule
