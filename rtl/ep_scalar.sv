// Per-iteration EP scalars of one slot: pass Y constants and the average variance.
module ep_scalar
  import ep_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 start,
  input  logic                 after_y,          // 1: average variance, 0: pass Y constants
  input  logic [10:0]          size_m,
  input  logic [SUM_WIDTH-1:0] sum_gain_term,
  input  logic [SUM_WIDTH-1:0] sum_var,
  input  logic [15:0]          avg_var_in,
  output ep_pass_t             pass_const,
  output logic [15:0]          avg_var_out,
  output logic                 done
);

  localparam logic [30:0] K_A = 31'd3025551;
  localparam logic [16:0] K_G = 17'd94548;
  localparam logic [30:0] RECIP_ONE = 31'd1073741824;
  localparam logic [4:0]  DIVIDE_CYCLES = 5'd16;   // start cycle and 15 steps

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_AVERAGE,    // sum_var / M
    STATE_FIRST,      // sum_gain_term / M, 2**30 / vbar, K_A / vbar
    STATE_NU,         // vbar * mean term
    STATE_SECOND,     // 2**30 / nu, K_A / nu
    STATE_QUAD        // inv_ve * K_G
  } state_t;

  state_t      state;
  logic [4:0]  count;
  logic        divide_start;
  logic [30:0] numerator [3];
  logic [15:0] denominator [3];
  logic [29:0] quotient [3];

  // DIVIDERS
  for (genvar d = 0; d < 3; d++) begin : g_divider
    divider u_divider (
      .clk(clk), .start(divide_start), .numerator(numerator[d]), .denominator(denominator[d]),
      .quotient(quotient[d])
    );
  end

  // OPERANDS
  logic [15:0] vbar;
  logic [15:0] mean_term;
  logic [15:0] nu;
  logic [28:0] recip_vbar;
  logic [15:0] size_half;

  always_ff @(posedge clk) begin
    if (start) begin
      vbar <= (avg_var_in < VBAR_MIN) ? VBAR_MIN : avg_var_in;
    end
  end

  assign size_half = {6'd0, size_m[10:1]};

  always_comb begin
    numerator[0] = '0;
    numerator[1] = '0;
    numerator[2] = '0;
    denominator[0] = 16'd2;
    denominator[1] = 16'd2;
    denominator[2] = 16'd2;
    if (state == STATE_AVERAGE) begin
      numerator[0] = 31'(sum_var) + 31'(size_half);
      denominator[0] = {5'd0, size_m};
    end else if (state == STATE_FIRST) begin
      numerator[0] = 31'(sum_gain_term) + 31'(size_half);
      denominator[0] = {5'd0, size_m};
      numerator[1] = RECIP_ONE + 31'(vbar[15:1]);
      denominator[1] = vbar;
      numerator[2] = K_A + 31'(vbar[15:1]);
      denominator[2] = vbar;
    end else if (state == STATE_SECOND) begin
      numerator[0] = RECIP_ONE + 31'(nu[15:1]);
      denominator[0] = nu;
      numerator[1] = K_A + 31'(nu[15:1]);
      denominator[1] = nu;
    end
  end

  // PRODUCTS
  logic signed [25:0] nu_low;
  logic signed [25:0] nu_high;
  logic signed [33:0] quad_low;
  logic signed [32:0] quad_high;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]        nu_product;            // bits 15:0 rounded away
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]        nu_rounded;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [40:0]        quad_product;          // bits 23:0 rounded away
  /* verilator lint_on UNUSEDSIGNAL */

  mult_partial #(.A_WIDTH(17), .B_WIDTH(17)) u_nu (
    .clk(clk), .a($signed({1'b0, vbar})), .b($signed({1'b0, mean_term})), .low(nu_low), .high(nu_high)
  );

  mult_partial #(.A_WIDTH(24), .B_WIDTH(18)) u_quad (
    .clk(clk), .a($signed({1'b0, pass_const.inv_ve})), .b($signed({1'b0, K_G})), .low(quad_low), .high(quad_high)
  );

  always_comb begin
    nu_product = 32'(nu_low) + (32'(nu_high) << 8) + 32'd32768;
    nu_rounded = nu_product[31:16];
    quad_product = 41'(quad_low) + (41'(quad_high) << 9) + 41'd8388608;
  end

  // RESULTS
  function automatic logic [15:0] limit16(input logic [29:0] value);
    return (value > 30'd65535) ? 16'hFFFF : value[15:0];
  endfunction

  function automatic logic [19:0] limit20(input logic [29:0] value);
    return (value > 30'd1048575) ? 20'hFFFFF : value[19:0];
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  logic [29:0] recip_gap;                    // bits 5:0 rounded away
  logic [23:0] inv_ve;                       // at most 2**22, since nu is at least 4
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    recip_gap = quotient[0] - 30'(recip_vbar) + 30'd32;
    inv_ve = (recip_gap[29:6] < 24'd256) ? 24'd256 : recip_gap[29:6];
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    done <= 1'b0;
    divide_start <= 1'b0;
    if (rst) begin
      state <= STATE_IDLE;
      count <= '0;
      pass_const <= '0;
      avg_var_out <= V0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= after_y ? STATE_AVERAGE : STATE_FIRST;
            divide_start <= 1'b1;
            count <= DIVIDE_CYCLES;
          end
        end
        STATE_AVERAGE: begin
          count <= count - 5'd1;
          if (count == 5'd0) begin
            avg_var_out <= (limit16(quotient[0]) < VBAR_MIN) ? VBAR_MIN : limit16(quotient[0]);
            done <= 1'b1;
            state <= STATE_IDLE;
          end
        end
        STATE_FIRST: begin
          count <= count - 5'd1;
          if (count == 5'd0) begin
            mean_term <= limit16(quotient[0]);
            recip_vbar <= quotient[1][28:0];
            pass_const.coef_mu <= limit20(quotient[2]);
            count <= 5'd2;
            state <= STATE_NU;
          end
        end
        STATE_NU: begin
          count <= count - 5'd1;
          if (count == 5'd0) begin
            if (nu_rounded < NU_MIN) begin
              nu <= NU_MIN;
            end else if (nu_rounded >= vbar) begin
              nu <= vbar - 16'd1;
            end else begin
              nu <= nu_rounded;
            end
            divide_start <= 1'b1;
            count <= DIVIDE_CYCLES;
            state <= STATE_SECOND;
          end
        end
        STATE_SECOND: begin
          count <= count - 5'd1;
          if (count == 5'd0) begin
            pass_const.coef_x <= limit20(quotient[1]);
            pass_const.inv_ve <= 23'(inv_ve);
            count <= 5'd2;
            state <= STATE_QUAD;
          end
        end
        STATE_QUAD: begin
          count <= count - 5'd1;
          if (count == 5'd0) begin
            pass_const.quad <= (quad_product[40:24] > 17'd65535) ? 16'hFFFF : quad_product[39:24];
            done <= 1'b1;
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

endmodule
