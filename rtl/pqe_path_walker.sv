module pqe_path_walker
  import pqe_pkg::*;
(
  input  logic clock,
  input  logic reset_n,

  input  logic start,
  input  logic abort,
  input  logic [6:0] forward_levels,
  input  logic [6:0] reverse_levels,
  input  logic [VERTEX_BITS-1:0] meet_vertex,
  output logic busy,
  output logic done,

  output logic [SLICES-1:0] lookup_req_valid,
  output logic lookup_req_side,
  output logic [INDEX_BITS-1:0] lookup_req_index,
  input  logic [SLICES-1:0] lookup_rsp_valid,
  input  logic [SLICES-1:0][15:0] lookup_rsp_parent,

  output logic measured,
  output logic [7:0] measured_cycles,

  input  logic [6:0] path_index,
  output logic [VERTEX_BITS-1:0] path_vertex
);

  localparam int PATH_ENTRIES = MAX_HOPS + 1;

  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_STEP,
    WALK_WAIT
  } walk_state_t;

  walk_state_t state;
  logic [PATH_ENTRIES-1:0][VERTEX_BITS-1:0] path;
  logic [VERTEX_BITS-1:0] current;
  logic [VERTEX_BITS-1:0] anchor;
  logic [6:0] position;
  logic [6:0] meet_position;
  logic [6:0] last_position;
  logic reverse_phase;
  logic [7:0] wait_cycles;

  // answer from the one slice that was asked
  logic answer_valid;
  logic [VERTEX_BITS-1:0] answer;

  always_comb begin
    answer_valid = |lookup_rsp_valid;
    answer = '0;
    for (int s = 0; s < SLICES; s++) begin
      answer = answer | ({VERTEX_BITS{lookup_rsp_valid[s]}} & lookup_rsp_parent[s][VERTEX_BITS-1:0]);
    end
  end

  // path buffer write
  logic write_enable;
  logic [6:0] write_index;
  logic [VERTEX_BITS-1:0] write_vertex;

  always_comb begin
    write_enable = 1'b0;
    write_index = position;
    write_vertex = answer;
    if (state == WALK_IDLE && start) begin
      write_enable = 1'b1;
      write_index = forward_levels;
      write_vertex = meet_vertex;
    end else if (state == WALK_WAIT && answer_valid) begin
      write_enable = 1'b1;
      write_index = reverse_phase ? position + 1'b1 : position - 1'b1;
    end
  end

  // the buffer is written one cycle late, so the entry decode starts from a register
  logic path_write;
  logic [6:0] path_write_index;
  logic [VERTEX_BITS-1:0] path_write_vertex;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      path_write <= 1'b0;
      path_write_index <= '0;
      path_write_vertex <= '0;
    end else begin
      path_write <= write_enable;
      path_write_index <= write_index;
      path_write_vertex <= write_vertex;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      path <= '0;
    end else if (path_write) begin
      path[path_write_index] <= path_write_vertex;
    end
  end

  assign path_vertex = (path_index < 7'(PATH_ENTRIES)) ? path[path_index] : '0;

  // lookup sequence
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      state <= WALK_IDLE;
      current <= '0;
      anchor <= '0;
      position <= '0;
      meet_position <= '0;
      last_position <= '0;
      reverse_phase <= 1'b0;
      done <= 1'b0;
      lookup_req_valid <= '0;
      lookup_req_side <= 1'b0;
      lookup_req_index <= '0;
    end else begin
      done <= 1'b0;
      lookup_req_valid <= '0;

      case (state)
        WALK_IDLE: begin
          if (start) begin
            current <= meet_vertex;
            anchor <= meet_vertex;
            position <= forward_levels;
            meet_position <= forward_levels;
            last_position <= forward_levels + reverse_levels;
            reverse_phase <= 1'b0;
            state <= WALK_STEP;
          end
        end

        WALK_STEP: begin
          if (abort) begin
            done <= 1'b1;
            state <= WALK_IDLE;
          end else if (!reverse_phase && position != '0) begin
            lookup_req_valid <= SLICES'(1) << current[2:0];
            lookup_req_side <= 1'b0;
            lookup_req_index <= current[VERTEX_BITS-1:3];
            state <= WALK_WAIT;
          end else if (!reverse_phase) begin
            reverse_phase <= 1'b1;
            current <= anchor;
            position <= meet_position;
          end else if (position != last_position) begin
            lookup_req_valid <= SLICES'(1) << current[2:0];
            lookup_req_side <= 1'b1;
            lookup_req_index <= current[VERTEX_BITS-1:3];
            state <= WALK_WAIT;
          end else begin
            done <= 1'b1;
            state <= WALK_IDLE;
          end
        end

        WALK_WAIT: begin
          if (answer_valid) begin
            current <= answer;
            position <= write_index;
            state <= WALK_STEP;
          end
        end

        default: begin
          state <= WALK_IDLE;
        end
      endcase
    end
  end

  assign busy = (state != WALK_IDLE);

  // lookup latency, counted in edges from the issue register to the capture
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      wait_cycles <= '0;
      measured <= 1'b0;
      measured_cycles <= '0;
    end else begin
      measured <= 1'b0;
      if (|lookup_req_valid) begin
        wait_cycles <= 8'd2;
      end else if (state == WALK_WAIT && answer_valid) begin
        measured <= 1'b1;
        measured_cycles <= wait_cycles;
      end else if (wait_cycles != 8'hFF) begin
        wait_cycles <= wait_cycles + 1'b1;
      end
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

  assert property (@(posedge clock) disable iff (!reset_n || !reset_seen) (lookup_rsp_valid & (lookup_rsp_valid - 1'b1)) == '0);
`endif

endmodule
