// Spine register stage between the top's units and one engine's pins.
module engine_spine (
  input  logic        clk,

  // TOP SIDE
  input  logic        reset_n_in,
  input  logic        obs_valid_in,
  input  logic        obs_slot_in,
  input  logic        obs_last_in,
  input  logic [63:0] obs_data_in,
  input  logic        cmd_valid_in,
  input  logic [47:0] cmd_data_in,
  output logic        cmd_ready_out,
  output logic [1:0]  slot_busy_out,
  output logic [1:0]  slot_wait_out,
  output logic        llr_valid_out,
  output logic        llr_slot_out,
  output logic        llr_last_out,
  output logic [63:0] llr_data_out,
  input  logic        llr_ready_in,
  input  logic        cfg_req_in,
  input  logic        cfg_we_in,
  input  logic [7:0]  cfg_addr_in,
  input  logic [31:0] cfg_wdata_in,
  output logic [31:0] cfg_rdata_out,

  // ENGINE SIDE
  output logic        rst_n,
  output logic        obs_valid,
  output logic        obs_slot,
  output logic        obs_last,
  output logic [63:0] obs_data,
  output logic        cmd_valid,
  output logic [47:0] cmd_data,
  input  logic        cmd_ready,
  input  logic [1:0]  slot_busy,
  input  logic [1:0]  slot_wait,
  input  logic        llr_valid,
  input  logic        llr_slot,
  input  logic        llr_last,
  input  logic [63:0] llr_data,
  output logic        llr_ready,
  output logic        cfg_req,
  output logic        cfg_we,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic [31:0] cfg_rdata
);

  // No register here has a reset. Each follows a source that is reset for longer
  // than the engine, and the engine ignores its inputs while it is in reset.

  // TO THE ENGINE
  always_ff @(posedge clk) begin
    rst_n <= reset_n_in;
    obs_valid <= obs_valid_in;
    obs_slot <= obs_slot_in;
    obs_last <= obs_last_in;
    obs_data <= obs_data_in;
    cmd_valid <= cmd_valid_in;
    cmd_data <= cmd_data_in;
    llr_ready <= llr_ready_in;
    cfg_req <= cfg_req_in;
    cfg_we <= cfg_we_in;
    cfg_addr <= cfg_addr_in;
    cfg_wdata <= cfg_wdata_in;
  end

  // FROM THE ENGINE
  always_ff @(posedge clk) begin
    cmd_ready_out <= cmd_ready;
    slot_busy_out <= slot_busy;
    slot_wait_out <= slot_wait;
    llr_valid_out <= llr_valid;
    llr_slot_out <= llr_slot;
    llr_last_out <= llr_last;
    llr_data_out <= llr_data;
    cfg_rdata_out <= cfg_rdata;
  end

endmodule
