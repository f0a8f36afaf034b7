// One lane of a radix 1 to 5 stage, one butterfly per column of a group.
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

  localparam int COLUMN_BITS = (COLUMNS > 1) ? $clog2(COLUMNS) : 1;
  localparam int DEPTH = (COLUMNS > 1) ? 3 * COLUMNS : 4;   // (r - 1) * columns, largest pair
  localparam int RADIX5_COLUMNS = (COLUMNS > 3) ? 3 : COLUMNS;
  localparam int RADIX5_BITS = (RADIX5_COLUMNS > 1) ? $clog2(RADIX5_COLUMNS) : 1;

  localparam logic signed [15:0] SIN_60 = 16'sd14189;
  localparam logic signed [15:0] R5_COS = 16'sd9159;
  localparam logic signed [15:0] R5_SIN_2 = 16'sd9630;
  localparam logic signed [15:0] R5_SIN_DIFF = 16'sd5952;
  localparam logic signed [15:0] R5_SIN_SUM = 16'sd25212;

  typedef logic signed [17:0] term_t;
  typedef logic signed [21:0] sum_t;

  // INPUT POSITION
  logic [2:0]             row;
  logic [COLUMN_BITS-1:0] column;
  logic                   column_wrap;
  logic                   last_row;
  assign column_wrap = (32'(column) == 32'(columns) - 1);
  assign last_row    = (row == radix - 3'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      row    <= '0;
      column <= '0;
    end else if (in_valid) begin
      if (column_wrap) begin
        column <= '0;
        row    <= last_row ? 3'd0 : row + 3'd1;
      end else begin
        column <= column + 1'b1;
      end
    end
  end

  // GATHER
  // Earlier rows of a column sit columns, 2 columns, ... samples back.
  logic [31:0] history [DEPTH];

  always_ff @(posedge clk) begin
    if (in_valid) begin
      history[0] <= in_sample;
      for (int d = 1; d < DEPTH; d++) begin
        history[d] <= history[d-1];
      end
    end
  end

  // Decoded settings, fixed for a pass, keep their fanout off the input sums.
  logic [5:1] column_is;
  logic [5:1] radix_is;

  always_ff @(posedge clk) begin
    for (int n = 1; n <= 5; n++) begin
      column_is[n] <= (32'(columns) == n);
      radix_is[n]  <= (32'(radix) == n);
    end
  end

  // tap[k] is the sample k rows back in the same column. The taps are
  // registered from the history as it shifts, to keep the column choice
  // off the input sums.
  logic [31:0] tap [1:4];

  always_ff @(posedge clk) begin
    for (int k = 1; k <= 4; k++) begin
      for (int c = 1; c <= COLUMNS; c++) begin
        if (column_is[c] && k * c <= DEPTH) begin
          if (!in_valid) begin
            tap[k] <= history[k * c - 1];
          end else if (k * c == 1) begin
            tap[k] <= in_sample;
          end else begin
            tap[k] <= history[k * c - 2];
          end
        end
      end
    end
  end

  // x[n] is input row n of the column that completes now.
  term_t x_re [5];
  term_t x_im [5];

  always_comb begin
    logic [31:0] sample;
    for (int n = 0; n < 5; n++) begin
      sample = '0;
      for (int r = 1; r <= 5; r++) begin
        if (radix_is[r] && n < r) begin
          sample = (n == r - 1) ? in_sample : tap[r - 1 - n];
        end
      end
      x_re[n] = term_t'($signed(sample[15:0]));
      x_im[n] = term_t'($signed(sample[31:16]));
    end
  end

  // INPUT SUMS
  // Radix 5 pairs rows (1, 4) and (2, 3), radix 4 pairs (0, 2) and (1, 3),
  // radices 3 and 2 use the first pair only.
  term_t a_re;
  term_t a_im;
  term_t b_re;
  term_t b_im;
  term_t c_re;
  term_t c_im;
  term_t d_re;
  term_t d_im;
  term_t e_re;                               // row 0 where it stays apart
  term_t e_im;

  always_comb begin
    a_re = x_re[0];
    a_im = x_im[0];
    b_re = x_re[1];
    b_im = x_im[1];
    c_re = '0;
    c_im = '0;
    d_re = '0;
    d_im = '0;
    e_re = '0;
    e_im = '0;
    if (radix_is[5]) begin
      a_re = x_re[1];
      a_im = x_im[1];
      b_re = x_re[4];
      b_im = x_im[4];
      c_re = x_re[2];
      c_im = x_im[2];
      d_re = x_re[3];
      d_im = x_im[3];
      e_re = x_re[0];
      e_im = x_im[0];
    end else if (radix_is[4]) begin
      b_re = x_re[2];
      b_im = x_im[2];
      c_re = x_re[1];
      c_im = x_im[1];
      d_re = x_re[3];
      d_im = x_im[3];
    end else if (radix_is[3]) begin
      a_re = x_re[1];
      a_im = x_im[1];
      b_re = x_re[2];
      b_im = x_im[2];
      e_re = x_re[0];
      e_im = x_im[0];
    end else if (radix_is[1]) begin
      b_re = '0;
      b_im = '0;
    end
  end

  logic                   valid_1;
  logic                   start_1;
  logic                   radix5_1;
  logic                   radix4_1;
  logic                   radix3_1;
  logic [COLUMN_BITS-1:0] column_1;
  term_t                  e_re_1;
  term_t                  e_im_1;
  term_t                  s1_re_1;           // a + b
  term_t                  s1_im_1;
  term_t                  s2_re_1;           // c + d
  term_t                  s2_im_1;
  term_t                  d1_re_1;           // a - b
  term_t                  d1_im_1;
  term_t                  d2_re_1;           // c - d
  term_t                  d2_im_1;
  term_t                  sd_re_1;           // (a + b) - (c + d)
  term_t                  sd_im_1;
  term_t                  dd_re_1;           // (a - b) + (c - d)
  term_t                  dd_im_1;

  always_ff @(posedge clk) begin
    valid_1  <= in_valid & last_row & ~rst;
    radix5_1 <= radix_is[5];
    radix4_1 <= radix_is[4];
    radix3_1 <= radix_is[3];
    start_1  <= in_valid & last_row & (column == '0) & ~rst;
    column_1 <= column;
    e_re_1   <= e_re;
    e_im_1   <= e_im;
    s1_re_1  <= a_re + b_re;
    s1_im_1  <= a_im + b_im;
    s2_re_1  <= c_re + d_re;
    s2_im_1  <= c_im + d_im;
    d1_re_1  <= a_re - b_re;
    d1_im_1  <= a_im - b_im;
    d2_re_1  <= c_re - d_re;
    d2_im_1  <= c_im - d_im;
    sd_re_1  <= a_re + b_re - c_re - d_re;
    sd_im_1  <= a_im + b_im - c_im - d_im;
    dd_re_1  <= a_re - b_re + c_re - d_re;
    dd_im_1  <= a_im - b_im + c_im - d_im;
  end

  // CONSTANT PRODUCTS
  // z is the row-0 output, b the base of the other rows, p its symmetric
  // part and q, u, v the rotated parts, all with two fraction bits.
  // Every multiplicand fits 18 bits and every constant 15 bits.
  function automatic sum_t keep2(input logic signed [17:0] value, input logic signed [15:0] constant);
    logic signed [32:0] full;
    full = 33'(value) * 33'(constant);
    return sum_t'((full + 33'sd2048) >>> 12);
  endfunction

  sum_t s1_re;
  sum_t s1_im;
  sum_t s2_re;
  sum_t s2_im;
  sum_t d1_re;
  sum_t d1_im;
  sum_t d2_re;
  sum_t d2_im;
  sum_t e4_re;
  sum_t e4_im;
  assign s1_re = sum_t'(s1_re_1);
  assign s1_im = sum_t'(s1_im_1);
  assign s2_re = sum_t'(s2_re_1);
  assign s2_im = sum_t'(s2_im_1);
  assign d1_re = sum_t'(d1_re_1);
  assign d1_im = sum_t'(d1_im_1);
  assign d2_re = sum_t'(d2_re_1);
  assign d2_im = sum_t'(d2_im_1);
  assign e4_re = sum_t'(e_re_1) <<< 2;
  assign e4_im = sum_t'(e_im_1) <<< 2;

  logic                   valid_2;
  logic                   radix5_2;
  logic [COLUMN_BITS-1:0] column_2;
  sum_t                   z_re_2;
  sum_t                   z_im_2;
  sum_t                   b_re_2;
  sum_t                   b_im_2;
  sum_t                   p_re_2;
  sum_t                   p_im_2;
  sum_t                   q_re_2;
  sum_t                   q_im_2;
  sum_t                   u_re_2;
  sum_t                   u_im_2;
  sum_t                   v_re_2;
  sum_t                   v_im_2;

  always_ff @(posedge clk) begin
    valid_2  <= valid_1 & ~rst;
    radix5_2 <= radix5_1;
    column_2 <= column_1;
    z_re_2   <= e4_re + ((s1_re + s2_re) <<< 2);
    z_im_2   <= e4_im + ((s1_im + s2_im) <<< 2);
    u_re_2   <= keep2(d1_re_1, R5_SIN_DIFF);
    u_im_2   <= keep2(d1_im_1, R5_SIN_DIFF);
    p_re_2   <= '0;
    p_im_2   <= '0;
    q_re_2   <= '0;
    q_im_2   <= '0;
    v_re_2   <= '0;
    v_im_2   <= '0;
    if (radix5_1) begin
      b_re_2 <= e4_re - s1_re - s2_re;
      b_im_2 <= e4_im - s1_im - s2_im;
      p_re_2 <= keep2(sd_re_1, R5_COS);
      p_im_2 <= keep2(sd_im_1, R5_COS);
      q_re_2 <= keep2(dd_re_1, R5_SIN_2);
      q_im_2 <= keep2(dd_im_1, R5_SIN_2);
      v_re_2 <= keep2(d2_re_1, R5_SIN_SUM);
      v_im_2 <= keep2(d2_im_1, R5_SIN_SUM);
    end else if (radix4_1) begin
      b_re_2 <= (d1_re + s1_re - s2_re) <<< 1;
      b_im_2 <= (d1_im + s1_im - s2_im) <<< 1;
      p_re_2 <= (d1_re - s1_re + s2_re) <<< 1;
      p_im_2 <= (d1_im - s1_im + s2_im) <<< 1;
      q_re_2 <= d2_re <<< 2;
      q_im_2 <= d2_im <<< 2;
      v_re_2 <= d2_re <<< 2;
      v_im_2 <= d2_im <<< 2;
    end else if (radix3_1) begin
      b_re_2 <= e4_re - (s1_re <<< 1);
      b_im_2 <= e4_im - (s1_im <<< 1);
      q_re_2 <= keep2(d1_re_1, SIN_60);
      q_im_2 <= keep2(d1_im_1, SIN_60);
    end else begin
      b_re_2 <= d1_re <<< 2;
      b_im_2 <= d1_im <<< 2;
    end
  end

  // OUTPUT TERMS
  // Row k of the forward output is r - jt or r + jt of the terms below.
  // Only radix 5 keeps u, which is zero for the others by the input sums.
  sum_t        r1_re;
  sum_t        r1_im;
  sum_t        r2_re;
  sum_t        r2_im;
  sum_t        a_term_re;
  sum_t        a_term_im;
  sum_t        c_term_re;
  sum_t        c_term_im;
  assign r1_re     = b_re_2 + p_re_2;
  assign r1_im     = b_im_2 + p_im_2;
  assign r2_re     = b_re_2 - p_re_2;
  assign r2_im     = b_im_2 - p_im_2;
  assign a_term_re = q_re_2 + (radix5_2 ? u_re_2 : 22'sd0);
  assign a_term_im = q_im_2 + (radix5_2 ? u_im_2 : 22'sd0);
  assign c_term_re = q_re_2 - v_re_2;
  assign c_term_im = q_im_2 - v_im_2;

  // HOLD
  // The c term is nonzero for radix 5 only, which has at most three columns.
  logic [87:0] hold_1 [COLUMNS];             // r1 and the a term
  logic [43:0] hold_2 [COLUMNS];             // r2
  logic [43:0] hold_c [RADIX5_COLUMNS];      // c term

  always_ff @(posedge clk) begin
    if (valid_2) begin
      hold_1[column_2] <= {r1_im, r1_re, a_term_im, a_term_re};
      hold_2[column_2] <= {r2_im, r2_re};
      if (32'(column_2) < RADIX5_COLUMNS) begin
        hold_c[RADIX5_BITS'(column_2)] <= {c_term_im, c_term_re};
      end
    end
  end

  // READOUT
  // The counters select an output a cycle before it is formed. Row 0 of
  // column 0 is selected with start_1, the counters name the next one.
  logic                   reading;
  logic [2:0]             read_row;
  logic [COLUMN_BITS-1:0] read_column;
  logic                   step_row_end;
  logic [2:0]             from_row;
  logic [COLUMN_BITS-1:0] from_column;
  assign from_row     = start_1 ? 3'd0 : read_row;
  assign from_column  = start_1 ? '0 : read_column;
  assign step_row_end = (32'(from_column) == 32'(columns) - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      reading     <= 1'b0;
      read_row    <= '0;
      read_column <= '0;
    end else if (start_1 || reading) begin
      reading <= 1'b1;
      if (step_row_end) begin
        read_column <= '0;
        if (from_row == radix - 3'd1) begin
          reading  <= 1'b0;
          read_row <= '0;
        end else begin
          read_row <= from_row + 3'd1;
        end
      end else begin
        read_row    <= from_row;
        read_column <= from_column + 1'b1;
      end
    end
  end

  // Output y of the forward order: 0 is z, 1 is r1 - ja, 2 is r2 - jc,
  // 3 is r2 + jc, 4 is r1 + ja. The inverse reads row k as row r - k.
  function automatic logic [2:0] pick(input logic [2:0] k, input logic [2:0] r, input logic conj);
    logic [2:0] row_k;
    row_k = (conj && k != 3'd0) ? r - k : k;
    if (row_k == r - 3'd1 && row_k != 3'd0 && r != 3'd2) begin
      return 3'd4;
    end
    return row_k;
  endfunction

  function automatic logic [15:0] finish(input sum_t value, input logic extra);
    sum_t shifted;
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

  // An entry written in the cycle of its selection is taken from the
  // write (one column, row 1).
  logic        select;
  logic [2:0]  select_pick;
  logic [87:0] select_held;
  logic        show;
  logic [2:0]  out_pick;
  logic [87:0] held;
  sum_t        out_re;
  sum_t        out_im;
  assign select      = start_1 | reading;
  assign select_pick = start_1 ? 3'd0 : pick(read_row, radix, inverse);

  always_comb begin
    logic bypass;
    bypass = valid_2 & (column_2 == read_column);
    select_held = bypass ? {r1_im, r1_re, a_term_im, a_term_re} : hold_1[read_column];
    if (select_pick == 3'd2 || select_pick == 3'd3) begin
      select_held[87:44] = bypass ? {r2_im, r2_re} : hold_2[read_column];
      if (bypass) begin
        select_held[43:0] = {c_term_im, c_term_re};
      end else begin
        select_held[43:0] = (32'(read_column) < RADIX5_COLUMNS) ? hold_c[RADIX5_BITS'(read_column)] : 44'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      show <= 1'b0;
    end else begin
      show <= select;
    end
    out_pick <= select_pick;
    held     <= select_held;
  end

  always_comb begin
    sum_t r_re;
    sum_t r_im;
    sum_t t_re;
    sum_t t_im;
    r_re = sum_t'(held[65:44]);
    r_im = sum_t'(held[87:66]);
    t_re = sum_t'(held[21:0]);
    t_im = sum_t'(held[43:22]);
    if (out_pick == 3'd0) begin
      out_re = z_re_2;
      out_im = z_im_2;
    end else if (out_pick == 3'd1 || out_pick == 3'd2) begin
      out_re = r_re + t_im;
      out_im = r_im - t_re;
    end else begin
      out_re = r_re - t_im;
      out_im = r_im + t_re;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= show;
    end
    out_sample <= {finish(out_im, shift), finish(out_re, shift)};
  end

endmodule
