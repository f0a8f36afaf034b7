// Register port with its handshake into the core, top registers and engine windows.
module regs (
  // REGISTER PORT
  input  logic               reg_clk,
  input  logic               reg_reset,
  input  logic               reg_req,
  input  logic               reg_we,
  // Byte address bits 1:0 are ignored.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]        reg_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]        reg_wdata,
  output logic [31:0]        reg_rdata,
  output logic               reg_ack,

  // CORE
  input  logic               clk,
  input  logic               reset,
  input  logic [7:0]         slot_busy,
  input  logic [7:0]         slot_wait,
  input  logic [7:0]         corrected_events,
  input  logic [7:0]         erased_events,
  input  logic               reject_event,
  input  logic               drop_event,

  // ENGINE CONFIGURATION PORTS
  output logic [3:0]         cfg_req,
  output logic [3:0]         cfg_we,
  output logic [3:0][7:0]    cfg_addr,
  output logic [3:0][31:0]   cfg_wdata,
  input  logic [3:0][31:0]   cfg_rdata       // from the spine registers
);

  localparam logic [31:0] ID = 32'h4D45_5101;
  // cfg_req and cfg_rdata each pass a spine register beside the engine, so read data
  // is back four cycles after cfg_req leaves here.
  localparam logic [2:0]  LAST_STEP = 3'd6;

  // REGISTER SIDE
  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_DRAIN
  } port_state_t;

  port_state_t port_state;
  logic        request_level;   // crosses to clk
  logic        hold_we;         // stable while request_level is high
  logic [13:0] hold_addr;       // word address
  logic [31:0] hold_wdata;
  logic        ack_level;       // from clk
  logic        ack_seen;
  logic [31:0] read_hold;       // from clk, stable while ack_level is high

  sync_2ff u_ack_sync (
    .clk      (reg_clk),
    .async_in (ack_level),
    .sync_out (ack_seen)
  );

  // A request waits in idle until the previous acknowledge has fallen, which after
  // reg_rst_n can belong to an access that was abandoned.
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      port_state <= PORT_IDLE;
      request_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= 1'b0;
      case (port_state)
        PORT_IDLE: begin
          if (reg_req && !ack_seen) begin
            request_level <= 1'b1;
            port_state <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (ack_seen) begin
            request_level <= 1'b0;
            reg_ack <= 1'b1;
            reg_rdata <= read_hold;
            port_state <= PORT_DRAIN;
          end
        end
        default: begin
          if (!reg_req) begin
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge reg_clk) begin
    if (port_state == PORT_IDLE && reg_req && !ack_seen) begin
      hold_we <= reg_we;
      hold_addr <= reg_addr[15:2];
      hold_wdata <= reg_wdata;
    end
  end

  // CORE SIDE
  logic        request_seen;
  logic        busy;
  logic [2:0]  step;
  logic        core_we;
  logic [13:0] core_addr;
  logic [31:0] core_wdata;
  logic        top_access;
  logic        engine_access;
  logic [1:0]  window;
  logic [31:0] read_value;
  logic [3:0]  clear;

  sync_2ff u_request_sync (
    .clk      (clk),
    .async_in (request_level),
    .sync_out (request_seen)
  );

  assign top_access = (core_addr[13:3] == 11'd0);
  assign engine_access = (core_addr[13:10] == 4'd1);
  assign window = core_addr[9:8];

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      step <= '0;
      ack_level <= 1'b0;
    end else begin
      if (!busy && !ack_level && request_seen) begin
        busy <= 1'b1;
        step <= 3'd1;
      end
      if (busy) begin
        step <= step + 3'd1;
      end
      if (busy && step == LAST_STEP) begin
        busy <= 1'b0;
        ack_level <= request_seen;
      end
      if (ack_level && !request_seen) begin
        ack_level <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!busy && !ack_level && request_seen) begin
      core_we <= hold_we;
      core_addr <= hold_addr;
      core_wdata <= hold_wdata;
    end
  end

  // Not reset, because the register side may be taking it while rst_n falls.
  always_ff @(posedge clk) begin
    if (busy && step == LAST_STEP) begin
      read_hold <= core_we ? 32'd0 : read_value;
    end
  end

  // ENGINE WINDOWS
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_req <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        cfg_req[k] <= busy && step == 3'd1 && engine_access && window == 2'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (busy && step == 3'd1) begin
        cfg_we[k] <= core_we;
        cfg_addr[k] <= core_addr[7:0];
        cfg_wdata[k] <= core_wdata;
      end
    end
  end

  // TOP REGISTERS
  logic [31:0] ecc_corrected;
  logic [31:0] ecc_erased;
  logic [31:0] desc_rejected;
  logic [31:0] prior_dropped;
  logic [31:0] scratch;
  logic [3:0]  corrected_count;
  logic [3:0]  erased_count;
  logic        rejected_count;
  logic        dropped_count;
  logic        top_write;

  assign top_write = busy && step == 3'd1 && core_we && top_access;
  assign clear = (top_write && core_addr[2:0] == 3'd6) ? core_wdata[3:0] : 4'd0;

  function automatic logic [31:0] saturating_add(input logic [31:0] value, input logic [3:0] increment);
    logic [32:0] sum;
    sum = {1'b0, value} + 33'(increment);
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      corrected_count <= '0;
      erased_count <= '0;
      rejected_count <= 1'b0;
      dropped_count <= 1'b0;
    end else begin
      corrected_count <= 4'($countones(corrected_events));
      erased_count <= 4'($countones(erased_events));
      rejected_count <= reject_event;
      dropped_count <= drop_event;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ecc_corrected <= '0;
      ecc_erased <= '0;
      desc_rejected <= '0;
      prior_dropped <= '0;
      scratch <= '0;
    end else begin
      ecc_corrected <= clear[0] ? 32'd0 : saturating_add(ecc_corrected, corrected_count);
      ecc_erased <= clear[1] ? 32'd0 : saturating_add(ecc_erased, erased_count);
      desc_rejected <= clear[2] ? 32'd0 : saturating_add(desc_rejected, 4'(rejected_count));
      prior_dropped <= clear[3] ? 32'd0 : saturating_add(prior_dropped, 4'(dropped_count));
      if (top_write && core_addr[2:0] == 3'd7) begin
        scratch <= core_wdata;
      end
    end
  end

  // READ DATA
  always_comb begin
    read_value = 32'd0;
    if (engine_access) begin
      read_value = cfg_rdata[window];
    end else if (top_access) begin
      case (core_addr[2:0])
        3'd0: read_value = ID;
        3'd1: read_value = {16'd0, slot_wait, slot_busy};
        3'd2: read_value = ecc_corrected;
        3'd3: read_value = ecc_erased;
        3'd4: read_value = desc_rejected;
        3'd5: read_value = prior_dropped;
        3'd7: read_value = scratch;
        default: read_value = 32'd0;
      endcase
    end
  end

endmodule
