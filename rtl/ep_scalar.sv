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

  localparam logic [30:0] K_C = 31'd756388;
  localparam logic [30:0] RECIP_ONE = 31'd1073741824;
  localparam logic [4:0]  DIVIDE_CYCLES = 5'd16;   // start cycle and 15 steps

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_AVERAGE,    // sum_var / M
    STATE_FIRST,      // sum_gain_term / M, 2**30 / vbar, K_C / vbar
    STATE_NU,         // vbar * mean term
    STATE_SECOND      // 2**30 / nu, 256 vbar / (vbar - nu), K_C / nu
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
  logic [15:0] nu;
  logic [15:0] spread;                       // vbar - nu, at least 1
  logic [28:0] recip_vbar;
  logic [19:0] curve_vbar;                   // K_C / vbar
  logic [15:0] size_half;

  always_ff @(posedge clk) begin
    if (start) begin
      vbar <= (avg_var_in < VBAR_MIN) ? VBAR_MIN : avg_var_in;
    end
  end

  assign size_half = {6'd0, size_m[10:1]};
  assign spread = vbar - nu;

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
      numerator[2] = K_C + 31'(vbar[15:1]);
      denominator[2] = vbar;
    end else if (state == STATE_SECOND) begin
      numerator[0] = RECIP_ONE + 31'(nu[15:1]);
      denominator[0] = nu;
      numerator[1] = {7'd0, vbar, 8'd0} + 31'(spread[15:1]);
      denominator[1] = spread;
      numerator[2] = K_C + 31'(nu[15:1]);
      denominator[2] = nu;
    end
  end

  // SEQUENTIAL MULTIPLIER
  // vbar * mean term, four multiplier bits a cycle, most significant first:
  // 4 cycles after a load cycle.
  logic [17:0] vbar_triple;
  logic [15:0] multiplier;
  logic [31:0] product;
  logic        multiply_start;

  function automatic logic [17:0] multiple(input logic [1:0] digit, input logic [15:0] base,
                                           input logic [17:0] triple);
    case (digit)
      2'd0: return '0;
      2'd1: return 18'(base);
      2'd2: return 18'(base) << 1;
      default: return triple;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    vbar_triple <= 18'(vbar) + (18'(vbar) << 1);
    if (multiply_start) begin
      product <= '0;
      multiplier <= (quotient[0] > 30'd65535) ? 16'hFFFF : quotient[0][15:0];
    end else begin
      product <= (product << 4) + (32'(multiple(multiplier[15:14], vbar, vbar_triple)) << 2)
                 + 32'(multiple(multiplier[13:12], vbar, vbar_triple));
      multiplier <= multiplier << 4;
    end
  end

  // RESULTS
  function automatic logic [15:0] limit16(input logic [29:0] value);
    return (value > 30'd65535) ? 16'hFFFF : value[15:0];
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  logic [29:0] recip_gap;                    // bits 5:0 rounded away
  logic [23:0] inv_ve;                       // at most 2**22, since nu is at least 4
  logic [32:0] nu_product;                   // bits 15:0 rounded away
  logic [20:0] curve_gap;                    // bits 3:0 rounded away
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    recip_gap = quotient[0] - 30'(recip_vbar) + 30'd32;
    inv_ve = (recip_gap[29:6] < 24'd256) ? 24'd256 : recip_gap[29:6];
    nu_product = 33'(product) + 33'd32768;
    curve_gap = 21'(quotient[2][19:0]) - 21'(curve_vbar) + 21'd8;
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    done <= 1'b0;
    divide_start <= 1'b0;
    multiply_start <= 1'b0;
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
            recip_vbar <= quotient[1][28:0];
            curve_vbar <= quotient[2][19:0];
            multiply_start <= 1'b1;
            count <= 5'd5;
            state <= STATE_NU;
          end
        end
        STATE_NU: begin
          count <= count - 5'd1;
          if (count == 5'd0) begin
            if (nu_product[31:16] < NU_MIN) begin
              nu <= NU_MIN;
            end else if (nu_product[31:16] >= vbar) begin
              nu <= vbar - 16'd1;
            end else begin
              nu <= nu_product[31:16];
            end
            divide_start <= 1'b1;
            count <= DIVIDE_CYCLES;
            state <= STATE_SECOND;
          end
        end
        STATE_SECOND: begin
          count <= count - 5'd1;
          if (count == 5'd0) begin
            pass_const.inv_ve <= 23'(inv_ve);
            pass_const.gain <= (quotient[1] > 30'(GAIN_MAX)) ? GAIN_MAX : quotient[1][13:0];
            pass_const.curve <= curve_gap[20] ? '0 : curve_gap[17:4];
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
