module pqe_frontier
  import pqe_pkg::*;
(
  input  logic        clock,
  input  logic        reset,
  input  logic        clear,
  input  logic        level_start,

  input  logic        push_valid,
  input  logic [11:0] push_index,

  output logic        head_valid,
  output logic [11:0] head_index,
  input  logic        pop,

  output logic [COUNT_BITS-1:0] occupancy,
  output logic [COUNT_BITS-1:0] level_count,
  output logic        overflow,

  output logic        ram_enable,
  output logic        ram_write,
  output logic [7:0]  ram_address,
  output logic [63:0] ram_write_data,
  input  logic [63:0] ram_read_data
);

  // entry pointers carry one wrap bit above the entry address
  localparam int POINTER_BITS = $clog2(FRONTIER_ENTRIES) + 1;
  localparam int WORD_BITS = POINTER_BITS - 2;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [WORD_BITS-1:0] fetch_word;
  logic [11:0] gather [3];
  logic [11:0] buffer [2][4];
  logic buffer_head;
  logic buffer_tail;
  logic [1:0] buffer_count;
  logic read_pending;

  logic full;
  logic push_store;
  logic word_complete;
  logic fetch;
  logic buffered;
  logic gathered;
  logic [11:0] gather_head;
  logic buffer_pop;

  assign full = write_pointer[POINTER_BITS-1] != read_pointer[POINTER_BITS-1]
                && write_pointer[POINTER_BITS-2:0] == read_pointer[POINTER_BITS-2:0];
  assign occupancy = COUNT_BITS'(write_pointer - read_pointer);
  assign push_store = push_valid & ~full;
  assign word_complete = push_store && write_pointer[1:0] == 2'd3;

  // push: gather three entries and write the word with the fourth
  always_ff @(posedge clock) begin
    if (push_store) begin
      case (write_pointer[1:0])
        2'd0: gather[0] <= push_index;
        2'd1: gather[1] <= push_index;
        2'd2: gather[2] <= push_index;
        default: ;
      endcase
    end
  end

  // read ahead
  // Only complete words are read, and writes take the port first. The word
  // still being gathered is popped straight from the gather register.
  assign fetch = fetch_word != write_pointer[POINTER_BITS-1:2]
                 && 3'(buffer_count) + 3'(read_pending) < 3'd2
                 && !word_complete;

  assign ram_enable = word_complete | fetch;
  assign ram_write = word_complete;
  assign ram_address = word_complete ? write_pointer[9:2] : fetch_word[7:0];
  assign ram_write_data = {4'd0, push_index, 4'd0, gather[2], 4'd0, gather[1], 4'd0, gather[0]};

  always_ff @(posedge clock) begin
    if (read_pending) begin
      for (int e = 0; e < 4; e++) begin
        buffer[buffer_tail][e] <= ram_read_data[16*e +: 12];
      end
    end
  end

  // head
  always_comb begin
    case (read_pointer[1:0])
      2'd0: gather_head = gather[0];
      2'd1: gather_head = gather[1];
      default: gather_head = gather[2];
    endcase
  end

  assign buffered = buffer_count != 2'd0;
  assign gathered = read_pointer[POINTER_BITS-1:2] == write_pointer[POINTER_BITS-1:2]
                    && read_pointer[1:0] != write_pointer[1:0];
  assign head_valid = buffered | gathered;
  assign head_index = buffered ? buffer[buffer_head][read_pointer[1:0]] : gather_head;
  assign buffer_pop = pop && buffered && read_pointer[1:0] == 2'd3;

  // pointers
  always_ff @(posedge clock) begin
    if (reset || clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fetch_word <= '0;
      buffer_head <= 1'b0;
      buffer_tail <= 1'b0;
      buffer_count <= '0;
      read_pending <= 1'b0;
    end
    else begin
      write_pointer <= write_pointer + POINTER_BITS'(push_store);
      read_pointer <= read_pointer + POINTER_BITS'(pop);
      fetch_word <= fetch_word + WORD_BITS'(fetch);
      buffer_head <= buffer_head ^ buffer_pop;
      buffer_tail <= buffer_tail ^ read_pending;
      buffer_count <= buffer_count + 2'(read_pending) - 2'(buffer_pop);
      read_pending <= fetch;
    end
  end

  // level count and overflow
  always_ff @(posedge clock) begin
    if (reset || clear) begin
      level_count <= '0;
      overflow <= 1'b0;
    end
    else begin
      if (level_start) begin
        level_count <= '0;
        overflow <= 1'b0;
      end
      else begin
        level_count <= level_count + COUNT_BITS'(push_store);
        overflow <= overflow | (push_valid & full);
      end
    end
  end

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

  a_pop_valid: assert property (@(posedge clock) disable iff (reset || !reset_seen) !pop || head_valid);
  a_gather_position: assert property (@(posedge clock) disable iff (reset || !reset_seen)
    !(pop && !buffered && read_pointer[1:0] == 2'd3));
`endif

endmodule
