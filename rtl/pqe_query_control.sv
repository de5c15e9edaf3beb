module pqe_query_control
  import pqe_pkg::*;
(
  input  logic clock,
  input  logic reset_n,

  input  logic start,
  input  logic abort,
  input  logic clear_start_error,
  input  logic [VERTEX_BITS-1:0] source,
  input  logic [VERTEX_BITS-1:0] target,

  output logic busy,
  output logic core_ready,
  output logic clock_enable,
  output logic start_error,
  output logic [2:0] result,
  output logic [6:0] hops,
  output logic [6:0] forward_levels,
  output logic [6:0] reverse_levels,
  output logic [31:0] search_probes,
  output logic [31:0] search_cycles,
  output logic [31:0] sustained_probes,
  output logic [31:0] sustained_cycles,

  output logic [SLICES-1:0] ctrl_valid,
  output logic [1:0] ctrl_command,
  output logic ctrl_side,
  output logic [SLICES-1:0][VERTEX_BITS-1:0] ctrl_vertex,
  input  logic [SLICES-1:0] stat_done,
  input  logic [SLICES-1:0][COUNT_BITS-1:0] stat_count,
  input  logic [SLICES-1:0] stat_overflow,
  input  logic [SLICES-1:0] stat_meet_valid,
  input  logic [SLICES-1:0][VERTEX_BITS-1:0] stat_meet_vertex,
  input  logic [SLICES-1:0] stat_idle,

  input  logic [SLICES-1:0] probe_entered,
  input  logic crossbar_empty,

  output logic walk_start,
  output logic walk_abort,
  output logic [6:0] walk_forward_levels,
  output logic [6:0] walk_reverse_levels,
  output logic [VERTEX_BITS-1:0] walk_vertex,
  input  logic walk_busy,
  input  logic walk_done
);

  localparam int LEVEL_BITS = 7;
  localparam int FRONTIER_BITS = COUNT_BITS + 3;
  localparam int WAKE_CYCLES = 16;
  localparam int SUM_CYCLES = 1;
  localparam int SETTLE_CYCLES = 4;
  localparam int SUSTAINED_LEVEL_PROBES = 1024;

  localparam logic [2:0] RESULT_PATH = 3'd1;
  localparam logic [2:0] RESULT_NO_PATH = 3'd2;
  localparam logic [2:0] RESULT_TOO_LONG = 3'd3;
  localparam logic [2:0] RESULT_OVERFLOW = 3'd4;
  localparam logic [2:0] RESULT_ABORTED = 3'd5;

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_PREPARE,
    STATE_CLEAR,
    STATE_SEED,
    STATE_EXPAND,
    STATE_SUM,
    STATE_WALK,
    STATE_SETTLE
  } state_t;

  state_t state;
  state_t state_next;

  // wake-up after reset
  logic [4:0] wake_count;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      wake_count <= '0;
    end else if (wake_count != 5'(WAKE_CYCLES)) begin
      wake_count <= wake_count + 1'b1;
    end
  end

  assign core_ready = (wake_count == 5'(WAKE_CYCLES));

  // busy and clock enable
  assign busy = (state != STATE_IDLE) || !(&stat_idle) || !crossbar_empty || walk_busy;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      clock_enable <= 1'b1;
    end else begin
      clock_enable <= busy || !core_ready;
    end
  end

  // query registers
  logic [VERTEX_BITS-1:0] query_source;
  logic [VERTEX_BITS-1:0] query_target;
  logic abort_pending;
  logic stop_sent;
  logic seed_side;
  logic expanding;
  logic expand_side;
  logic [SLICES-1:0] done_mask;
  logic overflow_seen;
  logic meet_found;
  logic [VERTEX_BITS-1:0] meet_vertex;
  logic [LEVEL_BITS-1:0] level_forward;
  logic [LEVEL_BITS-1:0] level_reverse;
  logic [LEVEL_BITS-1:0] level_total;
  logic [FRONTIER_BITS-1:0] frontier_forward;
  logic [FRONTIER_BITS-1:0] frontier_reverse;
  logic [1:0] sum_wait;
  logic [2:0] settle_wait;

  logic command_complete;
  logic command_side_done;
  logic [FRONTIER_BITS-1:0] total_sum;
  logic [FRONTIER_BITS-1:0] next_forward;
  logic [FRONTIER_BITS-1:0] next_reverse;
  logic chosen_side;
  logic frontier_empty;

  assign command_complete = &(done_mask | stat_done);
  assign command_side_done = expanding ? expand_side : seed_side;

  // the side choice reads the new total before it is stored
  assign next_forward = command_side_done ? frontier_forward : total_sum;
  assign next_reverse = command_side_done ? total_sum : frontier_reverse;
  assign chosen_side = (next_reverse < next_forward);
  assign frontier_empty = (next_forward == '0) || (next_reverse == '0);

  // sequencing
  logic accept;
  logic issue;
  logic [SLICES-1:0] issue_targets;
  logic [1:0] issue_command;
  logic issue_side;
  logic [VERTEX_BITS-1:0] issue_vertex;
  logic send_stop;
  logic finish;
  logic [2:0] finish_result;
  logic launch_walk;

  always_comb begin
    state_next = state;
    accept = 1'b0;
    issue = 1'b0;
    issue_targets = '1;
    issue_command = COMMAND_CLEAR;
    issue_side = 1'b0;
    issue_vertex = '0;
    send_stop = 1'b0;
    finish = 1'b0;
    finish_result = RESULT_ABORTED;
    launch_walk = 1'b0;

    case (state)
      STATE_IDLE: begin
        if (start && !busy) begin
          accept = 1'b1;
          state_next = STATE_PREPARE;
        end
      end

      // one spare cycle so that the slice trunk gate is open before the first command
      STATE_PREPARE: begin
        issue = 1'b1;
        state_next = STATE_CLEAR;
      end

      STATE_CLEAR: begin
        if (command_complete) begin
          if (abort_pending) begin
            finish = 1'b1;
          end else begin
            issue = 1'b1;
            issue_targets = SLICES'(1) << query_source[2:0];
            issue_command = COMMAND_SEED;
            issue_side = 1'b0;
            issue_vertex = query_source;
            state_next = STATE_SEED;
          end
        end
      end

      STATE_SEED: begin
        if (command_complete) begin
          state_next = STATE_SUM;
        end
      end

      STATE_EXPAND: begin
        if (command_complete) begin
          state_next = STATE_SUM;
        end else if (abort_pending && !stop_sent) begin
          send_stop = 1'b1;
        end
      end

      STATE_SUM: begin
        if (sum_wait != '0) begin
          state_next = STATE_SUM;
        end else if (abort_pending) begin
          finish = 1'b1;
        end else if (meet_found) begin
          launch_walk = 1'b1;
          state_next = STATE_WALK;
        end else if (expanding && overflow_seen) begin
          finish = 1'b1;
          finish_result = RESULT_OVERFLOW;
        end else if (!expanding && !seed_side) begin
          issue = 1'b1;
          issue_targets = SLICES'(1) << query_target[2:0];
          issue_command = COMMAND_SEED;
          issue_side = 1'b1;
          issue_vertex = query_target;
          state_next = STATE_SEED;
        end else if (frontier_empty) begin
          finish = 1'b1;
          finish_result = RESULT_NO_PATH;
        end else if (level_total == LEVEL_BITS'(MAX_HOPS)) begin
          finish = 1'b1;
          finish_result = RESULT_TOO_LONG;
        end else begin
          issue = 1'b1;
          issue_command = COMMAND_EXPAND;
          issue_side = chosen_side;
          state_next = STATE_EXPAND;
        end
      end

      STATE_WALK: begin
        if (walk_done) begin
          finish = 1'b1;
          finish_result = abort_pending ? RESULT_ABORTED : RESULT_PATH;
        end
      end

      STATE_SETTLE: begin
        if (settle_wait == '0) begin
          state_next = STATE_IDLE;
        end
      end

      default: begin
        state_next = STATE_IDLE;
      end
    endcase

    if (finish) begin
      state_next = STATE_SETTLE;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
    end else begin
      state <= state_next;
    end
  end

  // commands to the slices
  logic [SLICES-1:0] command_valid;
  logic [1:0] command;
  logic command_side;
  logic [VERTEX_BITS-1:0] command_vertex;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      command_valid <= '0;
      command <= COMMAND_CLEAR;
      command_side <= 1'b0;
      command_vertex <= '0;
    end else if (issue) begin
      command_valid <= issue_targets;
      command <= issue_command;
      command_side <= issue_side;
      command_vertex <= issue_vertex;
    end else if (send_stop) begin
      command_valid <= '1;
      command <= COMMAND_STOP;
    end else begin
      command_valid <= '0;
    end
  end

  // clear tells each slice its own index
  always_comb begin
    ctrl_valid = command_valid;
    ctrl_command = command;
    ctrl_side = command_side;
    for (int s = 0; s < SLICES; s++) begin
      ctrl_vertex[s] = (command == COMMAND_CLEAR) ? VERTEX_BITS'(s) : command_vertex;
    end
  end

  // command progress
  logic [SLICES-1:0] meet_first;
  logic [VERTEX_BITS-1:0] meet_first_vertex;

  always_comb begin
    meet_first = stat_meet_valid & (~stat_meet_valid + 1'b1);
    meet_first_vertex = '0;
    for (int s = 0; s < SLICES; s++) begin
      meet_first_vertex = meet_first_vertex | ({VERTEX_BITS{meet_first[s]}} & stat_meet_vertex[s]);
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      query_source <= '0;
      query_target <= '0;
      abort_pending <= 1'b0;
      stop_sent <= 1'b0;
      seed_side <= 1'b0;
      expanding <= 1'b0;
      expand_side <= 1'b0;
      done_mask <= '1;
      overflow_seen <= 1'b0;
      meet_found <= 1'b0;
      meet_vertex <= '0;
      start_error <= 1'b0;
    end else begin
      if (accept) begin
        query_source <= source;
        query_target <= target;
      end

      if (accept) begin
        abort_pending <= 1'b0;
      end else if (abort && state != STATE_IDLE && state != STATE_SETTLE) begin
        abort_pending <= 1'b1;
      end

      if (start && busy) begin
        start_error <= 1'b1;
      end else if (clear_start_error) begin
        start_error <= 1'b0;
      end

      if (issue) begin
        done_mask <= ~issue_targets;
        stop_sent <= 1'b0;
        overflow_seen <= 1'b0;
        expanding <= (issue_command == COMMAND_EXPAND);
        if (issue_command == COMMAND_SEED) begin
          seed_side <= issue_side;
        end
        if (issue_command == COMMAND_EXPAND) begin
          expand_side <= issue_side;
        end
      end else begin
        done_mask <= done_mask | stat_done;
        if (send_stop) begin
          stop_sent <= 1'b1;
        end
        if (state == STATE_EXPAND) begin
          overflow_seen <= overflow_seen || (|(stat_done & stat_overflow));
        end
      end

      if (accept) begin
        meet_found <= 1'b0;
      end else if ((state == STATE_SEED || state == STATE_EXPAND) && !meet_found && (|stat_meet_valid)) begin
        meet_found <= 1'b1;
        meet_vertex <= meet_first_vertex;
      end
    end
  end

  // frontier totals, held counts summed in one register stage
  logic [SLICES-1:0][COUNT_BITS-1:0] count_hold;
  logic [3:0][COUNT_BITS:0] pair_sum;
  logic [1:0][COUNT_BITS+1:0] quad_sum;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pair_sum[p] = {1'b0, count_hold[2*p]} + {1'b0, count_hold[2*p+1]};
    end
    for (int q = 0; q < 2; q++) begin
      quad_sum[q] = {1'b0, pair_sum[2*q]} + {1'b0, pair_sum[2*q+1]};
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      count_hold <= '0;
      total_sum <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (issue) begin
          count_hold[s] <= '0;
        end else if (stat_done[s]) begin
          count_hold[s] <= stat_count[s];
        end
      end
      total_sum <= {1'b0, quad_sum[0]} + {1'b0, quad_sum[1]};
    end
  end

  // levels and frontiers
  // The level counts step when the level completes, so that they are current
  // in the cycle that decides on the total.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      sum_wait <= '0;
      settle_wait <= '0;
      level_forward <= '0;
      level_reverse <= '0;
      level_total <= '0;
      frontier_forward <= '0;
      frontier_reverse <= '0;
    end else begin
      if (state != STATE_SUM) begin
        sum_wait <= 2'(SUM_CYCLES);
      end else if (sum_wait != '0) begin
        sum_wait <= sum_wait - 1'b1;
      end

      if (finish) begin
        settle_wait <= 3'(SETTLE_CYCLES);
      end else if (settle_wait != '0) begin
        settle_wait <= settle_wait - 1'b1;
      end

      if (accept) begin
        level_forward <= '0;
        level_reverse <= '0;
        level_total <= '0;
        frontier_forward <= '0;
        frontier_reverse <= '0;
      end else begin
        if (state == STATE_EXPAND && command_complete) begin
          level_total <= level_total + 1'b1;
          if (expand_side) begin
            level_reverse <= level_reverse + 1'b1;
          end else begin
            level_forward <= level_forward + 1'b1;
          end
        end
        if (state == STATE_SUM && sum_wait == '0) begin
          frontier_forward <= next_forward;
          frontier_reverse <= next_reverse;
        end
      end
    end
  end

  // path walk
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      walk_start <= 1'b0;
      walk_forward_levels <= '0;
      walk_reverse_levels <= '0;
      walk_vertex <= '0;
    end else begin
      walk_start <= launch_walk;
      if (launch_walk) begin
        walk_forward_levels <= level_forward;
        walk_reverse_levels <= level_reverse;
        walk_vertex <= meet_vertex;
      end
    end
  end

  assign walk_abort = abort_pending;

  // probe and cycle counters, kept in the result registers because those are undefined while busy
  logic [3:0] probe_tally;
  logic [3:0] probe_tally_next;
  logic searching;
  logic [31:0] search_cycle_count;
  logic level_active;
  logic [31:0] level_probe_count;
  logic [31:0] level_cycle_count;
  logic level_sustained;

  always_comb begin
    probe_tally_next = '0;
    for (int s = 0; s < SLICES; s++) begin
      probe_tally_next = probe_tally_next + 4'(probe_entered[s]);
    end
  end

  assign level_sustained = (level_probe_count >= 32'(SUSTAINED_LEVEL_PROBES));

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      probe_tally <= '0;
      searching <= 1'b0;
      search_cycle_count <= '0;
      level_active <= 1'b0;
      level_probe_count <= '0;
      level_cycle_count <= '0;
      search_probes <= '0;
      search_cycles <= '0;
      sustained_probes <= '0;
      sustained_cycles <= '0;
    end else begin
      probe_tally <= probe_tally_next;

      if (accept || finish) begin
        searching <= 1'b0;
      end else if (issue && issue_command == COMMAND_SEED && !issue_side) begin
        searching <= 1'b1;
      end

      if (accept) begin
        search_cycle_count <= '0;
      end else if (searching) begin
        search_cycle_count <= search_cycle_count + 1'b1;
      end

      if (accept) begin
        search_probes <= '0;
      end else if (searching) begin
        search_probes <= search_probes + 32'(probe_tally);
      end

      // the search is timed up to the latest level done
      if (accept) begin
        search_cycles <= '0;
      end else if ((state == STATE_SEED || state == STATE_EXPAND) && command_complete) begin
        search_cycles <= search_cycle_count + 1'b1;
      end

      // a level is timed from its first probe to its level done
      if (issue && issue_command == COMMAND_EXPAND) begin
        level_active <= 1'b0;
        level_probe_count <= '0;
        level_cycle_count <= '0;
      end else if (state == STATE_EXPAND) begin
        level_probe_count <= level_probe_count + 32'(probe_tally);
        if (command_complete) begin
          level_active <= 1'b0;
          if (level_active) begin
            level_cycle_count <= level_cycle_count + 1'b1;
          end
        end else if (level_active) begin
          level_cycle_count <= level_cycle_count + 1'b1;
        end else if (probe_tally != '0) begin
          level_active <= 1'b1;
          level_cycle_count <= 32'd1;
        end
      end

      if (accept) begin
        sustained_probes <= '0;
        sustained_cycles <= '0;
      end else if (state == STATE_SUM && sum_wait == '0 && expanding && level_sustained) begin
        sustained_probes <= sustained_probes + level_probe_count;
        sustained_cycles <= sustained_cycles + level_cycle_count;
      end
    end
  end

  // results of the last query
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      result <= '0;
      hops <= '0;
      forward_levels <= '0;
      reverse_levels <= '0;
    end else if (finish) begin
      result <= finish_result;
      hops <= level_total;
      forward_levels <= level_forward;
      reverse_levels <= level_reverse;
    end
  end

`ifndef SYNTHESIS
  // state is arbitrary until a reset has passed the reset pipeline, whose stages
  // also start arbitrary, so the checks wait for a reset held for four cycles
  logic [2:0] reset_cycles = '0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clock) begin
    if (reset_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 1'b1;
    end
    if (!reset_n && reset_cycles == 3'd3) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clock) disable iff (!reset_n || !reset_seen) !(issue && send_stop));
`endif

endmodule
