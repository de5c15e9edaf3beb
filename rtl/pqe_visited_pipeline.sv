module pqe_visited_pipeline
  import pqe_pkg::*;
#(
  parameter int UPDATE_DEPTH = 8
) (
  input  logic        clock,
  input  logic        reset,

  input  logic        queue_valid,
  input  logic [31:0] queue_data,
  output logic        queue_pop,
  output logic        marker,

  input  logic        seed_start,
  input  logic        seed_side,
  input  logic [14:0] seed_vertex,
  input  logic        clear_start,
  output logic        clear_done,
  output logic        busy,

  output logic        update_valid,
  output logic [1:0]  update_queue,
  output logic [7:0]  update_word,
  output logic [2:0]  update_field,
  output logic [14:0] update_parent,
  input  logic [3:0]  update_done,

  output logic [1:0]  push_valid,
  output logic [11:0] push_index,

  output logic        meet_valid,
  output logic [14:0] meet_vertex,

  output logic        ram_read_enable,
  output logic [6:0]  ram_read_address,
  input  logic [63:0] ram_read_data,
  output logic        ram_write_enable,
  output logic [6:0]  ram_write_address,
  output logic [63:0] ram_write_data,
  output logic [63:0] ram_write_mask
);

  localparam int CREDIT_BITS = $clog2(UPDATE_DEPTH + 1);

  logic [CREDIT_BITS-1:0] credit [4];
  logic [3:0] credit_open;

  logic seed_pending;
  logic seed_side_q;
  logic [14:0] seed_vertex_q;

  logic clear_active;
  logic [6:0] clear_word;

  logic head_marker;
  logic [1:0] head_queue;
  logic [1:0] seed_queue;
  logic seed_read;
  logic probe_read;
  logic read_valid;
  logic read_side;
  logic [14:0] read_vertex;
  logic [14:0] read_parent;
  logic [1:0] read_queue;

  logic read_stage_valid;
  logic read_stage_side;
  logic [14:0] read_stage_vertex;
  logic [14:0] read_stage_parent;

  logic test_stage_valid;
  logic test_stage_side;
  logic [14:0] test_stage_vertex;
  logic [14:0] test_stage_parent;
  logic [63:0] test_stage_bits;

  logic write_stage_valid;
  logic write_stage_new;
  logic write_stage_meet;
  logic write_stage_side;
  logic [14:0] write_stage_vertex;
  logic [14:0] write_stage_parent;
  logic [1:0] write_stage_queue;

  logic [1:0] history_valid;
  logic [1:0] history_side;
  logic [1:0][11:0] history_index;

  logic [1:0] stored;
  logic [1:0] seen;
  logic [11:0] test_index;
  logic is_new;
  logic is_meet;

  // credits for the parent update queues, taken at issue
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      credit_open[q] = credit[q] != '0;
    end
  end

  // issue
  assign head_marker = queue_data[31];
  assign head_queue = {queue_data[30], queue_data[3]};
  assign seed_queue = {seed_side_q, seed_vertex_q[3]};
  assign seed_read = seed_pending & credit_open[seed_queue];
  assign queue_pop = queue_valid & (head_marker | (~seed_pending & credit_open[head_queue]));
  assign probe_read = queue_pop & ~head_marker;
  assign marker = queue_pop & head_marker;
  assign read_valid = seed_read | probe_read;
  assign read_side = seed_pending ? seed_side_q : queue_data[30];
  assign read_vertex = seed_pending ? seed_vertex_q : queue_data[14:0];
  assign read_parent = seed_pending ? seed_vertex_q : queue_data[29:15];
  assign read_queue = {read_side, read_vertex[3]};

  assign ram_read_enable = read_valid;
  assign ram_read_address = read_vertex[14:8];

  always_ff @(posedge clock) begin
    if (reset) begin
      seed_pending <= 1'b0;
    end
    else if (seed_start) begin
      seed_pending <= 1'b1;
    end
    else if (seed_read) begin
      seed_pending <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (seed_start) begin
      seed_side_q <= seed_side;
      seed_vertex_q <= seed_vertex;
    end
  end

  always_ff @(posedge clock) begin
    for (int q = 0; q < 4; q++) begin
      if (reset) begin
        credit[q] <= CREDIT_BITS'(UPDATE_DEPTH);
      end
      else begin
        credit[q] <= credit[q]
                     - CREDIT_BITS'(read_valid && read_queue == 2'(q))
                     + CREDIT_BITS'(write_stage_valid && !write_stage_new && write_stage_queue == 2'(q))
                     + CREDIT_BITS'(update_done[q]);
      end
    end
  end

  // read stage: the bitmap samples the address at the issue edge
  always_ff @(posedge clock) begin
    if (reset) begin
      read_stage_valid <= 1'b0;
      test_stage_valid <= 1'b0;
    end
    else begin
      read_stage_valid <= read_valid;
      test_stage_valid <= read_stage_valid;
    end
  end

  always_ff @(posedge clock) begin
    read_stage_side <= read_side;
    read_stage_vertex <= read_vertex;
    read_stage_parent <= read_parent;
    test_stage_side <= read_stage_side;
    test_stage_vertex <= read_stage_vertex;
    test_stage_parent <= read_stage_parent;
    test_stage_bits <= ram_read_data;
  end

  // test stage
  // A probe's bit is written three edges after its read, so the three decisions
  // before it are not yet in the word it read. They are forwarded by vertex.
  assign test_index = test_stage_vertex[14:3];
  assign stored = test_stage_bits[{test_stage_vertex[7:3], 1'b0} +: 2];

  always_comb begin
    seen = stored;
    if (write_stage_new && write_stage_vertex[14:3] == test_index) begin
      seen[write_stage_side] = 1'b1;
    end
    for (int k = 0; k < 2; k++) begin
      if (history_valid[k] && history_index[k] == test_index) begin
        seen[history_side[k]] = 1'b1;
      end
    end
  end

  assign is_new = ~seen[test_stage_side];
  assign is_meet = is_new & seen[~test_stage_side];

  // write stage
  always_ff @(posedge clock) begin
    if (reset) begin
      write_stage_valid <= 1'b0;
      write_stage_new <= 1'b0;
      write_stage_meet <= 1'b0;
      history_valid <= '0;
    end
    else begin
      write_stage_valid <= test_stage_valid;
      write_stage_new <= test_stage_valid & is_new;
      write_stage_meet <= test_stage_valid & is_meet;
      history_valid <= {history_valid[0], write_stage_new};
    end
  end

  always_ff @(posedge clock) begin
    write_stage_side <= test_stage_side;
    write_stage_vertex <= test_stage_vertex;
    write_stage_parent <= test_stage_parent;
    history_side <= {history_side[0], write_stage_side};
    history_index[0] <= write_stage_vertex[14:3];
    history_index[1] <= history_index[0];
  end

  assign write_stage_queue = {write_stage_side, write_stage_vertex[3]};

  assign update_valid = write_stage_new;
  assign update_queue = write_stage_queue;
  assign update_word = write_stage_vertex[14:7];
  assign update_field = write_stage_vertex[6:4];
  assign update_parent = write_stage_parent;

  assign push_valid = {write_stage_new & write_stage_side, write_stage_new & ~write_stage_side};
  assign push_index = write_stage_vertex[14:3];

  assign meet_valid = write_stage_meet;
  assign meet_vertex = write_stage_vertex;

  // clear
  always_ff @(posedge clock) begin
    if (reset) begin
      clear_active <= 1'b0;
      clear_word <= '0;
      clear_done <= 1'b0;
    end
    else begin
      clear_done <= clear_active && clear_word == 7'd127;
      if (clear_start) begin
        clear_active <= 1'b1;
        clear_word <= '0;
      end
      else if (clear_active) begin
        clear_active <= clear_word != 7'd127;
        clear_word <= clear_word + 7'd1;
      end
    end
  end

  // bitmap write port
  assign ram_write_enable = clear_active | write_stage_new;
  assign ram_write_address = clear_active ? clear_word : write_stage_vertex[14:8];
  assign ram_write_data = clear_active ? '0 : '1;
  assign ram_write_mask = clear_active ? '1 : 64'd1 << {write_stage_vertex[7:3], write_stage_side};

  assign busy = read_stage_valid | test_stage_valid | write_stage_valid | seed_pending | clear_active;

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

  // a vertex is found new on a side at most once within the forwarding window
  a_forward_write: assert property (@(posedge clock) disable iff (reset || !reset_seen)
    !(write_stage_new && history_valid[0] && history_index[0] == write_stage_vertex[14:3]
      && history_side[0] == write_stage_side));
  a_forward_history: assert property (@(posedge clock) disable iff (reset || !reset_seen)
    !(write_stage_new && history_valid[1] && history_index[1] == write_stage_vertex[14:3]
      && history_side[1] == write_stage_side));
  a_clear_alone: assert property (@(posedge clock) disable iff (reset || !reset_seen)
    !(clear_active && (read_valid || write_stage_valid)));
`endif

endmodule
