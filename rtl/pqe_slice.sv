module pqe_slice
  import pqe_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  output logic        fetch_req_valid,
  input  logic        fetch_req_ready,
  output logic [15:0] fetch_req_vertex,
  input  logic        fetch_rsp_valid,
  output logic        fetch_rsp_ready,
  input  logic [31:0] fetch_rsp_data,

  output logic        xbar_out_valid,
  output logic [31:0] xbar_out_data,
  input  logic        xbar_out_credit,
  input  logic [1:0]  xbar_in_valid,
  input  logic [63:0] xbar_in_data,
  output logic        xbar_in_credit,

  input  logic        lookup_req_valid,
  input  logic        lookup_req_side,
  input  logic [11:0] lookup_req_index,
  output logic        lookup_rsp_valid,
  output logic [15:0] lookup_rsp_parent,

  input  logic        ctrl_valid,
  input  logic [1:0]  ctrl_command,
  input  logic        ctrl_side,
  input  logic [14:0] ctrl_vertex,
  output logic        stat_done,
  output logic [COUNT_BITS-1:0] stat_count,
  output logic        stat_overflow,
  output logic        stat_meet_valid,
  output logic [14:0] stat_meet_vertex,
  output logic        stat_idle
);

  localparam int UPDATE_DEPTH = 8;

  logic reset_n;
  logic reset;

  logic fetch_req_ready_q;
  logic fetch_rsp_valid_q;
  logic [31:0] fetch_rsp_data_q;
  logic xbar_out_credit_q;
  logic [1:0] xbar_in_valid_q;
  logic [63:0] xbar_in_data_q;
  logic lookup_req_valid_q;
  logic lookup_req_side_q;
  logic [11:0] lookup_req_index_q;
  logic ctrl_valid_q;
  logic [1:0] ctrl_command_q;
  logic ctrl_side_q;
  logic [14:0] ctrl_vertex_q;

  logic [2:0] own_index;
  logic clear_start;
  logic seed_start;
  logic expand_start;
  logic stop;
  logic level_start;
  logic done;
  logic [COUNT_BITS-1:0] done_count;
  logic done_overflow;
  logic idle;

  logic request_valid;
  logic [15:0] request_vertex;
  logic request_free;
  logic response_ready;
  logic xbar_valid;
  logic [31:0] xbar_data;
  logic fetch_finished;
  logic fetch_idle;

  logic queue_valid;
  logic [31:0] queue_data;
  logic queue_pop;
  logic queue_empty;
  logic queue_single;
  logic marker;

  logic pipeline_busy;
  logic clear_done;
  logic update_valid;
  logic [1:0] update_queue;
  logic [7:0] update_word;
  logic [2:0] update_field;
  logic [14:0] update_parent;
  logic [3:0] update_done;
  logic [3:0] update_empty;
  logic [1:0] push_valid;
  logic [11:0] push_index;
  logic meet_valid;
  logic [14:0] meet_vertex;

  logic visited_read_enable;
  logic [6:0] visited_read_address;
  logic [63:0] visited_read_data;
  logic visited_write_enable;
  logic [6:0] visited_write_address;
  logic [63:0] visited_write_data;
  logic [63:0] visited_write_mask;

  logic [1:0] frontier_valid;
  logic [11:0] frontier_index [2];
  logic [1:0] frontier_pop;
  logic [COUNT_BITS-1:0] frontier_occupancy [2];
  logic [COUNT_BITS-1:0] level_count [2];
  logic [1:0] overflow;
  logic [1:0] frontier_enable;
  logic [1:0] frontier_write;
  logic [7:0] frontier_address [2];
  logic [63:0] frontier_write_data [2];
  logic [63:0] frontier_read_data [2];

  logic [3:0] lookup_select;
  logic [7:0] lookup_word;
  logic lookup_valid;
  logic [15:0] lookup_parent;
  logic [3:0] parent_enable;
  logic [3:0] parent_write;
  logic [7:0] parent_address [4];
  logic [127:0] parent_write_data [4];
  logic [127:0] parent_read_data [4];

  logic [LOOKUP_SLICE_CYCLES-1:0] lookup_history;
  logic unused_ports;

  // reset register; every flop of the slice resets synchronously from it
  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  assign reset = ~reset_n;

  // input port registers
  always_ff @(posedge core_clk) begin
    if (reset) begin
      fetch_req_ready_q <= 1'b0;
      fetch_rsp_valid_q <= 1'b0;
      xbar_out_credit_q <= 1'b0;
      xbar_in_valid_q <= '0;
      lookup_req_valid_q <= 1'b0;
      ctrl_valid_q <= 1'b0;
    end
    else begin
      fetch_req_ready_q <= fetch_req_ready;
      fetch_rsp_valid_q <= fetch_rsp_valid;
      xbar_out_credit_q <= xbar_out_credit;
      xbar_in_valid_q <= xbar_in_valid;
      lookup_req_valid_q <= lookup_req_valid;
      ctrl_valid_q <= ctrl_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    fetch_rsp_data_q <= fetch_rsp_data;
    xbar_in_data_q <= xbar_in_data;
    lookup_req_side_q <= lookup_req_side;
    lookup_req_index_q <= lookup_req_index;
    ctrl_command_q <= ctrl_command;
    ctrl_side_q <= ctrl_side;
    ctrl_vertex_q <= ctrl_vertex;
  end

  // fetch request port
  // The request is held until the edge that sees ready, so the hold enable is
  // the one path from an input pin to a flop without an input register.
  assign request_free = ~fetch_req_valid | fetch_req_ready;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      fetch_req_valid <= 1'b0;
    end
    else if (request_free) begin
      fetch_req_valid <= request_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (request_free) begin
      fetch_req_vertex <= request_vertex;
    end
  end

  // output port registers
  always_ff @(posedge core_clk) begin
    if (reset) begin
      fetch_rsp_ready <= 1'b0;
      xbar_out_valid <= 1'b0;
      xbar_in_credit <= 1'b0;
      lookup_rsp_valid <= 1'b0;
      stat_done <= 1'b0;
      stat_meet_valid <= 1'b0;
      stat_idle <= 1'b1;
    end
    else begin
      fetch_rsp_ready <= response_ready;
      xbar_out_valid <= xbar_valid;
      xbar_in_credit <= queue_pop;
      lookup_rsp_valid <= lookup_valid;
      stat_done <= done;
      stat_meet_valid <= meet_valid;
      stat_idle <= idle;
    end
  end

  always_ff @(posedge core_clk) begin
    xbar_out_data <= xbar_data;
    lookup_rsp_parent <= lookup_parent;
    stat_count <= done_count;
    stat_overflow <= done_overflow;
    stat_meet_vertex <= meet_vertex;
  end

  // lookup answer exactly LOOKUP_SLICE_CYCLES edges after the request is sampled
  always_ff @(posedge core_clk) begin
    if (reset) begin
      lookup_history <= '0;
    end
    else begin
      lookup_history <= {lookup_history[LOOKUP_SLICE_CYCLES-2:0], lookup_req_valid};
    end
  end

