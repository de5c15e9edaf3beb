module pqe_engine
  import pqe_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,

  output logic [7:0] fetch_req_valid,
  input  logic [7:0] fetch_req_ready,
  output logic [127:0] fetch_req_vertex,
  input  logic [7:0] fetch_rsp_valid,
  output logic [7:0] fetch_rsp_ready,
  input  logic [255:0] fetch_rsp_data,

  input  logic reg_req,
  output logic reg_ack,
  input  logic reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  input  logic test_mode,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // chains are stitched after synthesis
  assign scan_out = '0;

  // resets
  logic core_reset_n;
  logic reg_reset_n;

  pqe_reset_sync u_core_reset_sync (
    .clock(core_clk),
    .reset_in_n(core_rst_n),
    .reset_out_n(core_reset_n)
  );

  pqe_reset_sync u_reg_reset_sync (
    .clock(reg_clk),
    .reset_in_n(reg_rst_n),
    .reset_out_n(reg_reset_n)
  );

  // clock gates at the root
  logic clock_enable;
  logic trunk_clock;
  logic crossbar_clock;
  logic walker_clock;

  pqe_clock_gate u_trunk_gate (
    .clock(core_clk),
    .enable(clock_enable),
    .test_enable(test_mode),
    .gated_clock(trunk_clock)
  );

  pqe_clock_gate u_crossbar_gate (
    .clock(core_clk),
    .enable(clock_enable),
    .test_enable(test_mode),
    .gated_clock(crossbar_clock)
  );

  pqe_clock_gate u_walker_gate (
    .clock(core_clk),
    .enable(clock_enable),
    .test_enable(test_mode),
    .gated_clock(walker_clock)
  );

  // register block
  logic core_ready;
  logic start;
  logic abort;
  logic clear_start_error;
  logic [VERTEX_BITS-1:0] source;
  logic [VERTEX_BITS-1:0] target;
  logic busy;
  logic [2:0] result;
  logic start_error;
  logic [6:0] hops;
  logic [6:0] forward_levels;
  logic [6:0] reverse_levels;
  logic [31:0] search_probes;
  logic [31:0] search_cycles;
  logic [31:0] sustained_probes;
  logic [31:0] sustained_cycles;
  logic lookup_measured;
  logic [7:0] lookup_cycles;
  logic [6:0] path_index;
  logic [VERTEX_BITS-1:0] path_vertex;

  pqe_register_block u_register_block (
    .reg_clock(reg_clk),
    .reg_reset_n(reg_reset_n),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .core_clock(core_clk),
    .core_reset_n(core_reset_n),
    .core_ready(core_ready),
    .start(start),
    .abort(abort),
    .clear_start_error(clear_start_error),
    .source(source),
    .target(target),
    .busy(busy),
    .result(result),
    .start_error(start_error),
    .hops(hops),
    .forward_levels(forward_levels),
    .reverse_levels(reverse_levels),
    .search_probes(search_probes),
    .search_cycles(search_cycles),
    .sustained_probes(sustained_probes),
    .sustained_cycles(sustained_cycles),
    .lookup_measured(lookup_measured),
    .lookup_cycles(lookup_cycles),
    .path_index(path_index),
    .path_vertex(path_vertex)
  );

  // query control
  logic [SLICES-1:0] ctrl_valid;
  logic [1:0] ctrl_command;
  logic ctrl_side;
  logic [SLICES-1:0][VERTEX_BITS-1:0] ctrl_vertex;
  logic [SLICES-1:0] stat_done;
  logic [SLICES-1:0][COUNT_BITS-1:0] stat_count;
  logic [SLICES-1:0] stat_overflow;
  logic [SLICES-1:0] stat_meet_valid;
  logic [SLICES-1:0][VERTEX_BITS-1:0] stat_meet_vertex;
  logic [SLICES-1:0] stat_idle;
  logic [SLICES-1:0] probe_entered;
  logic crossbar_empty;
  logic walk_start;
  logic walk_abort;
  logic [6:0] walk_forward_levels;
  logic [6:0] walk_reverse_levels;
  logic [VERTEX_BITS-1:0] walk_vertex;
  logic walk_busy;
  logic walk_done;

  pqe_query_control u_query_control (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .start(start),
    .abort(abort),
    .clear_start_error(clear_start_error),
    .source(source),
    .target(target),
    .busy(busy),
    .core_ready(core_ready),
    .clock_enable(clock_enable),
    .start_error(start_error),
    .result(result),
    .hops(hops),
    .forward_levels(forward_levels),
    .reverse_levels(reverse_levels),
    .search_probes(search_probes),
    .search_cycles(search_cycles),
    .sustained_probes(sustained_probes),
    .sustained_cycles(sustained_cycles),
    .ctrl_valid(ctrl_valid),
    .ctrl_command(ctrl_command),
    .ctrl_side(ctrl_side),
    .ctrl_vertex(ctrl_vertex),
    .stat_done(stat_done),
    .stat_count(stat_count),
    .stat_overflow(stat_overflow),
    .stat_meet_valid(stat_meet_valid),
    .stat_meet_vertex(stat_meet_vertex),
    .stat_idle(stat_idle),
    .probe_entered(probe_entered),
    .crossbar_empty(crossbar_empty),
    .walk_start(walk_start),
    .walk_abort(walk_abort),
    .walk_forward_levels(walk_forward_levels),
    .walk_reverse_levels(walk_reverse_levels),
    .walk_vertex(walk_vertex),
    .walk_busy(walk_busy),
    .walk_done(walk_done)
  );

  // path walker
  logic [SLICES-1:0] lookup_req_valid;
  logic lookup_req_side;
  logic [INDEX_BITS-1:0] lookup_req_index;
  logic [SLICES-1:0] lookup_rsp_valid;
  logic [SLICES-1:0][15:0] lookup_rsp_parent;

  pqe_path_walker u_path_walker (
    .clock(walker_clock),
    .reset_n(core_reset_n),
    .start(walk_start),
    .abort(walk_abort),
    .forward_levels(walk_forward_levels),
    .reverse_levels(walk_reverse_levels),
    .meet_vertex(walk_vertex),
    .busy(walk_busy),
    .done(walk_done),
    .lookup_req_valid(lookup_req_valid),
    .lookup_req_side(lookup_req_side),
    .lookup_req_index(lookup_req_index),
    .lookup_rsp_valid(lookup_rsp_valid),
    .lookup_rsp_parent(lookup_rsp_parent),
    .measured(lookup_measured),
    .measured_cycles(lookup_cycles),
    .path_index(path_index),
    .path_vertex(path_vertex)
  );

  // crossbar
  logic [SLICES-1:0] xbar_out_valid;
  logic [SLICES-1:0][31:0] xbar_out_data;
  logic [SLICES-1:0] xbar_out_credit;
  logic [SLICES-1:0][1:0] xbar_in_valid;
  logic [SLICES-1:0][1:0][31:0] xbar_in_data;
  logic [SLICES-1:0] xbar_in_credit;

  pqe_crossbar u_crossbar (
    .clock(crossbar_clock),
    .reset_n(core_reset_n),
    .xbar_out_valid(xbar_out_valid),
    .xbar_out_data(xbar_out_data),
    .xbar_out_credit(xbar_out_credit),
    .xbar_in_valid(xbar_in_valid),
    .xbar_in_data(xbar_in_data),
    .xbar_in_credit(xbar_in_credit),
    .probe_entered(probe_entered),
    .empty(crossbar_empty)
  );

  // slice rows
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic slice_reset_n;
    logic ctrl_valid_row;
    logic [1:0] ctrl_command_row;
    logic ctrl_side_row;
    logic [VERTEX_BITS-1:0] ctrl_vertex_row;
    logic stat_done_row;
    logic [COUNT_BITS-1:0] stat_count_row;
    logic stat_overflow_row;
    logic stat_meet_valid_row;
    logic [VERTEX_BITS-1:0] stat_meet_vertex_row;
    logic stat_idle_row;
    logic lookup_req_valid_row;
    logic lookup_req_side_row;
    logic [INDEX_BITS-1:0] lookup_req_index_row;
    logic lookup_rsp_valid_row;
    logic [15:0] lookup_rsp_parent_row;

    // The row registers take the crossbar's gated clock, which has the
    // trunk's enable, so that the spine's tree balances them with the
    // spine's own registers rather than the slice trunk.
    pqe_row_register u_row (
      .clock(crossbar_clock),
      .core_reset_n(core_reset_n),
      .slice_reset_n(slice_reset_n),
      .spine_ctrl_valid(ctrl_valid[s]),
      .spine_ctrl_command(ctrl_command),
      .spine_ctrl_side(ctrl_side),
      .spine_ctrl_vertex(ctrl_vertex[s]),
      .ctrl_valid(ctrl_valid_row),
      .ctrl_command(ctrl_command_row),
      .ctrl_side(ctrl_side_row),
      .ctrl_vertex(ctrl_vertex_row),
      .stat_done(stat_done_row),
      .stat_count(stat_count_row),
      .stat_overflow(stat_overflow_row),
      .stat_meet_valid(stat_meet_valid_row),
      .stat_meet_vertex(stat_meet_vertex_row),
      .stat_idle(stat_idle_row),
      .spine_stat_done(stat_done[s]),
      .spine_stat_count(stat_count[s]),
      .spine_stat_overflow(stat_overflow[s]),
      .spine_stat_meet_valid(stat_meet_valid[s]),
      .spine_stat_meet_vertex(stat_meet_vertex[s]),
      .spine_stat_idle(stat_idle[s]),
      .spine_lookup_req_valid(lookup_req_valid[s]),
      .spine_lookup_req_side(lookup_req_side),
      .spine_lookup_req_index(lookup_req_index),
      .lookup_req_valid(lookup_req_valid_row),
      .lookup_req_side(lookup_req_side_row),
      .lookup_req_index(lookup_req_index_row),
      .lookup_rsp_valid(lookup_rsp_valid_row),
      .lookup_rsp_parent(lookup_rsp_parent_row),
      .spine_lookup_rsp_valid(lookup_rsp_valid[s]),
      .spine_lookup_rsp_parent(lookup_rsp_parent[s])
    );

    // slice scan outputs stay open until the chains are stitched
    pqe_slice u_slice (
      .core_clk(trunk_clock),
      .core_rst_n(slice_reset_n),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .scan_in(scan_in[2*s+1:2*s]),
      .scan_out(),
      .fetch_req_valid(fetch_req_valid[s]),
      .fetch_req_ready(fetch_req_ready[s]),
      .fetch_req_vertex(fetch_req_vertex[16*s+15:16*s]),
      .fetch_rsp_valid(fetch_rsp_valid[s]),
      .fetch_rsp_ready(fetch_rsp_ready[s]),
      .fetch_rsp_data(fetch_rsp_data[32*s+31:32*s]),
      .xbar_out_valid(xbar_out_valid[s]),
      .xbar_out_data(xbar_out_data[s]),
      .xbar_out_credit(xbar_out_credit[s]),
      .xbar_in_valid(xbar_in_valid[s]),
      .xbar_in_data(xbar_in_data[s]),
      .xbar_in_credit(xbar_in_credit[s]),
      .lookup_req_valid(lookup_req_valid_row),
      .lookup_req_side(lookup_req_side_row),
      .lookup_req_index(lookup_req_index_row),
      .lookup_rsp_valid(lookup_rsp_valid_row),
      .lookup_rsp_parent(lookup_rsp_parent_row),
      .ctrl_valid(ctrl_valid_row),
      .ctrl_command(ctrl_command_row),
      .ctrl_side(ctrl_side_row),
      .ctrl_vertex(ctrl_vertex_row),
      .stat_done(stat_done_row),
      .stat_count(stat_count_row),
      .stat_overflow(stat_overflow_row),
      .stat_meet_valid(stat_meet_valid_row),
      .stat_meet_vertex(stat_meet_vertex_row),
      .stat_idle(stat_idle_row)
    );
  end

endmodule
