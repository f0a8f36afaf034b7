// Slot sequencing, shared-pipeline grants and inner-iteration timing.
module sched
  import eq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // COMMANDS
  input  logic                   cmd_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]            cmd_data,       // bits 44:33 reserved
  /* verilator lint_on UNUSEDSIGNAL */

  // SLOT ENGINES
  output logic [1:0]             pass_start,
  output pass_kind_t [1:0]       pass_kind,
  output logic [1:0][10:0]       size_m,
  input  logic [1:0]             pass_done,
  output logic [1:0]             loading,
  output logic [1:0]             priors_on,      // outer iteration above 0
  output logic [1:0][15:0]       noise_var,
  output logic [1:0][15:0]       damping_slot,

  // SCALAR UNITS
  output logic [1:0]             scalar_start,
  output logic [1:0]             scalar_after_y, // sums of a pass Y, else of a pass X
  input  logic [1:0]             scalar_done,

  // GRANTS
  output logic                   solve_held,
  output logic                   solve_slot,
  output logic                   mm_held,
  output logic                   mm_slot,
  output logic                   out_held,
  output logic                   out_slot,
  input  logic                   llr_drained,

  // STATUS
  input  logic [15:0]            damping,
  output logic [1:0]             slot_busy,
  output logic [1:0]             slot_wait,
  output logic [1:0][2:0]        slot_state,
  output logic [1:0]             iter_valid,
  output logic [1:0][23:0]       iter_cycles
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_LOAD,
    PHASE_PEND,   // next pass chosen, waiting for its grant or the scalar unit
    PHASE_RUN,
    PHASE_WAIT    // LLR set sent, waiting for priors
  } phase_t;

  localparam logic [1:0] CMD_START  = 2'd0;
  localparam logic [1:0] CMD_PRIORS = 2'd1;
  localparam logic [23:0] CYCLES_MAX = '1;

  // Sizes whose transform has a middle stage pair, hence passes I and F
  function automatic logic three_pairs_of(input logic [10:0] m);
    case (m)
      11'd216, 11'd288, 11'd324, 11'd360, 11'd384, 11'd432, 11'd480, 11'd540,
      11'd576, 11'd600, 11'd648, 11'd720, 11'd768, 11'd864, 11'd900, 11'd960,
      11'd972, 11'd1080, 11'd1152, 11'd1200, 11'd1296, 11'd1440, 11'd1500,
      11'd1536:
        three_pairs_of = 1'b1;
      default:
        three_pairs_of = 1'b0;
    endcase
  endfunction

  // Pass YFINAL of most sizes is about as long as pass Y. These sizes leave
  // idle cycles in it, and their figures are measured lengths rounded up.
  function automatic logic [11:0] final_len_of(input logic [10:0] m);
    case (m)
      11'd576:  final_len_of = 12'd780;
      11'd648:  final_len_of = 12'd920;
      11'd972:  final_len_of = 12'd1300;
      11'd1152: final_len_of = 12'd1285;
      11'd1296: final_len_of = 12'd1715;
      default:  final_len_of = 12'(m[10:1]) + 12'd78;
    endcase
  endfunction

  // SLOT REGISTERS
  phase_t [1:0]      phase;
  pass_kind_t [1:0]  next_kind;
  // The scheduler's own logic reads copies of pass_kind and size_m, which
  // keeps the slot engines' fanout of those outputs off its paths.
  pass_kind_t [1:0]  run_kind;
  logic [1:0][10:0]  slot_size;
  logic [1:0]        three_pairs;
  logic [1:0][2:0]   inner_last;
  logic [1:0][2:0]   outer_last;
  logic [1:0][2:0]   inner_index;
  logic [1:0][2:0]   outer_index;
  logic [1:0]        repeat_y;
  logic [1:0]        scalar_busy;
  logic [1:0]        out_done_seen;
  logic [1:0]        measuring;
  logic [1:0][23:0]  cycle_count;
  logic              slot0_first;

  // COMMAND DECODE
  logic [1:0] start_cmd;
  logic [1:0] priors_cmd;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      start_cmd[s] = cmd_valid && cmd_data[47:46] == CMD_START && cmd_data[45] == 1'(s);
      priors_cmd[s] = cmd_valid && cmd_data[47:46] == CMD_PRIORS && cmd_data[45] == 1'(s);
    end
  end

  // REQUESTS, GRANTS AND RELEASES
  logic [1:0] ready;
  logic [1:0] want_solve;
  logic [1:0] want_mm;
  logic [1:0] want_out;
  logic [1:0] free_run;
  logic [1:0] first;

  logic [1:0] scalar_ready;
  logic [1:0] smaller;      // the slot's allocation has fewer tones than the other's
  logic [1:0] yield_solve;  // the slot lets the smaller slot's pass X go first
  logic [1:0] yield_mm;     // the slot lets the smaller slot's pass Y go first
  logic [1:0] solve_fits;   // the slot's first pass X fits beside the other slot
  logic [1:0] y_fits;       // the slot's repeated pass Y fits
  logic [1:0] final_fits;   // the slot's pass YFINAL fits
  logic [1:0] solve_free;
  logic [1:0] mm_free;
  logic [1:0] in_final;     // in pass YFINAL or waiting for it
  logic [1:0] final_clear;  // the other slot's pass YFINAL ends before the slot's first pass Y
  logic [1:0] last_inner;
  logic [1:0] last_outer;
  logic [1:0] out_end;
  logic       solve_release;
  logic       mm_release;
  logic       out_release;
  logic [1:0] grant_solve;
  logic [1:0] grant_mm;
  logic [1:0] grant_out;
  logic [1:0] begin_pass;
  logic [1:0] began;        // the slot began a pass in the cycle before

  // HOLDS
  // Outside its measured iterations a slot asks for a shared pipeline only
  // when the grant makes the other slot wait in none of its measured
  // iterations. This holds the first pass X and the repeated pass Y of each
  // outer iteration, and pass YFINAL. Such a pass fits when it ends before
  // the other slot next asks for the pipeline, and a first pass X must also
  // leave the slot's pass Y after it clear of the other slot's. A request
  // raised while the other slot's pass holds the pipeline is granted right
  // behind that pass. Two slots of one size then run in opposite phase
  // (Engine control, section Grants).
  // Pass YFINAL waits until the measured iterations of a slot with fewer than
  // half as many tones end, since it never fits between that slot's passes.
  // A first pass X waits while the other slot waits for pass YFINAL, or its
  // pass YFINAL would still hold moment matching when the slot's pass Y asks
  // for it.
  // A held pass may start up to SPARE cycles before it fits, unless both
  // slots hold 1,536 tones, whose budget has no such margin. The other
  // slot's iteration then waits up to that long, which beside a slot of the
  // same size saves a whole iteration of waiting for opposite phase.
  // The decisions are registered, so in the cycle after the other slot
  // begins a pass they still read its state from before. No held pass is
  // granted in that cycle.

  always_comb begin
    first[0] = slot0_first;
    first[1] = !slot0_first;
    for (int s = 0; s < 2; s++) begin
      smaller[s] = slot_size[s] < slot_size[1-s];
    end
    for (int s = 0; s < 2; s++) begin
      in_final[s] = (phase[s] == PHASE_RUN && run_kind[s] == PASS_YFINAL) ||
                    (phase[s] == PHASE_PEND && next_kind[s] == PASS_YFINAL);
    end
    for (int s = 0; s < 2; s++) begin
      ready[s] = phase[s] == PHASE_PEND;
      scalar_ready[s] = !scalar_busy[s] || scalar_done[s];
    end
    for (int s = 0; s < 2; s++) begin
      solve_free[s] = measuring[s] ||
                      (solve_fits[s] && final_clear[s] && !began[1-s] &&
                       !(ready[1-s] && next_kind[1-s] == PASS_YFINAL));
      if (next_kind[s] == PASS_YFINAL) begin
        mm_free[s] = final_fits[s] && !began[1-s] &&
                     !(measuring[1-s] && slot_size[1-s] < {1'b0, slot_size[s][10:1]});
      end else begin
        mm_free[s] = measuring[s] || (y_fits[s] && !began[1-s]);
      end
      want_solve[s] = ready[s] && scalar_ready[s] && next_kind[s] == PASS_X && solve_free[s] && !yield_solve[s];
      want_mm[s] = ready[s] && scalar_ready[s] && (next_kind[s] == PASS_Y || next_kind[s] == PASS_YFINAL) &&
                   mm_free[s] && !yield_mm[s];
      want_out[s] = ready[s] && next_kind[s] == PASS_OUT;
      free_run[s] = ready[s] && (next_kind[s] == PASS_I || next_kind[s] == PASS_F);
    end
  end

  // YIELDS
  // A slot that wants a shared pipeline lets the smaller slot take it first
  // when the smaller slot will want it before the end of the larger slot's
  // pass and the larger slot's wait, added to its waits so far in this
  // iteration, is no longer than the smaller slot's wait would be, added to
  // the smaller slot's waits so far. Without this a smaller slot that misses
  // a grant by a few cycles waits for the larger slot's whole pass twice in
  // each iteration. Pass lengths are estimated from the size: M/2 + 85 cycles
  // for passes X and Y and M/4 + 36 for passes I and F, the lengths of the
  // 1,536-tone passes with their fill and drain. The decision is registered,
  // so it lags the slots' state by one cycle.
  localparam logic [13:0] NEVER = '1;

  logic [1:0][11:0] elapsed;      // cycles since the slot's pass started
  logic [1:0][11:0] waited;       // cycles waiting for a grant in this iteration
  logic [1:0][13:0] half_len;     // estimated cycles of pass X or Y
  logic [1:0][13:0] quarter_len;  // estimated cycles of pass I or F
  pass_kind_t [1:0] kind_now;
  logic [1:0][13:0] len_now;
  logic [1:0][13:0] left;         // estimated cycles left in the running pass
  logic [1:0][13:0] left_count;   // left of a running pass, counted down
  logic [1:0][11:0] elapsed_next;
  logic [1:0][13:0] to_solve;     // estimated cycles until the slot wants the solve
  logic [1:0][13:0] to_mm;        // estimated cycles until the slot wants moment matching
  logic [1:0]       solve_cheaper;
  logic [1:0]       mm_cheaper;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      half_len[s] = 14'(slot_size[s][10:1]) + 14'd85;
      quarter_len[s] = 14'(slot_size[s][10:2]) + 14'd36;
      // The pass running, or the pass waiting to start.
      kind_now[s] = phase[s] == PHASE_RUN ? run_kind[s] : next_kind[s];
      len_now[s] = (kind_now[s] == PASS_I || kind_now[s] == PASS_F) ? quarter_len[s] : half_len[s];
      left[s] = phase[s] == PHASE_RUN ? left_count[s] : len_now[s];
      to_solve[s] = NEVER;
      to_mm[s] = NEVER;
      if (measuring[s] && (phase[s] == PHASE_RUN || phase[s] == PHASE_PEND)) begin
        if (phase[s] == PHASE_PEND && kind_now[s] == PASS_X) begin
          to_solve[s] = '0;
        end else if (kind_now[s] == PASS_F || (kind_now[s] == PASS_Y && !three_pairs[s])) begin
          to_solve[s] = left[s];
        end else if (kind_now[s] == PASS_Y) begin
          to_solve[s] = left[s] + quarter_len[s];
        end
        if (phase[s] == PHASE_PEND && kind_now[s] == PASS_Y) begin
          to_mm[s] = '0;
        end else if (!last_inner[s] && (kind_now[s] == PASS_I || (kind_now[s] == PASS_X && !three_pairs[s]))) begin
          to_mm[s] = left[s];
        end else if (!last_inner[s] && kind_now[s] == PASS_X) begin
          to_mm[s] = left[s] + quarter_len[s];
        end
      end
    end
    for (int s = 0; s < 2; s++) begin
      solve_cheaper[s] = 15'(waited[s]) + 15'(to_solve[1-s]) + 15'(to_solve[1-s]) + 15'(half_len[1-s]) <=
                         15'(waited[1-s]) + 15'(half_len[s]);
      mm_cheaper[s] = 15'(waited[s]) + 15'(to_mm[1-s]) + 15'(to_mm[1-s]) + 15'(half_len[1-s]) <=
                      15'(waited[1-s]) + 15'(half_len[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      elapsed <= '0;
      waited <= '0;
      yield_solve <= '0;
      yield_mm <= '0;
      began <= '0;
    end else begin
      began <= begin_pass;
      for (int s = 0; s < 2; s++) begin
        if (pass_start[s]) begin
          elapsed[s] <= 12'd1;
        end else if (elapsed[s] != '1) begin
          elapsed[s] <= elapsed[s] + 12'd1;
        end
        if (grant_solve[s]) begin
          waited[s] <= '0;
        end else if (ready[s] && next_kind[s] != PASS_OUT && !begin_pass[s] && waited[s] != '1) begin
          waited[s] <= waited[s] + 12'd1;
        end
        yield_solve[s] <= smaller[1-s] && to_solve[1-s] != NEVER && solve_cheaper[s];
        yield_mm[s] <= smaller[1-s] && to_mm[1-s] != NEVER && mm_cheaper[s];
      end
    end
  end

  // PASS LENGTHS FOR THE HOLDS
  // The holds compare measured lengths, because at one size passes X, Y and
  // YFINAL differ by up to 40 cycles. Each slot keeps the length of its last
  // pass of each kind and starts from upper bounds, so that a slot's first
  // passes are not taken for shorter than they are. first_y_wait is a lower
  // bound for the same reason.
  logic [1:0][11:0] x_len;
  logic [1:0][11:0] y_len;
  logic [1:0][11:0] i_len;        // passes I and F
  logic [1:0][11:0] final_len;
  logic [1:0][13:0] i_after;      // pass I after a pass X or Y, if any
  logic [1:0][13:0] iy_len;       // passes I, if any, and Y after a pass X
  logic [1:0][13:0] yi_len;       // passes Y and F
  logic [1:0][13:0] xi_len;       // passes X and I
  logic [1:0][11:0] run_left;     // cycles left in the running or pending pass
  logic [1:0][11:0] run_count;    // run_left of a running pass, counted down
  logic [1:0][13:0] solve_after;  // cycles from the end of run_left until the slot wants the solve
  logic [1:0][13:0] mm_after;     // the same for moment matching
  logic [1:0][13:0] end_after;    // the same for the end of the slot's next pass Y
  logic [1:0]       solve_now;    // waiting for the solve
  logic [1:0]       mm_now;       // waiting for moment matching
  logic [1:0]       solve_never;  // no request in its measured iterations
  logic [1:0]       mm_never;
  logic [1:0]       end_never;
  logic [1:0][13:0] own_len;      // length of the slot's running or pending pass
  logic [1:0][13:0] first_y_wait; // fewest cycles from a first pass X to the slot's pass Y

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      case (kind_now[s])
        PASS_X:      own_len[s] = 14'(x_len[s]);
        PASS_Y:      own_len[s] = 14'(y_len[s]);
        PASS_YFINAL: own_len[s] = 14'(final_len[s]);
        default:     own_len[s] = 14'(i_len[s]);
      endcase
      run_left[s] = phase[s] == PHASE_RUN ? run_count[s] : 12'(own_len[s]);
      solve_after[s] = '0;
      mm_after[s] = '0;
      end_after[s] = '0;
      solve_now[s] = 1'b0;
      mm_now[s] = 1'b0;
      solve_never[s] = 1'b1;
      mm_never[s] = 1'b1;
      end_never[s] = 1'b1;
      first_y_wait[s] = 14'(slot_size[s][10:1]) + 14'd66;
      if (three_pairs[s]) begin
        first_y_wait[s] = first_y_wait[s] + 14'(slot_size[s][10:2]) + 14'd30;
      end
      if (measuring[s] && (phase[s] == PHASE_RUN || phase[s] == PHASE_PEND)) begin
        case (kind_now[s])
          PASS_X: begin
            if (phase[s] == PHASE_PEND) begin
              solve_now[s] = 1'b1;
              solve_never[s] = 1'b0;
            end
            if (!last_inner[s]) begin
              mm_never[s] = 1'b0;
              mm_after[s] = i_after[s];
              end_never[s] = 1'b0;
              end_after[s] = iy_len[s];
            end
          end
          PASS_I: begin
            if (!last_inner[s]) begin
              mm_never[s] = 1'b0;
              end_never[s] = 1'b0;
              end_after[s] = 14'(y_len[s]);
              solve_never[s] = 1'b0;
              solve_after[s] = yi_len[s];
            end
          end
          PASS_Y: begin
            if (phase[s] == PHASE_PEND) begin
              mm_now[s] = 1'b1;
              mm_never[s] = 1'b0;
            end
            end_never[s] = 1'b0;
            solve_never[s] = 1'b0;
            solve_after[s] = i_after[s];
          end
          PASS_F: begin
            solve_never[s] = 1'b0;
            if (!last_inner[s]) begin
              mm_never[s] = 1'b0;
              mm_after[s] = xi_len[s];
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // The counts of cycles left are registered, which keeps the compare and
  // subtract off the paths into the holds and yields. In the cycle a pass
  // starts, elapsed still holds the last pass's count, and left follows it.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      elapsed_next[s] = elapsed[s] != '1 ? elapsed[s] + 12'd1 : elapsed[s];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      left_count <= '0;
      run_count <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (begin_pass[s]) begin
          left_count[s] <= 14'(elapsed_next[s]) >= len_now[s] ? 14'd0 : len_now[s] - 14'(elapsed_next[s]);
          run_count[s] <= own_len[s][11:0];
        end else begin
          if (pass_start[s]) begin
            left_count[s] <= len_now[s] == '0 ? 14'd0 : len_now[s] - 14'd1;
          end else if (left_count[s] != '0) begin
            left_count[s] <= left_count[s] - 14'd1;
          end
          if (run_count[s] != '0) begin
            run_count[s] <= run_count[s] - 12'd1;
          end
        end
      end
    end
  end

  // HOLD DECISIONS
  localparam logic [11:0] SPARE = 12'd150;

  logic [1:0][15:0] solve_room;   // the other slot's solve gap beyond the bound
  logic [1:0][15:0] pair_room;
  logic [1:0][15:0] y_room;
  logic [1:0][15:0] final_room;
  logic [1:0][15:0] end_room;     // bound beyond the end of the other slot's pass Y
  logic [1:0]       solve_ok;
  logic [1:0]       pair_ok;
  logic [1:0]       y_ok;
  logic [1:0]       final_ok;
  logic [1:0]       end_ok;
  logic [1:0][13:0] pair_len;     // passes X, I if any, and Y
  logic [1:0][11:0] spare;        // cycles a hold may cost the other slot
  logic [1:0][13:0] solve_need;   // least solve gap for a first pass X
  logic [1:0][13:0] pair_need;    // least moment-matching gap for a first pass X and its pass Y
  logic [1:0][13:0] y_need;       // least moment-matching gap for a repeated pass Y
  logic [1:0][13:0] final_need;   // least moment-matching gap for pass YFINAL
  logic [1:0][13:0] y_limit;      // latest end of the other slot's pass Y
  logic [1:0][13:0] clear_need;   // most cycles left in the other slot's pass YFINAL

  // A gap is run_left plus the term of the pass. It is zero while the slot
  // waits for the pipeline, and has no end outside the slot's measured
  // iterations. Each compare is folded into one three-input sum, which keeps
  // a single carry chain in front of the decisions. The gaps are not
  // registered ahead of the compares, because a gap one cycle old still has
  // no end just after the other slot's first pass X starts, and would let a
  // pass YFINAL in ahead of that slot's pass Y.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      solve_room[s] = 16'(run_left[1-s]) + 16'(solve_after[1-s]) - 16'(solve_need[s]);
      pair_room[s] = 16'(run_left[1-s]) + 16'(mm_after[1-s]) - 16'(pair_need[s]);
      y_room[s] = 16'(run_left[1-s]) + 16'(mm_after[1-s]) - 16'(y_need[s]);
      final_room[s] = 16'(run_left[1-s]) + 16'(mm_after[1-s]) - 16'(final_need[s]);
      end_room[s] = 16'(y_limit[s]) - 16'(run_left[1-s]) - 16'(end_after[1-s]);
      solve_ok[s] = solve_never[1-s] || (!solve_now[1-s] && !solve_room[s][15]);
      pair_ok[s] = mm_never[1-s] || (!mm_now[1-s] && !pair_room[s][15]);
      y_ok[s] = mm_never[1-s] || (!mm_now[1-s] && !y_room[s][15]);
      final_ok[s] = mm_never[1-s] || (!mm_now[1-s] && !final_room[s][15]);
      end_ok[s] = !end_never[1-s] && !end_room[s][15];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      x_len <= '0;
      y_len <= '0;
      i_len <= '0;
      final_len <= '0;
      solve_fits <= '0;
      final_clear <= '0;
      y_fits <= '0;
      final_fits <= '0;
      i_after <= '0;
      iy_len <= '0;
      yi_len <= '0;
      xi_len <= '0;
      pair_len <= '0;
      spare <= '0;
      solve_need <= '0;
      pair_need <= '0;
      y_need <= '0;
      final_need <= '0;
      y_limit <= '0;
      clear_need <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (start_cmd[s] && phase[s] == PHASE_IDLE) begin
          x_len[s] <= 12'(cmd_data[10:1]) + 12'd112;
          y_len[s] <= 12'(cmd_data[10:1]) + 12'd104;
          i_len[s] <= 12'(cmd_data[10:2]) + 12'd40;
          final_len[s] <= final_len_of(cmd_data[10:0]);
        end else if (phase[s] == PHASE_RUN && pass_done[s]) begin
          case (run_kind[s])
            PASS_X:      x_len[s] <= elapsed[s];
            PASS_Y:      y_len[s] <= elapsed[s];
            PASS_I:      i_len[s] <= elapsed[s];
            PASS_F:      i_len[s] <= elapsed[s];
            PASS_YFINAL: final_len[s] <= elapsed[s];
            default: begin
            end
          endcase
        end

        // length sums
        i_after[s] <= three_pairs[s] ? 14'(i_len[s]) : 14'd0;
        iy_len[s] <= (three_pairs[s] ? 14'(i_len[s]) : 14'd0) + 14'(y_len[s]);
        yi_len[s] <= 14'(y_len[s]) + 14'(i_len[s]);
        xi_len[s] <= 14'(x_len[s]) + 14'(i_len[s]);
        pair_len[s] <= 14'(x_len[s]) + iy_len[s];

        // bounds
        spare[s] <= slot_size[s] == 11'd1536 && slot_size[1-s] == 11'd1536 ? 12'd0 : SPARE;
        solve_need[s] <= x_len[s] > spare[s] ? 14'(x_len[s] - spare[s]) : 14'd1;
        pair_need[s] <= pair_len[s] > 14'(spare[s]) ? pair_len[s] - 14'(spare[s]) : 14'd1;
        y_need[s] <= y_len[s] > spare[s] ? 14'(y_len[s] - spare[s]) : 14'd1;
        final_need[s] <= final_len[s] > spare[s] ? 14'(final_len[s] - spare[s]) : 14'd1;
        y_limit[s] <= first_y_wait[s] + 14'(spare[s]);
        clear_need[s] <= 14'(x_len[s]) + i_after[s];

        // decisions
        final_clear[s] <= !in_final[1-s] || 14'(run_left[1-s]) <= clear_need[s];
        solve_fits[s] <= solve_ok[s] && (end_ok[s] || pair_ok[s]);
        y_fits[s] <= y_ok[s];
        final_fits[s] <= final_ok[s];
      end
    end
  end

  // RELEASES

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      out_end[s] = phase[s] == PHASE_RUN && run_kind[s] == PASS_OUT && out_done_seen[s] && llr_drained;
    end
    solve_release = solve_held && pass_done[solve_slot];
    mm_release = mm_held && pass_done[mm_slot];
    out_release = out_held && out_end[out_slot];
  end

  // ARBITRATION

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      grant_solve[s] = (!solve_held || solve_release) && want_solve[s] && (!want_solve[1-s] || first[s]);
      grant_mm[s] = (!mm_held || mm_release) && want_mm[s] && (!want_mm[1-s] || first[s]);
      grant_out[s] = (!out_held || out_release) && want_out[s] && (!want_out[1-s] || first[s]);
      begin_pass[s] = grant_solve[s] || grant_mm[s] || grant_out[s] || free_run[s];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      solve_held <= 1'b0;
      solve_slot <= 1'b0;
      mm_held <= 1'b0;
      mm_slot <= 1'b0;
      out_held <= 1'b0;
      out_slot <= 1'b0;
      slot0_first <= 1'b1;
    end else begin
      if (|grant_solve) begin
        solve_held <= 1'b1;
        solve_slot <= grant_solve[1];
      end else if (solve_release) begin
        solve_held <= 1'b0;
      end

      if (|grant_mm) begin
        mm_held <= 1'b1;
        mm_slot <= grant_mm[1];
      end else if (mm_release) begin
        mm_held <= 1'b0;
      end

      if (|grant_out) begin
        out_held <= 1'b1;
        out_slot <= grant_out[1];
      end else if (out_release) begin
        out_held <= 1'b0;
      end

      slot0_first <= slot_size[0] <= slot_size[1];
    end
  end

  // PASS SEQUENCE

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      last_inner[s] = inner_index[s] == inner_last[s];
      last_outer[s] = outer_index[s] == outer_last[s];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= {PHASE_IDLE, PHASE_IDLE};
      next_kind <= {PASS_LOAD, PASS_LOAD};
      pass_kind <= {PASS_LOAD, PASS_LOAD};
      run_kind <= {PASS_LOAD, PASS_LOAD};
      slot_size <= '0;
      pass_start <= '0;
      size_m <= '0;
      three_pairs <= '0;
      inner_last <= '0;
      outer_last <= '0;
      inner_index <= '0;
      outer_index <= '0;
      repeat_y <= '0;
      noise_var <= '0;
      damping_slot <= '0;
      scalar_start <= '0;
      scalar_after_y <= '0;
      scalar_busy <= '0;
      out_done_seen <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        pass_start[s] <= 1'b0;
        scalar_start[s] <= 1'b0;

        if (scalar_done[s]) begin
          scalar_busy[s] <= 1'b0;
        end

        case (phase[s])
          PHASE_IDLE: begin
            if (start_cmd[s]) begin
              size_m[s] <= cmd_data[10:0];
              slot_size[s] <= cmd_data[10:0];
              three_pairs[s] <= three_pairs_of(cmd_data[10:0]);
              inner_last[s] <= cmd_data[13:11];
              outer_last[s] <= cmd_data[16:14];
              noise_var[s] <= cmd_data[32:17];
              inner_index[s] <= '0;
              outer_index[s] <= '0;
              repeat_y[s] <= 1'b0;
              pass_kind[s] <= PASS_LOAD;
              run_kind[s] <= PASS_LOAD;
              pass_start[s] <= 1'b1;
              phase[s] <= PHASE_LOAD;
            end
          end

          PHASE_LOAD: begin
            if (pass_done[s]) begin
              next_kind[s] <= PASS_X;
              phase[s] <= PHASE_PEND;
            end
          end

          PHASE_PEND: begin
            if (begin_pass[s]) begin
              pass_kind[s] <= next_kind[s];
              run_kind[s] <= next_kind[s];
              pass_start[s] <= 1'b1;
              out_done_seen[s] <= 1'b0;
              phase[s] <= PHASE_RUN;
              if (next_kind[s] == PASS_Y || next_kind[s] == PASS_YFINAL) begin
                damping_slot[s] <= damping;
              end
            end
          end

          PHASE_RUN: begin
            case (run_kind[s])
              PASS_X: begin
                if (pass_done[s]) begin
                  scalar_start[s] <= 1'b1;
                  scalar_after_y[s] <= 1'b0;
                  scalar_busy[s] <= 1'b1;
                  if (three_pairs[s]) begin
                    next_kind[s] <= PASS_I;
                  end else if (last_inner[s]) begin
                    next_kind[s] <= PASS_YFINAL;
                  end else begin
                    next_kind[s] <= PASS_Y;
                  end
                  phase[s] <= PHASE_PEND;
                end
              end

              PASS_I: begin
                if (pass_done[s]) begin
                  next_kind[s] <= last_inner[s] ? PASS_YFINAL : PASS_Y;
                  phase[s] <= PHASE_PEND;
                end
              end

              PASS_Y: begin
                if (pass_done[s]) begin
                  scalar_start[s] <= 1'b1;
                  scalar_after_y[s] <= 1'b1;
                  scalar_busy[s] <= 1'b1;
                  repeat_y[s] <= 1'b0;
                  if (!repeat_y[s]) begin
                    inner_index[s] <= inner_index[s] + 3'd1;
                  end
                  next_kind[s] <= three_pairs[s] ? PASS_F : PASS_X;
                  phase[s] <= PHASE_PEND;
                end
              end

              PASS_F: begin
                if (pass_done[s]) begin
                  next_kind[s] <= PASS_X;
                  phase[s] <= PHASE_PEND;
                end
              end

              PASS_YFINAL: begin
                if (pass_done[s]) begin
                  next_kind[s] <= PASS_OUT;
                  phase[s] <= PHASE_PEND;
                end
              end

              PASS_OUT: begin
                if (pass_done[s]) begin
                  out_done_seen[s] <= 1'b1;
                end
                if (out_end[s]) begin
                  phase[s] <= last_outer[s] ? PHASE_IDLE : PHASE_WAIT;
                end
              end

              default: begin
                phase[s] <= PHASE_IDLE;
              end
            endcase
          end

          PHASE_WAIT: begin
            if (priors_cmd[s]) begin
              outer_index[s] <= outer_index[s] + 3'd1;
              inner_index[s] <= '0;
              repeat_y[s] <= 1'b1;
              next_kind[s] <= PASS_Y;
              phase[s] <= PHASE_PEND;
            end
          end

          default: begin
            phase[s] <= PHASE_IDLE;
          end
        endcase
      end
    end
  end

  // ITERATION TIMING
  // The count is 1 in the cycle a pass X starts, so at the next grant of pass X
  // it equals the span between the two starts.
  always_ff @(posedge clk) begin
    if (rst) begin
      measuring <= '0;
      cycle_count <= '0;
      iter_valid <= '0;
      iter_cycles <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        iter_valid[s] <= 1'b0;

        if (cycle_count[s] != CYCLES_MAX) begin
          cycle_count[s] <= cycle_count[s] + 24'd1;
        end

        if (grant_solve[s]) begin
          measuring[s] <= 1'b1;
          cycle_count[s] <= 24'd1;
          if (measuring[s]) begin
            iter_valid[s] <= 1'b1;
            iter_cycles[s] <= cycle_count[s];
          end
        end else if (grant_mm[s] && next_kind[s] == PASS_YFINAL) begin
          measuring[s] <= 1'b0;
        end
      end
    end
  end

  // SLOT OUTPUTS
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      loading[s] = phase[s] == PHASE_LOAD;
      priors_on[s] = outer_index[s] != 3'd0;
      slot_busy[s] = phase[s] != PHASE_IDLE;
      slot_wait[s] = phase[s] == PHASE_WAIT;
      case (phase[s])
        PHASE_IDLE: slot_state[s] = 3'd0;
        PHASE_LOAD: slot_state[s] = 3'd1;
        PHASE_PEND: slot_state[s] = next_kind[s] == PASS_OUT ? 3'd3 : 3'd2;
        PHASE_RUN:  slot_state[s] = run_kind[s] == PASS_OUT ? 3'd3 : 3'd2;
        default:    slot_state[s] = 3'd4;
      endcase
    end
  end

endmodule
