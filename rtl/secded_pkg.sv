// Bit positions of the extended Hamming (39,32) prior code.
package secded_pkg;

  // Data bit i sits at the i-th Hamming position from 3 to 38 that is not a power of two.
  function automatic logic [32*6-1:0] data_positions();
    logic [32*6-1:0] table_bits;
    int position;
    table_bits = '0;
    position = 2;
    for (int i = 0; i < 32; i++) begin
      position = position + 1;
      if ((position & (position - 1)) == 0) begin
        position = position + 1;
      end
      table_bits[6*i +: 6] = position[5:0];
    end
    return table_bits;
  endfunction

  // Data bits that each check bit covers.
  function automatic logic [6*32-1:0] check_masks();
    logic [32*6-1:0] positions;
    logic [6*32-1:0] masks;
    positions = data_positions();
    masks = '0;
    for (int j = 0; j < 6; j++) begin
      for (int i = 0; i < 32; i++) begin
        masks[32*j + i] = positions[6*i + j];
      end
    end
    return masks;
  endfunction

  localparam logic [32*6-1:0] POSITIONS = data_positions();
  localparam logic [6*32-1:0] CHECK_MASKS = check_masks();

endpackage
