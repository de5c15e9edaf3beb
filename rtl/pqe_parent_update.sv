module pqe_parent_update #(
  parameter int DEPTH = 8
) (
  input  logic         clock,
  input  logic         reset,

  input  logic         push_valid,
  input  logic [7:0]   push_word,
  input  logic [2:0]   push_field,
  input  logic [14:0]  push_parent,
  output logic         done,
  output logic         empty,

  input  logic         lookup_valid,
  input  logic [7:0]   lookup_word,

  output logic         ram_enable,
  output logic         ram_write,
  output logic [7:0]   ram_address,
  output logic [127:0] ram_write_data,
  input  logic [127:0] ram_read_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [7:0] entry_word [DEPTH];
  logic [2:0] entry_field [DEPTH];
  logic [14:0] entry_parent [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0] count;

  logic [7:0] head_word;
  logic [2:0] head_field;
  logic [14:0] head_parent;
  logic head_valid;
  logic head_read;
  logic issue_read;

  // queue
  always_ff @(posedge clock) begin
    if (push_valid) begin
      entry_word[write_pointer] <= push_word;
      entry_field[write_pointer] <= push_field;
      entry_parent[write_pointer] <= push_parent;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end
    else begin
      write_pointer <= write_pointer + POINTER_BITS'(push_valid);
      read_pointer <= read_pointer + POINTER_BITS'(done);
      count <= count + (POINTER_BITS + 1)'(push_valid) - (POINTER_BITS + 1)'(done);
    end
  end

  assign head_valid = count != '0;
  assign head_word = entry_word[read_pointer];
  assign head_field = entry_field[read_pointer];
  assign head_parent = entry_parent[read_pointer];
  assign empty = ~head_valid;

  // read-modify-write
  // The head is written back in the cycle right after its read, from the array
  // output, so no later update of the same word can read the word before it is
  // written and no forwarding is needed. A lookup takes the port in either
  // cycle, and a head whose write is displaced is read again.
  assign issue_read = head_valid & ~head_read & ~lookup_valid;
  assign done = head_read & ~lookup_valid;

  always_ff @(posedge clock) begin
    if (reset) begin
      head_read <= 1'b0;
    end
    else begin
      head_read <= issue_read;
    end
  end

  always_comb begin
    for (int f = 0; f < 8; f++) begin
      if (head_field == 3'(f)) begin
        ram_write_data[16*f +: 16] = {1'b0, head_parent};
      end
      else begin
        ram_write_data[16*f +: 16] = ram_read_data[16*f +: 16];
      end
    end
  end

  assign ram_enable = lookup_valid | head_valid;
  assign ram_write = done;
  assign ram_address = lookup_valid ? lookup_word : head_word;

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

  a_no_overflow: assert property (@(posedge clock) disable iff (reset || !reset_seen)
    32'(count) + 32'(push_valid) - 32'(done) <= DEPTH);
  a_write_after_read: assert property (@(posedge clock) disable iff (reset || !reset_seen) !done || head_valid);
`endif

endmodule
