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
  always_comb begin
    for (int j = 0; j < 6; j++) begin
      recomputed[j] = ^(word[31:0] & secded_pkg::CHECK_MASKS[32*j +: 32]);
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      flip[i] = (syndrome == secded_pkg::POSITIONS[6*i +: 6]);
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
