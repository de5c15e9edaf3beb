module pqe_crossbar
  import pqe_pkg::*;
(
  input  logic clock,
  input  logic reset_n,

  input  logic [SLICES-1:0] xbar_out_valid,
  input  logic [SLICES-1:0][31:0] xbar_out_data,
  output logic [SLICES-1:0] xbar_out_credit,

  output logic [SLICES-1:0][1:0] xbar_in_valid,
  output logic [SLICES-1:0][1:0][31:0] xbar_in_data,
  input  logic [SLICES-1:0] xbar_in_credit,

  output logic [SLICES-1:0] probe_entered,
  output logic empty
);

  localparam int POINTER_BITS = 3;
  localparam int FILL_BITS = 4;
  localparam int CREDIT_BITS = 7;

  // input registers
  logic [SLICES-1:0] entry_valid;
  logic [SLICES-1:0][31:0] entry_data;
  logic [SLICES-1:0] credit_return;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      entry_valid <= '0;
      credit_return <= '0;
    end else begin
      entry_valid <= xbar_out_valid;
      credit_return <= xbar_in_credit;
    end
  end

  always_ff @(posedge clock) begin
    entry_data <= xbar_out_data;
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      probe_entered[s] = entry_valid[s] && !entry_data[s][31];
    end
  end

  // input queues
  logic [SLICES-1:0][31:3] head_data;
  logic [SLICES-1:0][SLICES-1:0] head_target;
  logic [SLICES-1:0] queue_used;
  logic [SLICES-1:0] granted;

  for (genvar s = 0; s < SLICES; s++) begin : g_input
    logic [XBAR_INPUT_DEPTH-1:0][31:0] storage;
    logic [XBAR_INPUT_DEPTH-1:0] read_select;
    logic [XBAR_INPUT_DEPTH-1:0] after_select;
    logic [POINTER_BITS-1:0] write_pointer;
    logic [FILL_BITS-1:0] fill;
    logic [31:0] after_entry;
    logic [31:3] head_entry;
    logic [SLICES-1:0] entry_target;
    logic [SLICES-1:0] hold_target;
    logic [SLICES-1:0] follow_target;

    // one-hot read pointer, so the head read is a plain and-or with little fanout on the select
    assign after_select = {read_select[XBAR_INPUT_DEPTH-2:0], read_select[XBAR_INPUT_DEPTH-1]};

    always_comb begin
      head_entry = '0;
      after_entry = '0;
      for (int i = 0; i < XBAR_INPUT_DEPTH; i++) begin
        head_entry = head_entry | ({29{read_select[i]}} & storage[i][31:3]);
        after_entry = after_entry | ({32{after_select[i]}} & storage[i]);
      end
    end

    // the destination of the head is kept decoded, and an empty queue has none
    assign entry_target = entry_valid[s] ? (SLICES'(1) << entry_data[s][2:0]) : '0;
    assign hold_target = (fill != '0) ? head_target[s] : entry_target;
    assign follow_target = (fill > FILL_BITS'(1)) ? (SLICES'(1) << after_entry[2:0]) : entry_target;
    assign head_data[s] = head_entry;
    assign queue_used[s] = (fill != '0);

    // the grant only selects between two prepared targets
    always_ff @(posedge clock) begin
      if (!reset_n) begin
        head_target[s] <= '0;
        read_select <= XBAR_INPUT_DEPTH'(1);
        write_pointer <= '0;
        fill <= '0;
      end else begin
        head_target[s] <= granted[s] ? follow_target : hold_target;
        if (granted[s]) begin
          read_select <= after_select;
        end
        if (entry_valid[s]) begin
          write_pointer <= write_pointer + 1'b1;
        end
        fill <= fill + FILL_BITS'(entry_valid[s]) - FILL_BITS'(granted[s]);
      end
    end

    always_ff @(posedge clock) begin
      if (entry_valid[s]) begin
        storage[write_pointer] <= entry_data[s];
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

    // the sender's credits bound the queue
    assert property (@(posedge clock) disable iff (!reset_n || !reset_seen) !(entry_valid[s] && !granted[s] && fill == FILL_BITS'(XBAR_INPUT_DEPTH)));
`endif
  end

  // switch
  logic [SLICES-1:0][SLICES-1:0] request;
  logic [SLICES-1:0][SLICES-1:0] first_pick;
  logic [SLICES-1:0][SLICES-1:0] second_pick;
  logic [SLICES-1:0] grant_first;
  logic [SLICES-1:0] grant_second;
  logic [SLICES-1:0] credit_one;
  logic [SLICES-1:0] credit_two;
  logic [SLICES-1:0] credits_full;

  always_comb begin
    for (int d = 0; d < SLICES; d++) begin
      for (int s = 0; s < SLICES; s++) begin
        request[d][s] = head_target[s][d];
      end
    end
  end

  // lane 0 takes the first request in round-robin order and lane 1 the last one. both are found
  // from a precedence matrix that depends on the pointer alone, to keep the arbitration shallow,
  // and the pointer moves past the lane 0 grant
  for (genvar d = 0; d < SLICES; d++) begin : g_output
    logic [SLICES-1:0] priority_mask;
    logic [SLICES-1:0][SLICES-1:0] precedes;
    logic [SLICES-1:0] last_pick;
    logic [SLICES-1:0] next_mask;
    logic [CREDIT_BITS-1:0] credits;
    logic [CREDIT_BITS-1:0] credits_kept;
    logic [CREDIT_BITS-1:0] credits_less_one;
    logic [CREDIT_BITS-1:0] credits_less_two;
    logic [31:3] first_data;
    logic [31:3] second_data;
    logic [1:0][31:3] lane_data;

    // input j precedes input s in round-robin order from the pointer
    always_comb begin
      for (int j = 0; j < SLICES; j++) begin
        for (int s = 0; s < SLICES; s++) begin
          if (j < s) begin
            precedes[j][s] = priority_mask[j] || !priority_mask[s];
          end else if (j > s) begin
            precedes[j][s] = priority_mask[j] && !priority_mask[s];
          end else begin
            precedes[j][s] = 1'b0;
          end
        end
      end
    end

    always_comb begin
      for (int s = 0; s < SLICES; s++) begin
        logic earlier;
        logic later;
        earlier = 1'b0;
        later = 1'b0;
        for (int j = 0; j < SLICES; j++) begin
          earlier = earlier | (request[d][j] & precedes[j][s]);
          later = later | (request[d][j] & precedes[s][j]);
        end
        first_pick[d][s] = request[d][s] && !earlier;
        last_pick[s] = request[d][s] && !later;
      end
    end

    assign second_pick[d] = last_pick & ~first_pick[d];

    // credit counts for zero, one and two grants are prepared ahead of the arbitration
    assign credits_kept = credits + CREDIT_BITS'(credit_return[d]);
    assign credits_less_one = credits_kept - 1'b1;
    assign credits_less_two = credits_kept - CREDIT_BITS'(2);

    assign credit_one[d] = (credits != '0);
    assign credit_two[d] = |credits[CREDIT_BITS-1:1];
    assign grant_first[d] = (|request[d]) && credit_one[d];
    assign grant_second[d] = (|second_pick[d]) && credit_two[d];
    assign credits_full[d] = (credits == CREDIT_BITS'(PROBE_QUEUE_DEPTH));

    always_comb begin
      for (int i = 0; i < SLICES; i++) begin
        next_mask[i] = |(first_pick[d] & ((SLICES'(1) << i) - 1'b1));
      end
    end

    always_comb begin
      first_data = '0;
      second_data = '0;
      for (int s = 0; s < SLICES; s++) begin
        first_data = first_data | ({29{first_pick[d][s]}} & head_data[s]);
        second_data = second_data | ({29{second_pick[d][s]}} & head_data[s]);
      end
    end

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        priority_mask <= '1;
        credits <= CREDIT_BITS'(PROBE_QUEUE_DEPTH);
        xbar_in_valid[d] <= '0;
      end else begin
        if (grant_first[d]) begin
          priority_mask <= next_mask;
        end
        credits <= grant_second[d] ? credits_less_two : grant_first[d] ? credits_less_one : credits_kept;
        xbar_in_valid[d] <= {grant_second[d], grant_first[d]};
      end
    end

    // bits 2:0 of every probe and marker at this output name the output itself, so they are not stored
    always_ff @(posedge clock) begin
      lane_data[0] <= first_data;
      lane_data[1] <= second_data;
    end

    assign xbar_in_data[d][0] = {lane_data[0], 3'(d)};
    assign xbar_in_data[d][1] = {lane_data[1], 3'(d)};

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

    assert property (@(posedge clock) disable iff (!reset_n || !reset_seen) credits <= CREDIT_BITS'(PROBE_QUEUE_DEPTH));
`endif
  end

  // each head has one destination, so at most one output grants it
  always_comb begin
    granted = '0;
    for (int d = 0; d < SLICES; d++) begin
      granted = granted | (first_pick[d] & {SLICES{credit_one[d]}}) | (second_pick[d] & {SLICES{credit_two[d]}});
    end
  end

  // credit return and occupancy
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      xbar_out_credit <= '0;
      empty <= 1'b1;
    end else begin
      xbar_out_credit <= granted;
      empty <= !(|entry_valid) && !(|queue_used) && !(|xbar_in_valid) && (&credits_full) && !(|credit_return) && !(|xbar_out_credit);
    end
  end

endmodule
