// Monrovia-EQ top level: four equalizer engines with their shared front and back ends.
module monrovia_eq (
  input  logic         clk,
  input  logic         rst_n,

  // TONES
  input  logic [127:0] tone_tdata,
  // Beats are paired by position, so tuser and tlast are not used.
  // verilator lint_off UNUSEDSIGNAL
  input  logic         tone_tuser,
  input  logic         tone_tlast,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         tone_tvalid,
  output logic         tone_tready,

  // DESCRIPTORS
  input  logic [63:0]  desc_data,
  input  logic         desc_valid,
  output logic         desc_ready,

  // DECODER PRIORS
  input  logic [127:0] prior_tdata,
  input  logic [7:0]   prior_tuser,
  input  logic         prior_tlast,
  input  logic         prior_tvalid,
  output logic         prior_tready,

  // EXTRINSIC LLRS
  output logic [127:0] llr_tdata,
  output logic [8:0]   llr_tuser,
  output logic         llr_tlast,
  output logic         llr_tvalid,
  input  logic         llr_tready,

  // REGISTER PORT
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_ack,

  // SCAN
  input  logic         scan_en,
  // Top chains are stitched after placement; bits 39:32 have no RTL chain.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [39:0]  scan_out
);

  // RESETS
  // Engines leave reset first; the top's units follow 16 cycles later, so no command or
  // configuration access reaches an engine that is still in reset. The engines' rst_n
  // leaves the spine registers, which take the place of a distribution register.
  // The core side of the register port leaves reset with the engines' own logic, 12
  // cycles before the other units, so that a request raised just after rst_n rises is
  // acknowledged with the normal timing. Its engine accesses still find the engines
  // out of reset, since they reach the engines' logic three cycles after being taken.
  logic       core_reset;
  logic [4:0] release_count;
  logic       unit_reset;
  logic       port_reset;
  logic       reg_reset;

  reset_sync u_core_reset (
    .clk         (clk),
    .raw_reset_n (rst_n),
    .reset       (core_reset)
  );

  reset_sync u_reg_reset (
    .clk         (reg_clk),
    .raw_reset_n (reg_rst_n),
    .reset       (reg_reset)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      release_count <= 5'd16;
    end else if (release_count != 5'd0) begin
      release_count <= release_count - 5'd1;
    end
    unit_reset <= core_reset || release_count != 5'd0;
    port_reset <= core_reset || release_count > 5'd12;
  end

  // UNIT SIDE OF THE SPINE REGISTERS
  logic [3:0]         obs_valid;
  logic [3:0]         obs_slot;
  logic [3:0]         obs_last;
  logic [3:0][63:0]   obs_data;
  logic [3:0]         cmd_valid;
  logic [3:0][47:0]   cmd_data;
  logic [3:0]         cmd_ready;
  logic [7:0]         slot_busy;
  logic [7:0]         slot_wait;
  logic [3:0]         prior_rd_en;
  logic [3:0][10:0]   prior_rd_addr;
  logic [3:0][63:0]   prior_rd_data;
  logic [3:0]         llr_valid;
  logic [3:0]         llr_slot;
  logic [3:0]         llr_last;
  logic [3:0][63:0]   llr_data;
  logic [3:0]         llr_ready;
  logic [3:0]         cfg_req;
  logic [3:0]         cfg_we;
  logic [3:0][7:0]    cfg_addr;
  logic [3:0][31:0]   cfg_wdata;
  logic [3:0][31:0]   cfg_rdata;

  // ENGINE PINS
  logic [3:0]         engine_rst_n;
  logic [3:0]         engine_obs_valid;
  logic [3:0]         engine_obs_slot;
  logic [3:0]         engine_obs_last;
  logic [3:0][63:0]   engine_obs_data;
  logic [3:0]         engine_cmd_valid;
  logic [3:0][47:0]   engine_cmd_data;
  logic [3:0]         engine_cmd_ready;
  logic [3:0][1:0]    engine_busy;
  logic [3:0][1:0]    engine_wait;
  logic [3:0]         engine_llr_valid;
  logic [3:0]         engine_llr_slot;
  logic [3:0]         engine_llr_last;
  logic [3:0][63:0]   engine_llr_data;
  logic [3:0]         engine_llr_ready;
  logic [3:0]         engine_cfg_req;
  logic [3:0]         engine_cfg_we;
  logic [3:0][7:0]    engine_cfg_addr;
  logic [3:0][31:0]   engine_cfg_wdata;
  logic [3:0][31:0]   engine_cfg_rdata;

  // DESCRIPTOR INPUT
  logic        held_valid;
  logic [63:0] held_descriptor;
  logic        held_pop;

  axis_skid #(
    .WIDTH (64),
    .DEPTH (1)
  ) u_desc_input (
    .clk       (clk),
    .reset     (unit_reset),
    .in_valid  (desc_valid),
    .in_data   (desc_data),
    .in_ready  (desc_ready),
    .out_valid (held_valid),
    .out_data  (held_descriptor),
    .out_ready (held_pop)
  );

  // PRIOR INPUT
  logic         prior_valid;
  logic [136:0] prior_beat;
  logic         prior_pop;

  axis_skid #(
    .WIDTH (137),
    .DEPTH (4)
  ) u_prior_input (
    .clk       (clk),
    .reset     (unit_reset),
    .in_valid  (prior_tvalid),
    .in_data   ({prior_tlast, prior_tuser, prior_tdata}),
    .in_ready  (prior_tready),
    .out_valid (prior_valid),
    .out_data  (prior_beat),
    .out_ready (prior_pop)
  );

  // TONE INPUT
  logic             beat_valid;
  logic [127:0]     beat_data;
  logic [11:0]      owed_add;

  tone_input u_tone_input (
    .clk         (clk),
    .reset       (unit_reset),
    .tone_tvalid (tone_tvalid),
    .tone_tdata  (tone_tdata),
    .tone_tready (tone_tready),
    .owed_add    (owed_add),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data)
  );

  // TONE ARRIVAL
  // The edge capture is registered again in strip B, so that the wire across the west
  // channel ends at a register and not at the combiner's select or dispatch's counters.
  logic             arrival_valid;
  logic [127:0]     arrival_data;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrival_data <= beat_data;
  end

  // DISPATCH AND COMBINER
  logic             beat_estimate;
  logic [3:0]       beat_side;
  logic             combined_valid;
  logic [63:0]      combined_data;
  logic [3:0]       combined_side;
  logic             reject_event;
  logic [3:0]       written_request;
  logic [3:0]       written_slot;
  logic [3:0]       written_taken;
  logic [7:0]       alloc_start;
  logic [7:0][7:0]  alloc_tag;
  logic [7:0][8:0]  alloc_quarter;
  logic [7:0][2:0]  alloc_outer;
  logic [7:0]       final_sent;
  logic [7:0]       slot_taken;

  dispatch u_dispatch (
    .clk             (clk),
    .reset           (unit_reset),
    .desc_valid      (held_valid),
    .desc_data       (held_descriptor),
    .desc_pop        (held_pop),
    .reject_event    (reject_event),
    .owed_add        (owed_add),
    .beat_valid      (arrival_valid),
    .beat_estimate   (beat_estimate),
    .beat_side       (beat_side),
    .combined_valid  (combined_valid),
    .combined_data   (combined_data),
    .combined_side   (combined_side),
    .slot_busy       (slot_busy),
    .final_sent      (final_sent),
    .slot_taken      (slot_taken),
    .obs_valid       (obs_valid),
    .obs_slot        (obs_slot),
    .obs_last        (obs_last),
    .obs_data        (obs_data),
    .cmd_valid       (cmd_valid),
    .cmd_data        (cmd_data),
    .cmd_ready       (cmd_ready),
    .written_request (written_request),
    .written_slot    (written_slot),
    .written_taken   (written_taken),
    .alloc_start     (alloc_start),
    .alloc_tag       (alloc_tag),
    .alloc_quarter   (alloc_quarter),
    .alloc_outer     (alloc_outer)
  );

  combiner #(
    .SIDE (4)
  ) u_combiner (
    .clk           (clk),
    .reset         (unit_reset),
    .beat_valid    (arrival_valid),
    .beat_estimate (beat_estimate),
    .beat_data     (arrival_data),
    .beat_side     (beat_side),
    .obs_valid     (combined_valid),
    .obs_data      (combined_data),
    .obs_side      (combined_side)
  );

  // PRIORS
  logic [7:0] set_sent;
  logic [7:0] corrected_events;
  logic [7:0] erased_events;
  logic       drop_event;
  logic [7:0] prior_waiting;

  prior_store u_prior_store (
    .clk              (clk),
    .reset            (unit_reset),
    .beat_valid       (prior_valid),
    .beat_data        (prior_beat[127:0]),
    .beat_tag         (prior_beat[135:128]),
    .beat_last        (prior_beat[136]),
    .beat_pop         (prior_pop),
    .alloc_start      (alloc_start),
    .alloc_tag        (alloc_tag),
    .alloc_quarter    (alloc_quarter),
    .set_sent         (set_sent),
    .slot_wait        (slot_wait),
    .waiting          (prior_waiting),
    .prior_rd_en      (prior_rd_en),
    .prior_rd_addr    (prior_rd_addr),
    .prior_rd_data    (prior_rd_data),
    .written_request  (written_request),
    .written_slot     (written_slot),
    .written_taken    (written_taken),
    .corrected_events (corrected_events),
    .erased_events    (erased_events),
    .drop_event       (drop_event)
  );

  // LLRS
  llr_merge u_llr_merge (
    .clk         (clk),
    .reset       (unit_reset),
    .llr_valid   (llr_valid),
    .llr_slot    (llr_slot),
    .llr_last    (llr_last),
    .llr_data    (llr_data),
    .llr_ready   (llr_ready),
    .alloc_start (alloc_start),
    .alloc_tag   (alloc_tag),
    .alloc_outer (alloc_outer),
    .set_sent    (set_sent),
    .final_sent  (final_sent),
    .llr_tdata   (llr_tdata),
    .llr_tuser   (llr_tuser),
    .llr_tlast   (llr_tlast),
    .llr_tvalid  (llr_tvalid),
    .llr_tready  (llr_tready)
  );

  // REGISTERS
  // STATUS shows each slot as the ports see it. A slot is busy until its final set has
  // left llr_, and waits from the last beat of a set on llr_ until its last prior beat is
  // taken. The engines' own pins run ahead of the ports while a set is held in llr_merge.
  regs u_regs (
    .reg_clk          (reg_clk),
    .reg_reset        (reg_reset),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .reg_ack          (reg_ack),
    .clk              (clk),
    .reset            (port_reset),
    .slot_busy        (slot_taken),
    .slot_wait        (prior_waiting),
    .corrected_events (corrected_events),
    .erased_events    (erased_events),
    .reject_event     (reject_event),
    .drop_event       (drop_event),
    .cfg_req          (cfg_req),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata)
  );

  // SPINE REGISTERS AND ENGINES
  engine_spine u_spine0 (
    .clk           (clk),
    .reset_n_in    (!core_reset),
    .obs_valid_in  (obs_valid[0]),
    .obs_slot_in   (obs_slot[0]),
    .obs_last_in   (obs_last[0]),
    .obs_data_in   (obs_data[0]),
    .cmd_valid_in  (cmd_valid[0]),
    .cmd_data_in   (cmd_data[0]),
    .cmd_ready_out (cmd_ready[0]),
    .slot_busy_out (slot_busy[1:0]),
    .slot_wait_out (slot_wait[1:0]),
    .llr_valid_out (llr_valid[0]),
    .llr_slot_out  (llr_slot[0]),
    .llr_last_out  (llr_last[0]),
    .llr_data_out  (llr_data[0]),
    .llr_ready_in  (llr_ready[0]),
    .cfg_req_in    (cfg_req[0]),
    .cfg_we_in     (cfg_we[0]),
    .cfg_addr_in   (cfg_addr[0]),
    .cfg_wdata_in  (cfg_wdata[0]),
    .cfg_rdata_out (cfg_rdata[0]),
    .rst_n         (engine_rst_n[0]),
    .obs_valid     (engine_obs_valid[0]),
    .obs_slot      (engine_obs_slot[0]),
    .obs_last      (engine_obs_last[0]),
    .obs_data      (engine_obs_data[0]),
    .cmd_valid     (engine_cmd_valid[0]),
    .cmd_data      (engine_cmd_data[0]),
    .cmd_ready     (engine_cmd_ready[0]),
    .slot_busy     (engine_busy[0]),
    .slot_wait     (engine_wait[0]),
    .llr_valid     (engine_llr_valid[0]),
    .llr_slot      (engine_llr_slot[0]),
    .llr_last      (engine_llr_last[0]),
    .llr_data      (engine_llr_data[0]),
    .llr_ready     (engine_llr_ready[0]),
    .cfg_req       (engine_cfg_req[0]),
    .cfg_we        (engine_cfg_we[0]),
    .cfg_addr      (engine_cfg_addr[0]),
    .cfg_wdata     (engine_cfg_wdata[0]),
    .cfg_rdata     (engine_cfg_rdata[0])
  );

  eq_engine u_engine0 (
    .clk           (clk),
    .rst_n         (engine_rst_n[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0]),
    .obs_valid     (engine_obs_valid[0]),
    .obs_slot      (engine_obs_slot[0]),
    .obs_last      (engine_obs_last[0]),
    .obs_data      (engine_obs_data[0]),
    .cmd_valid     (engine_cmd_valid[0]),
    .cmd_data      (engine_cmd_data[0]),
    .cmd_ready     (engine_cmd_ready[0]),
    .slot_busy     (engine_busy[0]),
    .slot_wait     (engine_wait[0]),
    .prior_rd_en   (prior_rd_en[0]),
    .prior_rd_addr (prior_rd_addr[0]),
    .prior_rd_data (prior_rd_data[0]),
    .llr_valid     (engine_llr_valid[0]),
    .llr_slot      (engine_llr_slot[0]),
    .llr_last      (engine_llr_last[0]),
    .llr_data      (engine_llr_data[0]),
    .llr_ready     (engine_llr_ready[0]),
    .cfg_req       (engine_cfg_req[0]),
    .cfg_we        (engine_cfg_we[0]),
    .cfg_addr      (engine_cfg_addr[0]),
    .cfg_wdata     (engine_cfg_wdata[0]),
    .cfg_rdata     (engine_cfg_rdata[0])
  );

  engine_spine u_spine1 (
    .clk           (clk),
    .reset_n_in    (!core_reset),
    .obs_valid_in  (obs_valid[1]),
    .obs_slot_in   (obs_slot[1]),
    .obs_last_in   (obs_last[1]),
    .obs_data_in   (obs_data[1]),
    .cmd_valid_in  (cmd_valid[1]),
    .cmd_data_in   (cmd_data[1]),
    .cmd_ready_out (cmd_ready[1]),
    .slot_busy_out (slot_busy[3:2]),
    .slot_wait_out (slot_wait[3:2]),
    .llr_valid_out (llr_valid[1]),
    .llr_slot_out  (llr_slot[1]),
    .llr_last_out  (llr_last[1]),
    .llr_data_out  (llr_data[1]),
    .llr_ready_in  (llr_ready[1]),
    .cfg_req_in    (cfg_req[1]),
    .cfg_we_in     (cfg_we[1]),
    .cfg_addr_in   (cfg_addr[1]),
    .cfg_wdata_in  (cfg_wdata[1]),
    .cfg_rdata_out (cfg_rdata[1]),
    .rst_n         (engine_rst_n[1]),
    .obs_valid     (engine_obs_valid[1]),
    .obs_slot      (engine_obs_slot[1]),
    .obs_last      (engine_obs_last[1]),
    .obs_data      (engine_obs_data[1]),
    .cmd_valid     (engine_cmd_valid[1]),
    .cmd_data      (engine_cmd_data[1]),
    .cmd_ready     (engine_cmd_ready[1]),
    .slot_busy     (engine_busy[1]),
    .slot_wait     (engine_wait[1]),
    .llr_valid     (engine_llr_valid[1]),
    .llr_slot      (engine_llr_slot[1]),
    .llr_last      (engine_llr_last[1]),
    .llr_data      (engine_llr_data[1]),
    .llr_ready     (engine_llr_ready[1]),
    .cfg_req       (engine_cfg_req[1]),
    .cfg_we        (engine_cfg_we[1]),
    .cfg_addr      (engine_cfg_addr[1]),
    .cfg_wdata     (engine_cfg_wdata[1]),
    .cfg_rdata     (engine_cfg_rdata[1])
  );

  eq_engine u_engine1 (
    .clk           (clk),
    .rst_n         (engine_rst_n[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8]),
    .obs_valid     (engine_obs_valid[1]),
    .obs_slot      (engine_obs_slot[1]),
    .obs_last      (engine_obs_last[1]),
    .obs_data      (engine_obs_data[1]),
    .cmd_valid     (engine_cmd_valid[1]),
    .cmd_data      (engine_cmd_data[1]),
    .cmd_ready     (engine_cmd_ready[1]),
    .slot_busy     (engine_busy[1]),
    .slot_wait     (engine_wait[1]),
    .prior_rd_en   (prior_rd_en[1]),
    .prior_rd_addr (prior_rd_addr[1]),
    .prior_rd_data (prior_rd_data[1]),
    .llr_valid     (engine_llr_valid[1]),
    .llr_slot      (engine_llr_slot[1]),
    .llr_last      (engine_llr_last[1]),
    .llr_data      (engine_llr_data[1]),
    .llr_ready     (engine_llr_ready[1]),
    .cfg_req       (engine_cfg_req[1]),
    .cfg_we        (engine_cfg_we[1]),
    .cfg_addr      (engine_cfg_addr[1]),
    .cfg_wdata     (engine_cfg_wdata[1]),
    .cfg_rdata     (engine_cfg_rdata[1])
  );

  engine_spine u_spine2 (
    .clk           (clk),
    .reset_n_in    (!core_reset),
    .obs_valid_in  (obs_valid[2]),
    .obs_slot_in   (obs_slot[2]),
    .obs_last_in   (obs_last[2]),
    .obs_data_in   (obs_data[2]),
    .cmd_valid_in  (cmd_valid[2]),
    .cmd_data_in   (cmd_data[2]),
    .cmd_ready_out (cmd_ready[2]),
    .slot_busy_out (slot_busy[5:4]),
    .slot_wait_out (slot_wait[5:4]),
    .llr_valid_out (llr_valid[2]),
    .llr_slot_out  (llr_slot[2]),
    .llr_last_out  (llr_last[2]),
    .llr_data_out  (llr_data[2]),
    .llr_ready_in  (llr_ready[2]),
    .cfg_req_in    (cfg_req[2]),
    .cfg_we_in     (cfg_we[2]),
    .cfg_addr_in   (cfg_addr[2]),
    .cfg_wdata_in  (cfg_wdata[2]),
    .cfg_rdata_out (cfg_rdata[2]),
    .rst_n         (engine_rst_n[2]),
    .obs_valid     (engine_obs_valid[2]),
    .obs_slot      (engine_obs_slot[2]),
    .obs_last      (engine_obs_last[2]),
    .obs_data      (engine_obs_data[2]),
    .cmd_valid     (engine_cmd_valid[2]),
    .cmd_data      (engine_cmd_data[2]),
    .cmd_ready     (engine_cmd_ready[2]),
    .slot_busy     (engine_busy[2]),
    .slot_wait     (engine_wait[2]),
    .llr_valid     (engine_llr_valid[2]),
    .llr_slot      (engine_llr_slot[2]),
    .llr_last      (engine_llr_last[2]),
    .llr_data      (engine_llr_data[2]),
    .llr_ready     (engine_llr_ready[2]),
    .cfg_req       (engine_cfg_req[2]),
    .cfg_we        (engine_cfg_we[2]),
    .cfg_addr      (engine_cfg_addr[2]),
    .cfg_wdata     (engine_cfg_wdata[2]),
    .cfg_rdata     (engine_cfg_rdata[2])
  );

  eq_engine u_engine2 (
    .clk           (clk),
    .rst_n         (engine_rst_n[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16]),
    .obs_valid     (engine_obs_valid[2]),
    .obs_slot      (engine_obs_slot[2]),
    .obs_last      (engine_obs_last[2]),
    .obs_data      (engine_obs_data[2]),
    .cmd_valid     (engine_cmd_valid[2]),
    .cmd_data      (engine_cmd_data[2]),
    .cmd_ready     (engine_cmd_ready[2]),
    .slot_busy     (engine_busy[2]),
    .slot_wait     (engine_wait[2]),
    .prior_rd_en   (prior_rd_en[2]),
    .prior_rd_addr (prior_rd_addr[2]),
    .prior_rd_data (prior_rd_data[2]),
    .llr_valid     (engine_llr_valid[2]),
    .llr_slot      (engine_llr_slot[2]),
    .llr_last      (engine_llr_last[2]),
    .llr_data      (engine_llr_data[2]),
    .llr_ready     (engine_llr_ready[2]),
    .cfg_req       (engine_cfg_req[2]),
    .cfg_we        (engine_cfg_we[2]),
    .cfg_addr      (engine_cfg_addr[2]),
    .cfg_wdata     (engine_cfg_wdata[2]),
    .cfg_rdata     (engine_cfg_rdata[2])
  );

  engine_spine u_spine3 (
    .clk           (clk),
    .reset_n_in    (!core_reset),
    .obs_valid_in  (obs_valid[3]),
    .obs_slot_in   (obs_slot[3]),
    .obs_last_in   (obs_last[3]),
    .obs_data_in   (obs_data[3]),
    .cmd_valid_in  (cmd_valid[3]),
    .cmd_data_in   (cmd_data[3]),
    .cmd_ready_out (cmd_ready[3]),
    .slot_busy_out (slot_busy[7:6]),
    .slot_wait_out (slot_wait[7:6]),
    .llr_valid_out (llr_valid[3]),
    .llr_slot_out  (llr_slot[3]),
    .llr_last_out  (llr_last[3]),
    .llr_data_out  (llr_data[3]),
    .llr_ready_in  (llr_ready[3]),
    .cfg_req_in    (cfg_req[3]),
    .cfg_we_in     (cfg_we[3]),
    .cfg_addr_in   (cfg_addr[3]),
    .cfg_wdata_in  (cfg_wdata[3]),
    .cfg_rdata_out (cfg_rdata[3]),
    .rst_n         (engine_rst_n[3]),
    .obs_valid     (engine_obs_valid[3]),
    .obs_slot      (engine_obs_slot[3]),
    .obs_last      (engine_obs_last[3]),
    .obs_data      (engine_obs_data[3]),
    .cmd_valid     (engine_cmd_valid[3]),
    .cmd_data      (engine_cmd_data[3]),
    .cmd_ready     (engine_cmd_ready[3]),
    .slot_busy     (engine_busy[3]),
    .slot_wait     (engine_wait[3]),
    .llr_valid     (engine_llr_valid[3]),
    .llr_slot      (engine_llr_slot[3]),
    .llr_last      (engine_llr_last[3]),
    .llr_data      (engine_llr_data[3]),
    .llr_ready     (engine_llr_ready[3]),
    .cfg_req       (engine_cfg_req[3]),
    .cfg_we        (engine_cfg_we[3]),
    .cfg_addr      (engine_cfg_addr[3]),
    .cfg_wdata     (engine_cfg_wdata[3]),
    .cfg_rdata     (engine_cfg_rdata[3])
  );

  eq_engine u_engine3 (
    .clk           (clk),
    .rst_n         (engine_rst_n[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24]),
    .obs_valid     (engine_obs_valid[3]),
    .obs_slot      (engine_obs_slot[3]),
    .obs_last      (engine_obs_last[3]),
    .obs_data      (engine_obs_data[3]),
    .cmd_valid     (engine_cmd_valid[3]),
    .cmd_data      (engine_cmd_data[3]),
    .cmd_ready     (engine_cmd_ready[3]),
    .slot_busy     (engine_busy[3]),
    .slot_wait     (engine_wait[3]),
    .prior_rd_en   (prior_rd_en[3]),
    .prior_rd_addr (prior_rd_addr[3]),
    .prior_rd_data (prior_rd_data[3]),
    .llr_valid     (engine_llr_valid[3]),
    .llr_slot      (engine_llr_slot[3]),
    .llr_last      (engine_llr_last[3]),
    .llr_data      (engine_llr_data[3]),
    .llr_ready     (engine_llr_ready[3]),
    .cfg_req       (engine_cfg_req[3]),
    .cfg_we        (engine_cfg_we[3]),
    .cfg_addr      (engine_cfg_addr[3]),
    .cfg_wdata     (engine_cfg_wdata[3]),
    .cfg_rdata     (engine_cfg_rdata[3])
  );

  assign scan_out[39:32] = 8'd0;

endmodule
