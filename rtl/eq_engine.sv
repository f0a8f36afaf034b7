// Engine partition: two slot engines sharing the EP pipelines.
module eq_engine
  import eq_pkg::*;
  import ep_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  // SCAN
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,         // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

  // OBSERVATIONS
  input  logic         obs_valid,
  input  logic         obs_slot,
  input  logic         obs_last,
  input  logic [63:0]  obs_data,

  // COMMANDS
  input  logic         cmd_valid,
  input  logic [47:0]  cmd_data,
  output logic         cmd_ready,

  // SLOT STATE
  output logic [1:0]   slot_busy,
  output logic [1:0]   slot_wait,

  // PRIOR READS
  output logic         prior_rd_en,
  output logic [10:0]  prior_rd_addr,
  input  logic [63:0]  prior_rd_data,

  // LLR OUT
  output logic         llr_valid,
  output logic         llr_slot,
  output logic         llr_last,
  output logic [63:0]  llr_data,
  input  logic         llr_ready,

  // CONFIGURATION
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata
);

  assign scan_out = '0;

  // The slot engine's bank plan was searched for these result latencies, so
  // the shared pipelines are padded up to them. The last pad stage is held
  // once for each slot engine, so that each copy can sit by its engine.
  localparam int PLAN_SOLVE_LATENCY = 16;
  localparam int PLAN_MM_LATENCY = 38;
  localparam int SOLVE_PAD = PLAN_SOLVE_LATENCY - SOLVE_LATENCY;
  localparam int MM_PAD = PLAN_MM_LATENCY - MM_LATENCY;
  localparam int LLR_DELAY = PLAN_MM_LATENCY - LLR_LATENCY;

  function automatic logic [SUM_WIDTH-1:0] lane_sum(input logic [LANES-1:0] valid,
                                                    input logic [LANES-1:0][15:0] term);
    logic [SUM_WIDTH-1:0] total;
    total = '0;
    for (int l = 0; l < LANES; l++) begin
      if (valid[l]) begin
        total = total + SUM_WIDTH'(term[l]);
      end
    end
    return total;
  endfunction

  // RESET DISTRIBUTION
  logic       reset;
  logic       rst_core;
  logic [1:0] rst_slot;
  logic       rst_pipe;

  reset_sync u_reset_sync (
    .clk         (clk),
    .raw_reset_n (rst_n),
    .reset       (reset)
  );

  always_ff @(posedge clk) begin
    rst_core <= reset;
    rst_slot <= {reset, reset};
    rst_pipe <= reset;
  end

  // INPUT REGISTERS
  logic         obs_valid_q;
  logic         obs_slot_q;
  logic         obs_last_q;
  logic [63:0]  obs_data_q;
  logic         cmd_valid_q;
  logic [47:0]  cmd_data_q;
  logic [63:0]  prior_rd_data_q;
  logic         llr_ready_q;
  logic         cfg_req_q;
  logic         cfg_we_q;
  logic [7:0]   cfg_addr_q;
  logic [31:0]  cfg_wdata_q;

  always_ff @(posedge clk) begin
    obs_slot_q <= obs_slot;
    obs_last_q <= obs_last;
    obs_data_q <= obs_data;
    cmd_data_q <= cmd_data;
    prior_rd_data_q <= prior_rd_data;
    cfg_we_q <= cfg_we;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
    if (rst_core) begin
      obs_valid_q <= 1'b0;
      cmd_valid_q <= 1'b0;
      llr_ready_q <= 1'b0;
      cfg_req_q <= 1'b0;
    end else begin
      obs_valid_q <= obs_valid;
      cmd_valid_q <= cmd_valid && cmd_ready;
      llr_ready_q <= llr_ready;
      cfg_req_q <= cfg_req;
    end
  end

  // SCHEDULER
  logic [1:0]             pass_start;
  pass_kind_t [1:0]       pass_kind;
  logic [1:0][10:0]       size_m;
  logic [1:0]             pass_done;
  logic [1:0]             loading;
  logic [1:0]             priors_on;
  logic [1:0][15:0]       noise_var;
  logic [1:0][15:0]       damping_slot;
  logic [1:0]             scalar_start;
  logic [1:0]             scalar_after_y;
  logic [1:0]             scalar_done;
  logic                   solve_held;
  logic                   solve_slot;
  logic                   mm_held;
  logic                   mm_slot;
  logic                   out_held;
  logic                   out_slot;
  logic                   llr_drained;
  logic [15:0]            damping;
  logic [1:0]             busy;
  logic [1:0]             waiting;
  logic [1:0][2:0]        slot_state;
  logic [1:0]             iter_valid;
  logic [1:0][23:0]       iter_cycles;

  sched u_sched (
    .clk            (clk),
    .rst            (rst_core),
    .cmd_valid      (cmd_valid_q),
    .cmd_data       (cmd_data_q),
    .pass_start     (pass_start),
    .pass_kind      (pass_kind),
    .size_m         (size_m),
    .pass_done      (pass_done),
    .loading        (loading),
    .priors_on      (priors_on),
    .noise_var      (noise_var),
    .damping_slot   (damping_slot),
    .scalar_start   (scalar_start),
    .scalar_after_y (scalar_after_y),
    .scalar_done    (scalar_done),
    .solve_held     (solve_held),
    .solve_slot     (solve_slot),
    .mm_held        (mm_held),
    .mm_slot        (mm_slot),
    .out_held       (out_held),
    .out_slot       (out_slot),
    .llr_drained    (llr_drained),
    .damping        (damping),
    .slot_busy      (busy),
    .slot_wait      (waiting),
    .slot_state     (slot_state),
    .iter_valid     (iter_valid),
    .iter_cycles    (iter_cycles)
  );

  // CONFIGURATION
  cfg #(.LANES(LANES)) u_cfg (
    .clk         (clk),
    .rst         (rst_core),
    .req         (cfg_req_q),
    .we          (cfg_we_q),
    .addr        (cfg_addr_q),
    .wdata       (cfg_wdata_q),
    .rdata       (cfg_rdata),
    .damping     (damping),
    .slot_state  (slot_state),
    .size_m      (size_m),
    .iter_valid  (iter_valid),
    .iter_cycles (iter_cycles)
  );

  // STATUS OUTPUTS
  always_ff @(posedge clk) begin
    if (rst_core) begin
      cmd_ready <= 1'b0;
      slot_busy <= '0;
      slot_wait <= '0;
    end else begin
      cmd_ready <= 1'b1;
      slot_busy <= busy;
      slot_wait <= waiting;
    end
  end

  // LOAD ROUTING
  logic [1:0]   load_valid;
  logic         load_last;
  logic [63:0]  load_data;

  always_ff @(posedge clk) begin
    load_last <= obs_last_q;
    load_data <= obs_data_q;
    if (rst_core) begin
      load_valid <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        load_valid[s] <= obs_valid_q && obs_slot_q == 1'(s) && loading[s];
      end
    end
  end

  // SLOT ENGINE SIGNALS
  logic [1:0][LANES-1:0]         x_solve_valid;
  logic [1:0][LANES-1:0][31:0]   x_solve_tone;
  logic [1:0][LANES-1:0][63:0]   x_solve_obs;
  logic [1:0][LANES-1:0]         x_solved_valid;
  logic [1:0][LANES-1:0][31:0]   x_solved_tone;
  logic [1:0][LANES-1:0]         x_mm_valid;
  logic [1:0][LANES-1:0][31:0]   x_mm_sample;
  logic [1:0][LANES-1:0][63:0]   x_mm_cavity;
  logic [1:0]                    x_prior_rd_en;
  logic [1:0][10:0]              x_prior_rd_addr;
  logic [1:0][LANES-1:0]         x_ret_valid;
  logic [1:0][LANES-1:0][63:0]   x_ret_cavity;
  logic [1:0][LANES-1:0][31:0]   x_ret_llr;
  logic [1:0]                    x_llr_valid;
  logic [1:0][63:0]              x_llr_data;
  logic [1:0]                    x_llr_last;
  logic [1:0]                    x_llr_ready;

  // SLOT ENGINES
  logic [1:0] slot_clk;
  logic [1:0] slot_clk_enable;

  for (genvar s = 0; s < 2; s++) begin : g_slot_gate
    assign slot_clk_enable[s] = busy[s] || rst_slot[s];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_clk_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[s])
    );
  end

  xform #(
    .LANES         (LANES),
    .SLOT          (0),
    .SOLVE_LATENCY (PLAN_SOLVE_LATENCY),
    .MM_LATENCY    (PLAN_MM_LATENCY)
  ) u_xform0 (
    .clk            (slot_clk[0]),
    .rst            (rst_slot[0]),
    .pass_start     (pass_start[0]),
    .pass_kind      (pass_kind[0]),
    .size_m         (size_m[0]),
    .pass_done      (pass_done[0]),
    .load_valid     (load_valid[0]),
    .load_data      (load_data),
    .load_last      (load_last),
    .solve_valid    (x_solve_valid[0]),
    .solve_tone     (x_solve_tone[0]),
    .solve_obs      (x_solve_obs[0]),
    .solved_valid   (x_solved_valid[0]),
    .solved_tone    (x_solved_tone[0]),
    .mm_valid       (x_mm_valid[0]),
    .mm_sample      (x_mm_sample[0]),
    .mm_cavity      (x_mm_cavity[0]),
    .prior_rd_en    (x_prior_rd_en[0]),
    .prior_rd_addr  (x_prior_rd_addr[0]),
    .mm_ret_valid   (x_ret_valid[0]),
    .mm_ret_cavity  (x_ret_cavity[0]),
    .mm_ret_llr     (x_ret_llr[0]),
    .llr_valid      (x_llr_valid[0]),
    .llr_data       (x_llr_data[0]),
    .llr_last       (x_llr_last[0]),
    .llr_ready      (x_llr_ready[0])
  );

  xform #(
    .LANES         (LANES),
    .SLOT          (1),
    .SOLVE_LATENCY (PLAN_SOLVE_LATENCY),
    .MM_LATENCY    (PLAN_MM_LATENCY)
  ) u_xform1 (
    .clk            (slot_clk[1]),
    .rst            (rst_slot[1]),
    .pass_start     (pass_start[1]),
    .pass_kind      (pass_kind[1]),
    .size_m         (size_m[1]),
    .pass_done      (pass_done[1]),
    .load_valid     (load_valid[1]),
    .load_data      (load_data),
    .load_last      (load_last),
    .solve_valid    (x_solve_valid[1]),
    .solve_tone     (x_solve_tone[1]),
    .solve_obs      (x_solve_obs[1]),
    .solved_valid   (x_solved_valid[1]),
    .solved_tone    (x_solved_tone[1]),
    .mm_valid       (x_mm_valid[1]),
    .mm_sample      (x_mm_sample[1]),
    .mm_cavity      (x_mm_cavity[1]),
    .prior_rd_en    (x_prior_rd_en[1]),
    .prior_rd_addr  (x_prior_rd_addr[1]),
    .mm_ret_valid   (x_ret_valid[1]),
    .mm_ret_cavity  (x_ret_cavity[1]),
    .mm_ret_llr     (x_ret_llr[1]),
    .llr_valid      (x_llr_valid[1]),
    .llr_data       (x_llr_data[1]),
    .llr_last       (x_llr_last[1]),
    .llr_ready      (x_llr_ready[1])
  );

  // PASS SCALARS
  logic [1:0][SUM_WIDTH-1:0] sum_gain_term;
  logic [1:0][SUM_WIDTH-1:0] sum_var;
  logic [1:0][15:0]          avg_var;
  ep_pass_t [1:0]            pass_const;

  // SOLVE PIPELINES
  logic [LANES-1:0]        solve_out_valid;
  logic [LANES-1:0][15:0]  solve_out_term;
  logic [LANES-1:0]        term_valid;
  logic                    solve_clk_enable;

  assign solve_clk_enable = solve_held || rst_pipe;

  for (genvar l = 0; l < LANES; l++) begin : g_solve
    logic                       gated_clk;
    logic                       out_valid;
    logic [31:0]                out_tone;
    logic [SOLVE_PAD-1:0]       valid_pad;
    logic [SOLVE_PAD-2:0][31:0] tone_pad;
    logic [1:0][31:0]           slot_tone;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (solve_clk_enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    ep_solve u_solve (
      .clk       (gated_clk),
      .in_valid  (solve_held && x_solve_valid[solve_slot][l]),
      .in_tone   (x_solve_tone[solve_slot][l]),
      .in_obs    (x_solve_obs[solve_slot][l]),
      .avg_var   (avg_var[solve_slot]),
      .noise_var (noise_var[solve_slot]),
      .out_valid (out_valid),
      .out_tone  (out_tone),
      .out_term  (solve_out_term[l])
    );

    always_ff @(posedge gated_clk) begin
      valid_pad <= {valid_pad[SOLVE_PAD-2:0], out_valid};
      tone_pad <= {tone_pad[SOLVE_PAD-3:0], out_tone};
      slot_tone <= {2{tone_pad[SOLVE_PAD-2]}};
    end

    assign term_valid[l] = out_valid;
    assign solve_out_valid[l] = valid_pad[SOLVE_PAD-1];
    assign x_solved_tone[0][l] = slot_tone[0];
    assign x_solved_tone[1][l] = slot_tone[1];
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      x_solved_valid[s] = solve_held && solve_slot == 1'(s) ? solve_out_valid : '0;
    end
  end

  // MOMENT MATCHING AND CAVITY PIPELINES
  logic [LANES-1:0][31:0]  prior_lane;

  assign prior_lane = prior_rd_data_q[32*LANES-1:0];

  logic [LANES-1:0]        cavity_out_valid;
  logic [LANES-1:0][15:0]  cavity_var_term;
  logic [LANES-1:0]        var_valid;
  logic                    mm_clk_enable;
  logic                    final_pass;
  ep_pass_t                mm_const;

  assign mm_clk_enable = mm_held || rst_pipe;
  assign final_pass = pass_kind[mm_slot] == PASS_YFINAL;
  assign mm_const = pass_const[mm_slot];

  for (genvar l = 0; l < LANES; l++) begin : g_mm
    logic               gated_clk;
    logic [31:0]        prior;
    logic               mm_valid;
    logic signed [17:0] mean_i;
    logic signed [17:0] mean_q;
    logic [15:0]        post_var;
    logic signed [30:0] tv_i;
    logic signed [30:0] tv_q;
    logic [47:0]        old_cavity;
    logic [31:0]        llr;
    logic               cavity_valid;
    logic [63:0]        new_cavity;
    logic [LLR_DELAY-2:0][31:0] llr_delay;
    logic [1:0][31:0]           slot_llr;
    logic [MM_PAD-1:0]          valid_pad;
    logic [MM_PAD-2:0][63:0]    cavity_pad;
    logic [1:0][63:0]           slot_cavity;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (mm_clk_enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    // Outer iteration 0 has no priors, and the port is not read for it.
    assign prior = priors_on[mm_slot] ? prior_lane[l] : '0;

    mm u_mm (
      .clk           (gated_clk),
      .in_valid      (mm_held && x_mm_valid[mm_slot][l]),
      .in_sample     (x_mm_sample[mm_slot][l]),
      .in_cavity     (x_mm_cavity[mm_slot][l]),
      .in_prior      (prior),
      .pass_const    (mm_const),
      .final_pass    (final_pass),
      .out_valid     (mm_valid),
      .out_mean_i    (mean_i),
      .out_mean_q    (mean_q),
      .out_post_var  (post_var),
      .out_tv_i      (tv_i),
      .out_tv_q      (tv_q),
      .out_cavity    (old_cavity),
      /* verilator lint_off PINCONNECTEMPTY */
      .out_llr_valid (),               // the slot engine times the LLRs itself
      /* verilator lint_on PINCONNECTEMPTY */
      .out_llr       (llr)
    );

    cavity u_cavity (
      .clk          (gated_clk),
      .in_valid     (mm_valid),
      .in_mean_i    (mean_i),
      .in_mean_q    (mean_q),
      .in_post_var  (post_var),
      .in_tv_i      (tv_i),
      .in_tv_q      (tv_q),
      .in_cavity    (old_cavity),
      .inv_ve       (mm_const.inv_ve),
      .damping      (damping_slot[mm_slot]),
      .out_valid    (cavity_valid),
      .out_cavity   (new_cavity),
      .out_var_term (cavity_var_term[l])
    );

    always_ff @(posedge gated_clk) begin
      valid_pad <= {valid_pad[MM_PAD-2:0], cavity_valid};
      cavity_pad <= {cavity_pad[MM_PAD-3:0], new_cavity};
      slot_cavity <= {2{cavity_pad[MM_PAD-2]}};
      llr_delay <= {llr_delay[LLR_DELAY-3:0], llr};
      slot_llr <= {2{llr_delay[LLR_DELAY-2]}};
    end

    assign var_valid[l] = cavity_valid;
    assign cavity_out_valid[l] = valid_pad[MM_PAD-1];
    assign x_ret_cavity[0][l] = slot_cavity[0];
    assign x_ret_cavity[1][l] = slot_cavity[1];
    assign x_ret_llr[0][l] = slot_llr[0];
    assign x_ret_llr[1][l] = slot_llr[1];
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      x_ret_valid[s] = mm_held && mm_slot == 1'(s) ? cavity_out_valid : '0;
    end
  end

  // PER-PASS SUMS AND SCALARS

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (pass_start[s] && pass_kind[s] == PASS_X) begin
        sum_gain_term[s] <= '0;
      end else if (solve_held && solve_slot == 1'(s)) begin
        sum_gain_term[s] <= sum_gain_term[s] + lane_sum(term_valid, solve_out_term);
      end
      if (pass_start[s] && pass_kind[s] == PASS_Y) begin
        sum_var[s] <= '0;
      end else if (mm_held && mm_slot == 1'(s)) begin
        sum_var[s] <= sum_var[s] + lane_sum(var_valid, cavity_var_term);
      end
    end
  end

  // A new allocation restarts its scalar unit, which then holds V0 as the
  // average variance of the first pass X.
  for (genvar s = 0; s < 2; s++) begin : g_scalar
    logic restart;

    assign restart = rst_pipe || (pass_start[s] && pass_kind[s] == PASS_LOAD);

    ep_scalar u_scalar (
      .clk           (clk),
      .rst           (restart),
      .start         (scalar_start[s]),
      .after_y       (scalar_after_y[s]),
      .size_m        (size_m[s]),
      .sum_gain_term (sum_gain_term[s]),
      .sum_var       (sum_var[s]),
      .avg_var_in    (avg_var[s]),
      .pass_const    (pass_const[s]),
      .avg_var_out   (avg_var[s]),
      .done          (scalar_done[s])
    );
  end

  // PRIOR READ PORT
  always_ff @(posedge clk) begin
    prior_rd_addr <= x_prior_rd_addr[mm_slot];
    if (rst_core) begin
      prior_rd_en <= 1'b0;
    end else begin
      prior_rd_en <= mm_held && priors_on[mm_slot] && x_prior_rd_en[mm_slot];
    end
  end

  // LLR OUTPUT
  // A two-entry queue decouples the slot engine from the registered stop on
  // llr_ready, which acts two cycles late at the pins.
  logic [1:0][64:0] llr_queue;
  logic [1:0]       llr_queue_count;
  logic             llr_push;
  logic             llr_pop;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      x_llr_ready[s] = out_held && out_slot == 1'(s) && llr_queue_count != 2'd2;
    end
    llr_push = x_llr_valid[out_slot] && x_llr_ready[out_slot];
    llr_pop = llr_ready_q && llr_queue_count != 2'd0;
    llr_drained = llr_queue_count == 2'd0;
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      llr_queue_count <= '0;
      llr_valid <= 1'b0;
      llr_slot <= 1'b0;
      llr_last <= 1'b0;
    end else begin
      llr_queue_count <= llr_queue_count + 2'(llr_push) - 2'(llr_pop);
      llr_valid <= llr_pop;
      if (llr_pop) begin
        llr_slot <= out_slot;
        llr_last <= llr_queue[0][64];
      end
      if (llr_pop && llr_queue_count == 2'd2) begin
        llr_queue[0] <= llr_queue[1];
      end
      if (llr_push) begin
        if (llr_queue_count == 2'(llr_pop)) begin
          llr_queue[0] <= {x_llr_last[out_slot], x_llr_data[out_slot]};
        end else begin
          llr_queue[1] <= {x_llr_last[out_slot], x_llr_data[out_slot]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (llr_pop) begin
      llr_data <= llr_queue[0][63:0];
    end
  end

endmodule
