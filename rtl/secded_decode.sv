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
  logic        named;

  // SYNDROME
  // Data bit i sits at the i-th Hamming position from 3 to 38 that is not a power of two.
  logic [5:0] position [32];

  always_comb begin
    position[0] = 6'd3;
    for (int i = 1; i < 32; i++) begin
      position[i] = position[i-1] + 6'd1;
      if ((position[i] & (position[i] - 6'd1)) == 6'd0) begin
        position[i] = position[i] + 6'd1;
      end
    end
  end

  always_comb begin
    recomputed = '0;
    for (int i = 0; i < 32; i++) begin
      for (int j = 0; j < 6; j++) begin
        if (position[i][j]) begin
          recomputed[j] = recomputed[j] ^ word[i];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      flip[i] = (syndrome == position[i]);
    end
  end

  assign syndrome = recomputed ^ word[37:32];
  assign odd = ^word;

  // CLASSIFY
  // Every syndrome from 0 to 38 names a check bit or a data bit, so a range test
  // replaces the wide OR over the 32 position compares.
  assign named = (syndrome <= 6'd38);
  assign corrected = odd && named;
  assign erased = odd ? !named : (syndrome != 6'd0);
  assign data = erased ? 32'd0 : word[31:0] ^ (odd ? flip : 32'd0);

endmodule
