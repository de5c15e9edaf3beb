module pqe_probe_queue
  import pqe_pkg::*;
(
  input  logic        clock,
  input  logic        reset,
  input  logic [1:0]  write_valid,
  input  logic [63:0] write_data,
  output logic        head_valid,
  output logic [31:0] head_data,
  input  logic        pop,
  output logic        empty,
  output logic        single
);

  localparam int POINTER_BITS = $clog2(PROBE_QUEUE_DEPTH);

  logic [31:0] entries [PROBE_QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] second_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0] count;
  logic [1:0] write_count;
  logic [31:0] first_data;
  logic write_first;
  logic write_second;

  // lane 0 goes first, and lane 1 alone takes its place
  assign write_first = write_valid[0] | write_valid[1];
  assign write_second = write_valid[0] & write_valid[1];
  assign first_data = write_valid[0] ? write_data[31:0] : write_data[63:32];
  assign write_count = {1'b0, write_valid[0]} + {1'b0, write_valid[1]};
  assign second_pointer = write_pointer + 1'b1;

  always_ff @(posedge clock) begin
    for (int i = 0; i < PROBE_QUEUE_DEPTH; i++) begin
      if (write_first && write_pointer == POINTER_BITS'(i)) begin
        entries[i] <= first_data;
      end
      else if (write_second && second_pointer == POINTER_BITS'(i)) begin
        entries[i] <= write_data[63:32];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end
    else begin
      write_pointer <= write_pointer + POINTER_BITS'(write_count);
      read_pointer <= read_pointer + POINTER_BITS'(pop);
      count <= count + (POINTER_BITS + 1)'(write_count) - (POINTER_BITS + 1)'(pop);
    end
  end

  assign head_valid = count != '0;
  assign head_data = entries[read_pointer];
  assign empty = count == '0;
  assign single = count == (POINTER_BITS + 1)'(1);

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

  // the crossbar holds one credit for each entry
  a_no_overflow: assert property (@(posedge clock) disable iff (reset || !reset_seen)
    32'(count) + 32'(write_count) - 32'(pop) <= PROBE_QUEUE_DEPTH);
  a_no_underflow: assert property (@(posedge clock) disable iff (reset || !reset_seen) !pop || head_valid);
`endif

endmodule
