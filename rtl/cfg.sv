// Engine configuration and status registers on the configuration port.
module cfg #(
  parameter int LANES = 2
) (
  input  logic              clk,
  input  logic              rst,

  // REGISTER ACCESS
  input  logic              req,
  input  logic              we,
  input  logic [7:0]        addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       wdata,     // bits 31:16 written by no register yet
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]       rdata,

  // ENGINE
  output logic [15:0]       damping,
  input  logic [1:0][2:0]   slot_state,
  input  logic [1:0][10:0]  size_m,
  input  logic [1:0]        iter_valid,
  input  logic [1:0][23:0]  iter_cycles
);

  localparam logic [7:0] ADDR_ENGINE_ID    = 8'h00;
  localparam logic [7:0] ADDR_DAMPING      = 8'h01;
  localparam logic [7:0] ADDR_SLOT_STATE   = 8'h02;
  localparam logic [7:0] ADDR_ITER_CYCLES0 = 8'h04;
  localparam logic [7:0] ADDR_ITER_CYCLES1 = 8'h05;
  localparam logic [7:0] ADDR_MAX_EXCESS   = 8'h06;
  localparam logic [7:0] ADDR_STATS_CLEAR  = 8'h07;
  localparam logic [7:0] ADDR_ITER_COUNT   = 8'h08;

  localparam logic [31:0] ENGINE_ID     = 32'h0000_E000 + 32'(LANES);
  localparam logic [15:0] DAMPING_RESET = 16'h6000;   // 0.75
  localparam logic [31:0] EXCESS_NONE   = 32'h8000_0000;

  logic              stats_clear;
  logic [1:0][23:0]  last_cycles;
  logic [1:0]        excess_valid;
  logic [1:0][24:0]  excess;
  logic              max_seen;
  logic [24:0]       max_excess;
  logic [31:0]       iter_count;

  assign stats_clear = req && we && addr == ADDR_STATS_CLEAR;

  // WRITABLE REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      damping <= DAMPING_RESET;
    end else if (req && we && addr == ADDR_DAMPING) begin
      damping <= wdata[15:0];
    end
  end

  // ITERATION STATISTICS
  always_ff @(posedge clk) begin
    if (rst) begin
      last_cycles <= '0;
      excess_valid <= '0;
      excess <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        excess_valid[s] <= iter_valid[s];
        if (iter_valid[s]) begin
          last_cycles[s] <= iter_cycles[s];
          excess[s] <= {1'b0, iter_cycles[s]} - 25'(size_m[s]) - 25'(size_m[s][10:1]);
        end
      end
    end
  end

  logic [24:0] excess_top;
  logic        excess_any;

  always_comb begin
    excess_any = |excess_valid;
    if (excess_valid == 2'b11) begin
      excess_top = $signed(excess[0]) > $signed(excess[1]) ? excess[0] : excess[1];
    end else if (excess_valid[1]) begin
      excess_top = excess[1];
    end else begin
      excess_top = excess[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || stats_clear) begin
      max_seen <= 1'b0;
      max_excess <= '0;
      iter_count <= '0;
    end else if (excess_any) begin
      iter_count <= iter_count + 32'(excess_valid[0]) + 32'(excess_valid[1]);
      if (!max_seen || $signed(excess_top) > $signed(max_excess)) begin
        max_seen <= 1'b1;
        max_excess <= excess_top;
      end
    end
  end

  // READ BACK
  always_ff @(posedge clk) begin
    if (rst) begin
      rdata <= '0;
    end else if (req && !we) begin
      case (addr)
        ADDR_ENGINE_ID:    rdata <= ENGINE_ID;
        ADDR_DAMPING:      rdata <= {16'd0, damping};
        ADDR_SLOT_STATE:   rdata <= {25'd0, slot_state[1], 1'b0, slot_state[0]};
        ADDR_ITER_CYCLES0: rdata <= {8'd0, last_cycles[0]};
        ADDR_ITER_CYCLES1: rdata <= {8'd0, last_cycles[1]};
        ADDR_MAX_EXCESS:   rdata <= max_seen ? 32'($signed(max_excess)) : EXCESS_NONE;
        ADDR_ITER_COUNT:   rdata <= iter_count;
        default:           rdata <= '0;
      endcase
    end
  end

endmodule
