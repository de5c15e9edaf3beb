module pqe_slice_control
  import pqe_pkg::*;
(
  input  logic        clock,
  input  logic        reset,

  input  logic        command_valid,
  input  logic [1:0]  command,
  input  logic        command_side,
  input  logic [2:0]  command_index,

  output logic [2:0]  own_index,
  output logic        clear_start,
  output logic        seed_start,
  output logic        expand_start,
  output logic        stop,
  output logic        level_start,

  input  logic        marker,
  input  logic        fetch_finished,
  input  logic        fetch_idle,
  input  logic        queue_empty,
  input  logic        queue_single,
  input  logic        pipeline_busy,
  input  logic        clear_done,
  input  logic [3:0]  update_empty,
  input  logic [COUNT_BITS-1:0] level_count [2],
  input  logic [1:0]  overflow,

  output logic        done,
  output logic [COUNT_BITS-1:0] done_count,
  output logic        done_overflow,
  output logic        idle
);

  logic running;
  logic [1:0] running_command;
  logic running_side;
  logic [3:0] markers;
  logic [3:0] markers_next;
  logic drained;
  logic level_drained;
  logic complete;

  // command decode
  assign clear_start = command_valid && command == COMMAND_CLEAR;
  assign seed_start = command_valid && command == COMMAND_SEED;
  assign expand_start = command_valid && command == COMMAND_EXPAND;
  assign stop = command_valid && command == COMMAND_STOP && running && running_command == COMMAND_EXPAND;
  assign level_start = seed_start | expand_start;

  // the spine sends clear to each slice with the slice index in the vertex field
  always_ff @(posedge clock) begin
    if (reset) begin
      own_index <= '0;
    end
    else if (clear_start) begin
      own_index <= command_index;
    end
  end

  // completion
  // The last marker ends the level in the cycle that it leaves the probe
  // queue, since no probe of the level can be behind it.
  assign drained = queue_empty && !pipeline_busy && update_empty == 4'hf;
  assign markers_next = markers + 4'(marker);
  assign level_drained = (queue_empty || (queue_single && marker)) && !pipeline_busy && update_empty == 4'hf;

  always_comb begin
    case (running_command)
      COMMAND_CLEAR: complete = clear_done;
      COMMAND_SEED: complete = drained;
      default: complete = level_drained && fetch_finished && markers_next == 4'(SLICES);
    endcase
  end

  assign done = running & complete;
  assign done_count = running_command == COMMAND_CLEAR ? '0 : level_count[running_side];
  assign done_overflow = running_command != COMMAND_CLEAR && overflow[running_side];

  always_ff @(posedge clock) begin
    if (reset) begin
      running <= 1'b0;
      running_command <= COMMAND_CLEAR;
      running_side <= 1'b0;
    end
    else if (clear_start || seed_start || expand_start) begin
      running <= 1'b1;
      running_command <= command;
      running_side <= command_side;
    end
    else if (done) begin
      running <= 1'b0;
    end
  end

  // markers are counted as they leave the probe queue, behind every probe of their sender
  always_ff @(posedge clock) begin
    if (reset || clear_start) begin
      markers <= '0;
    end
    else if (done && running_command == COMMAND_EXPAND) begin
      markers <= markers_next - 4'(SLICES);
    end
    else begin
      markers <= markers_next;
    end
  end

  assign idle = !running && !command_valid && fetch_idle && drained;

`ifndef SYNTHESIS
  // state is arbitrary until a reset has passed the reset pipeline, whose stages
  // also start arbitrary, so the checks wait for a reset held for four cycles
  logic [2:0] reset_cycles = '0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clock) begin
    if (!reset) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 1'b1;
    end
    if (reset && reset_cycles == 3'd3) begin
      reset_seen <= 1'b1;
    end
  end

  a_command_when_done: assert property (@(posedge clock) disable iff (reset || !reset_seen)
    !(running && command_valid && command != COMMAND_STOP));
  a_marker_count: assert property (@(posedge clock) disable iff (reset || !reset_seen) markers <= 4'(SLICES));
`endif

endmodule