`ifndef SYNTHESIS
  // state is arbitrary until a reset has passed the reset pipeline, whose stages
  // also start arbitrary, so the checks wait for a reset held for four cycles
  logic [2:0] reset_cycles = '0;
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!reset) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 1'b1;
    end
    if (reset && reset_cycles == 3'd3) begin
      reset_seen <= 1'b1;
    end
  end

  a_lookup_latency: assert property (@(posedge core_clk) disable iff (reset || !reset_seen)
    lookup_rsp_valid == lookup_history[LOOKUP_SLICE_CYCLES-1]);
`endif

  // scan is inserted after synthesis
  assign scan_out = '0;
  assign unused_ports = ^{test_mode, scan_en, scan_in, fetch_rsp_data_q[29:15]};

  pqe_slice_control u_slice_control (
    .clock(core_clk),
    .reset(reset),
    .command_valid(ctrl_valid_q),
    .command(ctrl_command_q),
    .command_side(ctrl_side_q),
    .command_index(ctrl_vertex_q[2:0]),
    .own_index(own_index),
    .clear_start(clear_start),
    .seed_start(seed_start),
    .expand_start(expand_start),
    .stop(stop),
    .level_start(level_start),
    .marker(marker),
    .fetch_finished(fetch_finished),
    .fetch_idle(fetch_idle),
    .queue_empty(queue_empty),
    .queue_single(queue_single),
    .pipeline_busy(pipeline_busy),
    .clear_done(clear_done),
    .update_empty(update_empty),
    .level_count(level_count),
    .overflow(overflow),
    .done(done),
    .done_count(done_count),
    .done_overflow(done_overflow),
    .idle(idle)
  );

  pqe_fetch_control u_fetch_control (
    .clock(core_clk),
    .reset(reset),
    .own_index(own_index),
    .expand_start(expand_start),
    .expand_side(ctrl_side_q),
    .stop(stop),
    .finished(fetch_finished),
    .idle(fetch_idle),
    .frontier_valid(frontier_valid),
    .frontier_index(frontier_index),
    .frontier_occupancy(frontier_occupancy),
    .frontier_pop(frontier_pop),
    .request_valid(request_valid),
    .request_vertex(request_vertex),
    .request_free(request_free),
    .request_port_valid(fetch_req_valid),
    .request_port_index(fetch_req_vertex[14:3]),
    .request_port_ready(fetch_req_ready_q),
    .response_port_valid(fetch_rsp_valid_q),
    .response_port_last(fetch_rsp_data_q[31]),
    .response_port_empty(fetch_rsp_data_q[30]),
    .response_port_neighbor(fetch_rsp_data_q[14:0]),
    .response_port_ready(fetch_rsp_ready),
    .response_ready(response_ready),
    .xbar_credit(xbar_out_credit_q),
    .xbar_valid(xbar_valid),
    .xbar_data(xbar_data)
  );

  pqe_probe_queue u_probe_queue (
    .clock(core_clk),
    .reset(reset),
    .write_valid(xbar_in_valid_q),
    .write_data(xbar_in_data_q),
    .head_valid(queue_valid),
    .head_data(queue_data),
    .pop(queue_pop),
    .empty(queue_empty),
    .single(queue_single)
  );

  pqe_visited_pipeline #(
    .UPDATE_DEPTH(UPDATE_DEPTH)
  ) u_visited_pipeline (
    .clock(core_clk),
    .reset(reset),
    .queue_valid(queue_valid),
    .queue_data(queue_data),
    .queue_pop(queue_pop),
    .marker(marker),
    .seed_start(seed_start),
    .seed_side(ctrl_side_q),
    .seed_vertex(ctrl_vertex_q),
    .clear_start(clear_start),
    .clear_done(clear_done),
    .busy(pipeline_busy),
    .update_valid(update_valid),
    .update_queue(update_queue),
    .update_word(update_word),
    .update_field(update_field),
    .update_parent(update_parent),
    .update_done(update_done),
    .push_valid(push_valid),
    .push_index(push_index),
    .meet_valid(meet_valid),
    .meet_vertex(meet_vertex),
    .ram_read_enable(visited_read_enable),
    .ram_read_address(visited_read_address),
    .ram_read_data(visited_read_data),
    .ram_write_enable(visited_write_enable),
    .ram_write_address(visited_write_address),
    .ram_write_data(visited_write_data),
    .ram_write_mask(visited_write_mask)
  );

  pqe_visited_ram u_visited_ram (
    .clock(core_clk),
    .read_enable(visited_read_enable),
    .read_address(visited_read_address),
    .read_data(visited_read_data),
    .write_enable(visited_write_enable),
    .write_address(visited_write_address),
    .write_data(visited_write_data),
    .write_mask(visited_write_mask)
  );

  // frontier FIFOs, one a side
  for (genvar s = 0; s < 2; s++) begin : g_frontier
    pqe_frontier u_frontier (
      .clock(core_clk),
      .reset(reset),
      .clear(clear_start),
      .level_start(level_start),
      .push_valid(push_valid[s]),
      .push_index(push_index),
      .head_valid(frontier_valid[s]),
      .head_index(frontier_index[s]),
      .pop(frontier_pop[s]),
      .occupancy(frontier_occupancy[s]),
      .level_count(level_count[s]),
      .overflow(overflow[s]),
      .ram_enable(frontier_enable[s]),
      .ram_write(frontier_write[s]),
      .ram_address(frontier_address[s]),
      .ram_write_data(frontier_write_data[s]),
      .ram_read_data(frontier_read_data[s])
    );

    pqe_frontier_ram u_ram (
      .clock(core_clk),
      .enable(frontier_enable[s]),
      .write(frontier_write[s]),
      .address(frontier_address[s]),
      .write_data(frontier_write_data[s]),
      .read_data(frontier_read_data[s])
    );
  end

  // parent arrays, array 2*side + index[0]
  for (genvar m = 0; m < 4; m++) begin : g_parent
    pqe_parent_update #(
      .DEPTH(UPDATE_DEPTH)
    ) u_parent_update (
      .clock(core_clk),
      .reset(reset),
      .push_valid(update_valid && update_queue == 2'(m)),
      .push_word(update_word),
      .push_field(update_field),
      .push_parent(update_parent),
      .done(update_done[m]),
      .empty(update_empty[m]),
      .lookup_valid(lookup_select[m]),
      .lookup_word(lookup_word),
      .ram_enable(parent_enable[m]),
      .ram_write(parent_write[m]),
      .ram_address(parent_address[m]),
      .ram_write_data(parent_write_data[m]),
      .ram_read_data(parent_read_data[m])
    );

    pqe_parent_ram u_ram (
      .clock(core_clk),
      .enable(parent_enable[m]),
      .write(parent_write[m]),
      .address(parent_address[m]),
      .write_data(parent_write_data[m]),
      .read_data(parent_read_data[m])
    );
  end

  pqe_lookup u_lookup (
    .clock(core_clk),
    .reset(reset),
    .request_valid(lookup_req_valid_q),
    .request_side(lookup_req_side_q),
    .request_index(lookup_req_index_q),
    .array_select(lookup_select),
    .array_word(lookup_word),
    .array_data(parent_read_data),
    .response_valid(lookup_valid),
    .response_parent(lookup_parent)
  );

endmodule
