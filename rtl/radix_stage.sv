// One lane of a radix 1 to 5 stage over interleaved butterflies.
module radix_stage #(
  parameter int COLUMNS = 5                 // largest interleave
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  radix,
  input  logic [2:0]  columns,              // butterflies interleaved, 1 to COLUMNS
  input  logic        shift,
  input  logic        inverse,
  input  logic        in_valid,
  input  logic [31:0] in_sample,
  output logic        out_valid,
  output logic [31:0] out_sample
);

  localparam int ROWS = 5;
  localparam int COLUMN_BITS = (COLUMNS > 1) ? $clog2(COLUMNS) : 1;

  typedef logic signed [30:0] product_t;
  typedef logic signed [21:0] sum_t;

  // INPUT POSITION
  logic [2:0]             row;
  logic [COLUMN_BITS-1:0] column;
  logic                   column_wrap;
  assign column_wrap = (32'(column) == 32'(columns) - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      row    <= '0;
      column <= '0;
    end else if (in_valid) begin
      if (column_wrap) begin
        column <= '0;
        if (row == radix - 3'd1) begin
          row <= '0;
        end else begin
          row <= row + 3'd1;
        end
      end else begin
        column <= column + 1'b1;
      end
    end
  end

  // CONSTANT PRODUCTS
  logic signed [15:0]     v_re;
  logic signed [15:0]     v_im;
  assign v_re = in_sample[15:0];
  assign v_im = in_sample[31:16];

  logic                   valid_1;
  logic [2:0]             row_1;
  logic [COLUMN_BITS-1:0] column_1;
  logic signed [15:0]     re_1;
  logic signed [15:0]     im_1;
  product_t               rc1;
  product_t               ic1;
  product_t               rs1;
  product_t               is1;
  product_t               rc2;
  product_t               ic2;
  product_t               rs2;
  product_t               is2;
  product_t               rs3;
  product_t               is3;

  always_ff @(posedge clk) begin
    valid_1  <= in_valid & ~rst;
    row_1    <= row;
    column_1 <= column;
    re_1     <= v_re;
    im_1     <= v_im;
    rc1      <= v_re * 31'sd5063;
    ic1      <= v_im * 31'sd5063;
    rs1      <= v_re * 31'sd15582;
    is1      <= v_im * 31'sd15582;
    rc2      <= v_re * 31'sd13255;
    ic2      <= v_im * 31'sd13255;
    rs2      <= v_re * 31'sd9630;
    is2      <= v_im * 31'sd9630;
    rs3      <= v_re * 31'sd14189;
    is3      <= v_im * 31'sd14189;
  end

  // ROTATED INPUTS
  // rot[e] is the input times W_r^e with two fraction bits.
  function automatic sum_t keep2(input logic signed [31:0] value);
    return sum_t'((value + 32'sd2048) >>> 12);
  endfunction

  sum_t rot_re [ROWS];
  sum_t rot_im [ROWS];
  sum_t four_re;
  sum_t four_im;
  logic signed [31:0] half_re;
  logic signed [31:0] half_im;
  assign four_re = 22'(re_1) <<< 2;
  assign four_im = 22'(im_1) <<< 2;
  assign half_re = 32'(re_1) <<< 13;
  assign half_im = 32'(im_1) <<< 13;

  always_comb begin
    for (int e = 0; e < ROWS; e++) begin
      rot_re[e] = four_re;
      rot_im[e] = four_im;
    end
    case (radix)
      3'd2: begin
        rot_re[1] = -four_re;
        rot_im[1] = -four_im;
      end
      3'd3: begin
        rot_re[1] = keep2(-half_re + 32'(is3));
        rot_im[1] = keep2(-32'(rs3) - half_im);
        rot_re[2] = keep2(-half_re - 32'(is3));
        rot_im[2] = keep2(32'(rs3) - half_im);
      end
      3'd4: begin
        rot_re[1] = four_im;
        rot_im[1] = -four_re;
        rot_re[2] = -four_re;
        rot_im[2] = -four_im;
        rot_re[3] = -four_im;
        rot_im[3] = four_re;
      end
      3'd5: begin
        rot_re[1] = keep2(32'(rc1) + 32'(is1));
        rot_im[1] = keep2(-32'(rs1) + 32'(ic1));
        rot_re[2] = keep2(-32'(rc2) + 32'(is2));
        rot_im[2] = keep2(-32'(rs2) - 32'(ic2));
        rot_re[3] = keep2(-32'(rc2) - 32'(is2));
        rot_im[3] = keep2(32'(rs2) - 32'(ic2));
        rot_re[4] = keep2(32'(rc1) - 32'(is1));
        rot_im[4] = keep2(32'(rs1) + 32'(ic1));
      end
      default: begin
      end
    endcase
  end

  // Root index of input row a for output k, conjugated for the inverse.
  function automatic logic [2:0] root_index(input logic [2:0] a, input logic [2:0] k,
                                            input logic [2:0] r, input logic conj);
    logic [4:0] product;
    logic [2:0] e;
    product = 5'(a) * 5'(k);
    e = 3'(product % 5'(r));
    if (conj && e != 3'd0) begin
      e = r - e;
    end
    return e;
  endfunction

  // ACCUMULATION
  // Rows before the last accumulate, the last row lands in the hold
  // registers, which are read out while the next group accumulates.
  sum_t acc_re  [ROWS][COLUMNS];
  sum_t acc_im  [ROWS][COLUMNS];
  sum_t hold_re [ROWS][COLUMNS];
  sum_t hold_im [ROWS][COLUMNS];
  logic last_row_1;
  assign last_row_1 = (row_1 == radix - 3'd1);

  always_ff @(posedge clk) begin
    if (valid_1) begin
      for (int k = 0; k < ROWS; k++) begin
        logic [2:0] e;
        sum_t base_re;
        sum_t base_im;
        e = root_index(row_1, 3'(k), radix, inverse);
        base_re = (row_1 == 3'd0) ? '0 : acc_re[k][column_1];
        base_im = (row_1 == 3'd0) ? '0 : acc_im[k][column_1];
        if (last_row_1) begin
          hold_re[k][column_1] <= base_re + rot_re[e];
          hold_im[k][column_1] <= base_im + rot_im[e];
        end else begin
          acc_re[k][column_1] <= base_re + rot_re[e];
          acc_im[k][column_1] <= base_im + rot_im[e];
        end
      end
    end
  end

  // READOUT
  logic                   reading;
  logic [2:0]             read_row;
  logic [COLUMN_BITS-1:0] read_column;
  logic                   start_read;
  assign start_read = valid_1 & last_row_1 & (column_1 == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      reading     <= 1'b0;
      read_row    <= '0;
      read_column <= '0;
    end else if (start_read) begin
      reading     <= 1'b1;
      read_row    <= '0;
      read_column <= '0;
    end else if (reading) begin
      if (32'(read_column) == 32'(columns) - 1) begin
        read_column <= '0;
        if (read_row == radix - 3'd1) begin
          reading  <= 1'b0;
          read_row <= '0;
        end else begin
          read_row <= read_row + 3'd1;
        end
      end else begin
        read_column <= read_column + 1'b1;
      end
    end
  end

  function automatic logic [15:0] finish(input sum_t value, input logic extra);
    logic signed [21:0] shifted;
    if (extra) begin
      shifted = (value + 22'sd4) >>> 3;
    end else begin
      shifted = (value + 22'sd2) >>> 2;
    end
    if (shifted > 22'sd32767) begin
      return 16'h7fff;
    end
    if (shifted < -22'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= reading;
    end
    out_sample <= {finish(hold_im[read_row][read_column], shift),
                   finish(hold_re[read_row][read_column], shift)};
  end

endmodule
