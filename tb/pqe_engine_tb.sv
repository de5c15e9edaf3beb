`timescale 1ns/1ps

module pqe_engine_tb;
  import pqe_bench_pkg::*;

  // register map
  localparam int REG_ID = 'h000;
  localparam int REG_CONTROL = 'h001;
  localparam int REG_STATUS = 'h002;
  localparam int REG_SOURCE = 'h003;
  localparam int REG_TARGET = 'h004;
  localparam int REG_HOPS = 'h005;
  localparam int REG_LOOKUP_CYCLES = 'h006;
  localparam int REG_SEARCH_PROBES = 'h008;
  localparam int REG_SEARCH_CYCLES = 'h009;
  localparam int REG_SUSTAINED_PROBES = 'h00a;
  localparam int REG_SUSTAINED_CYCLES = 'h00b;
  localparam int REG_PATH = 'h040;
  localparam logic [31:0] ID_VALUE = 32'h5051_4501;
  localparam logic [31:0] LOOKUP_CLEARED = 32'h0000_00ff;

  localparam logic [31:0] CONTROL_START = 32'h1;
  localparam logic [31:0] CONTROL_ABORT = 32'h2;
  localparam logic [31:0] STATUS_CLEAR_FLAGS = 32'h300;

  localparam int ACK_TIMEOUT = 40;
  localparam int ACK_AFTER_REG_RESET = 12;
  localparam int CORE_READY_CYCLES = 16;
  localparam int CORE_RESET_MIN = 40;
  localparam int REG_RESET_MIN = 8;
  localparam int QUERY_TIMEOUT = 200000;

  // run options
  logic [255:0] test_name = "workload";
  int seed = 1;
  real core_period_ns = 1.0;
  real reg_period_ns = 5.0;
  real reg_phase_ns = 1.3;
  real watchdog_ns = 400000.0;

  // engine ports
  logic core_clk = 0;
  logic reg_clk = 0;
  logic core_rst_n = 0;
  logic reg_rst_n = 0;
  wire [7:0] fetch_req_valid;
  wire [7:0] fetch_req_ready;
  wire [127:0] fetch_req_vertex;
  wire [7:0] fetch_rsp_valid;
  wire [7:0] fetch_rsp_ready;
  wire [255:0] fetch_rsp_data;
  logic reg_req = 0;
  wire reg_ack;
  logic reg_write = 0;
  logic [11:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  wire [31:0] reg_rdata;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = 0;
  wire [15:0] scan_out;

  pqe_engine dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .fetch_req_valid(fetch_req_valid),
    .fetch_req_ready(fetch_req_ready),
    .fetch_req_vertex(fetch_req_vertex),
    .fetch_rsp_valid(fetch_rsp_valid),
    .fetch_rsp_ready(fetch_rsp_ready),
    .fetch_rsp_data(fetch_rsp_data),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // fetch unit

  int fetch_latency = 12;
  int fetch_stall_percent = 0;
  int fetch_ready_gap_percent = 0;
  bit fetch_ready_after_valid = 0;
  logic engine_idle = 1;
  logic abort_seen = 0;
  int link_outstanding [SLICES];

  for (genvar s = 0; s < SLICES; s++) begin : link
    pqe_fetch_model #(.LINK(s)) fetch (
      .core_clk(core_clk),
      .core_rst_n(core_rst_n),
      .latency(fetch_latency),
      .stall_percent(fetch_stall_percent),
      .ready_gap_percent(fetch_ready_gap_percent),
      .ready_after_valid(fetch_ready_after_valid),
      .engine_idle(engine_idle),
      .abort_seen(abort_seen),
      .req_valid(fetch_req_valid[s]),
      .req_ready(fetch_req_ready[s]),
      .req_vertex(fetch_req_vertex[16 * s +: 16]),
      .rsp_valid(fetch_rsp_valid[s]),
      .rsp_ready(fetch_rsp_ready[s]),
      .rsp_data(fetch_rsp_data[32 * s +: 32]),
      .outstanding(link_outstanding[s])
    );
  end

  function automatic int outstanding_total();
    int sum = 0;
    for (int s = 0; s < SLICES; s++)
      sum += link_outstanding[s];
    return sum;
  endfunction

  longint core_cycle = 0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // register port driver

  bit bench_started = 0;
  bit access_open = 0;
  bit access_at_once = 0;
  int access_cycles = 0;
  realtime request_rise_time = 0;
  realtime ack_time = 0;
  int reg_reset_cycles = 0;

  // the controller drops its request as soon as the register reset falls
  always @(negedge reg_rst_n)
    reg_req = 0;

  always @(negedge reg_clk) begin
    if (reg_rst_n !== 1'b1) begin
      if (reg_reset_cycles < 4)
        reg_reset_cycles++;
      else if (reg_ack !== 1'b0)
        bench_error("reg_ack is not low during the register reset");
    end
    else begin
      reg_reset_cycles = 0;
      if (bench_started && reg_ack === 1'b1 && !access_open)
        bench_error("reg_ack rose without an access");
    end
  end

  // One process carries out every access, so the handshake code is built once.
  bit access_go = 0;
  bit access_done = 0;
  bit access_write_argument = 0;
  int access_address_argument = 0;
  logic [31:0] access_data_argument = 0;
  logic [31:0] access_read_data = 0;
  bit access_completed = 0;

  task automatic reg_access(input bit write, input int address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit completed);
    if (access_go || access_open)
      bench_error("two register accesses at once");
    access_write_argument = write;
    access_address_argument = address;
    access_data_argument = data;
    access_done = 0;
    access_go = 1;
    wait (access_done);
    read_data = access_read_data;
    completed = access_completed;
  endtask

  initial begin : register_driver
    forever begin
      wait (access_go);
      access_go = 0;
      perform_access(access_write_argument, access_address_argument, access_data_argument,
                     access_read_data, access_completed);
      access_done = 1;
    end
  end

  task automatic perform_access(input bit write, input int address, input logic [31:0] data,
                                output logic [31:0] read_data, output bit completed);
    int cycles;
    read_data = 0;
    completed = 0;
    // an access at once raises reg_req in the same time step, between clock edges
    if (!access_at_once || reg_rst_n !== 1'b1 || reg_ack !== 1'b0)
      @(negedge reg_clk);
    access_at_once = 0;
    while (reg_rst_n !== 1'b1 || reg_ack !== 1'b0)
      @(negedge reg_clk);

    if (write && address == REG_CONTROL && data[0]) begin
      engine_idle = 0;
      abort_seen = 0;
    end
    reg_write = write;
    reg_addr = address[11:0];
    reg_wdata = data;
    reg_req = 1;
    access_open = 1;
    request_rise_time = $realtime;

    cycles = 0;
    forever begin
      @(negedge reg_clk);
      if (reg_rst_n !== 1'b1) begin
        reg_req = 0;
        access_open = 0;
        return;
      end
      cycles++;
      if (reg_ack === 1'b1)
        break;
      if (cycles >= ACK_TIMEOUT) begin
        bench_error($sformatf("no acknowledge for %s of address %h", write ? "write" : "read", address));
        reg_req = 0;
        access_open = 0;
        return;
      end
    end
    access_cycles = cycles;
    ack_time = $realtime;
    read_data = reg_rdata;
    if (write && address == REG_CONTROL && data[1:0] == 2'b10)
      abort_seen = 1;
    reg_req = 0;

    cycles = 0;
    forever begin
      @(negedge reg_clk);
      if (reg_rst_n !== 1'b1 || reg_ack === 1'b0)
        break;
      if (reg_rdata !== read_data)
        bench_error("reg_rdata changed while reg_ack was high");
      cycles++;
      if (cycles >= ACK_TIMEOUT) begin
        bench_error("reg_ack stays high after the request was dropped");
        break;
      end
    end
    access_open = 0;
    completed = 1;
  endtask

  task automatic reg_write_checked(input int address, input logic [31:0] data);
    logic [31:0] unused;
    bit completed;
    reg_access(1, address, data, unused, completed);
    if (!completed)
      bench_error($sformatf("write of address %h did not complete", address));
  endtask

  task automatic reg_read_checked(input int address, output logic [31:0] data);
    bit completed;
    reg_access(0, address, 0, data, completed);
    if (!completed)
      bench_error($sformatf("read of address %h did not complete", address));
  endtask

  task automatic expect_register(input int address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    reg_read_checked(address, data);
    bench_check(data === expected, $sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  // resets

  realtime core_assert_time = 0;
  realtime core_release_time = 0;

  task automatic core_reset(input int cycles);
    core_rst_n = 0;
    core_assert_time = $realtime;
    abort_seen = 0;
    #(cycles * core_period_ns);
    core_rst_n = 1;
    core_release_time = $realtime;
    engine_idle = 1;
  endtask

  task automatic reg_reset(input int cycles);
    reg_rst_n = 0;
    #(cycles * reg_period_ns);
    reg_rst_n = 1;
  endtask

  // returns at the earliest time the core takes an access after its reset
  task automatic wait_core_ready();
    realtime ready;
    ready = core_release_time + CORE_READY_CYCLES * core_period_ns;
    if ($realtime < ready)
      #(ready - $realtime);
  endtask

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // waits for `count` fetch requests of the running query, at most all but one of them
  task automatic wait_requests(input int count, input int timeout_cycles);
    longint limit;
    limit = core_cycle + timeout_cycles;
    if (count >= model_requests_through(model_levels))
      count = model_requests_through(model_levels) - 1;
    while (request_log_count < count && core_cycle < limit)
      @(negedge core_clk);
    if (request_log_count < count)
      bench_error($sformatf("only %0d fetch requests seen, waited for %0d", request_log_count, count));
  endtask

  // queries

  int query_source = 0;
  int query_target = 0;
  int query_number = 0;
  longint query_start_cycle = 0;
  longint query_end_cycle = 0;
  bit expect_start_error = 0;
  bit collect_figures = 0;
  bit read_lookup_each_query = 0;
  longint sum_sustained_probes = 0;
  longint sum_sustained_cycles = 0;
  longint sum_search_probes = 0;
  longint sum_search_cycles = 0;
  int last_result = RESULT_NONE;
  int path_vertex [MAX_HOPS + 1];

  task automatic load_operands(input int source, input int target);
    reg_write_checked(REG_SOURCE, source);
    reg_write_checked(REG_TARGET, target);
  endtask

  // start with the operands already in SOURCE and TARGET
  task automatic do_start_loaded(input int source, input int target, input logic [31:0] control);
    model_query(source, target);
    query_source = source;
    query_target = target;
    request_log_clear();
    query_start_cycle = core_cycle;
    reg_write_checked(REG_CONTROL, control);
  endtask

  task automatic do_wait_idle();
    logic [31:0] status;
    longint limit;
    limit = core_cycle + QUERY_TIMEOUT;
    forever begin
      reg_read_checked(REG_STATUS, status);
      if (status[0] == 1'b0)
        break;
      if (core_cycle > limit) begin
        bench_error($sformatf("query %0d to %0d still busy after %0d cycles", query_source, query_target, QUERY_TIMEOUT));
        break;
      end
    end
    engine_idle = 1;
    query_end_cycle = core_cycle;
    for (int s = 0; s < SLICES; s++)
      if (link_outstanding[s] != 0)
        bench_error($sformatf("busy reads 0 with %0d neighbor lists still owed on link %0d", link_outstanding[s], s));
  endtask

  task automatic check_path(input int hops);
    logic [31:0] data;
    for (int i = 0; i <= hops; i++) begin
      reg_read_checked(REG_PATH + i, data);
      bench_check(data[31:15] == 0, $sformatf("PATH[%0d] reads %h, bits 31:15 set", i, data));
      path_vertex[i] = int'(data[14:0]);
    end
    bench_check(path_vertex[0] == query_source, $sformatf("PATH[0] is %0d, source is %0d", path_vertex[0], query_source));
    bench_check(path_vertex[hops] == query_target, $sformatf("PATH[%0d] is %0d, target is %0d", hops, path_vertex[hops], query_target));
    for (int i = 0; i < hops; i++)
      bench_check(graph_has_edge(path_vertex[i], path_vertex[i + 1]),
                  $sformatf("PATH[%0d] %0d to PATH[%0d] %0d is not an edge", i, path_vertex[i], i + 1, path_vertex[i + 1]));
  endtask

  // A side can complete 64 levels, which the 6-bit fields of HOPS cannot hold,
  // so 64 is accepted either as 7 bits (bits 22:16, 30:24) or truncated to 0.
  function automatic bit level_field_matches(input logic [6:0] field, input int levels);
    if (levels == MAX_HOPS)
      return field == 7'd64 || field == 7'd0;
    return field == 7'(levels);
  endfunction

  task automatic check_levels(input logic [31:0] hops_word);
    bench_check(level_field_matches(hops_word[22:16], model_forward_levels),
                $sformatf("HOPS forward levels %0d, expected %0d", hops_word[22:16], model_forward_levels));
    bench_check(level_field_matches(hops_word[30:24], model_reverse_levels),
                $sformatf("HOPS reverse levels %0d, expected %0d", hops_word[30:24], model_reverse_levels));
    bench_check(hops_word[23] == 0 && hops_word[31] == 0, $sformatf("HOPS %h has undefined bits set", hops_word));
  endtask

  // reads and judges the result of the query that has just ended
  task automatic do_check_query(output int result);
    logic [31:0] status;
    logic [31:0] hops_word;
    logic [31:0] search_probes;
    logic [31:0] search_cycles;
    logic [31:0] sustained_probes;
    logic [31:0] sustained_cycles;
    bit allowed;
    string overflow_text;
    int levels;
    int expected_probes;
    int expected_sustained;
    longint elapsed;

    elapsed = query_end_cycle - query_start_cycle;
    reg_read_checked(REG_STATUS, status);
    result = int'(status[3:1]);
    last_result = result;
    bench_check(status[0] == 1'b0, "STATUS busy is 1 after the query ended");
    bench_check(status[31:10] == 0 && status[7:4] == 0, $sformatf("STATUS %h has undefined bits set", status));
    bench_check(status[8] == expect_start_error,
                $sformatf("STATUS start_error is %0d, expected %0d", status[8], expect_start_error));

    allowed = 0;
    case (result)
      RESULT_PATH: allowed = (model_outcome == RESULT_PATH);
      RESULT_NO_PATH: allowed = (model_outcome == RESULT_NO_PATH) || (model_outcome == RESULT_TOO_LONG && model_either_end);
      RESULT_TOO_LONG: allowed = (model_outcome == RESULT_TOO_LONG);
      RESULT_OVERFLOW: allowed = model_overflow_allowed;
      default: allowed = 0;
    endcase
    check_count++;
    overflow_text = model_overflow_allowed ? " or overflow" : "";
    if (!allowed)
      bench_error($sformatf("query %0d to %0d: result %s, expected %s%s (distance %0d, levels %0d/%0d)",
                            query_source, query_target, result_name(result), result_name(model_outcome),
                            overflow_text, model_distance,
                            model_forward_levels, model_reverse_levels));

    // levels that ran
    levels = model_levels;
    if (result == RESULT_OVERFLOW) begin
      levels = -1;
      for (int l = 1; l <= model_levels; l++)
        if (model_requests_through(l) == request_log_count && model_overflow_possible[l - 1] && !model_meet[l - 1])
          levels = l;
      if (levels < 0) begin
        bench_error($sformatf("overflow after %0d requests matches no level that can overflow", request_log_count));
        levels = model_levels;
      end
    end
    if (allowed)
      check_requests(levels);

    reg_read_checked(REG_HOPS, hops_word);
    if (allowed && result == RESULT_PATH) begin
      bench_check(hops_word[6:0] == model_hops, $sformatf("HOPS %0d, shortest path has %0d", hops_word[6:0], model_hops));
      check_levels(hops_word);
      bench_check(hops_word[15:7] == 0, $sformatf("HOPS %h has undefined bits set", hops_word));
      check_path(model_hops);
    end
    else if (allowed && (result == RESULT_NO_PATH || result == RESULT_TOO_LONG))
      check_levels(hops_word);

    reg_read_checked(REG_SEARCH_PROBES, search_probes);
    reg_read_checked(REG_SEARCH_CYCLES, search_cycles);
    reg_read_checked(REG_SUSTAINED_PROBES, sustained_probes);
    reg_read_checked(REG_SUSTAINED_CYCLES, sustained_cycles);
    if (allowed) begin
      expected_probes = model_probes_through(levels);
      expected_sustained = model_sustained_through(levels);
      bench_check(delivered_probes == expected_probes,
                  $sformatf("fetch units delivered %0d probes, the frontiers hold %0d", delivered_probes, expected_probes));
      // seeds are not probes, and neither are empty-list words
      bench_check(search_probes == delivered_probes,
                  $sformatf("SEARCH_PROBES %0d, the fetch units delivered %0d neighbor words", search_probes, delivered_probes));
      bench_check(sustained_probes == expected_sustained,
                  $sformatf("SUSTAINED_PROBES %0d, expected %0d", sustained_probes, expected_sustained));
      if (expected_sustained == 0)
        bench_check(sustained_cycles == 0, $sformatf("SUSTAINED_CYCLES %0d without a sustained level", sustained_cycles));
      else
        bench_check(sustained_cycles * 8 >= sustained_probes && sustained_cycles <= search_cycles,
                    $sformatf("SUSTAINED_CYCLES %0d out of range (probes %0d, search cycles %0d)",
                              sustained_cycles, sustained_probes, search_cycles));
      bench_check(search_cycles * 8 >= expected_probes && search_cycles <= elapsed,
                  $sformatf("SEARCH_CYCLES %0d out of range (probes %0d, query took %0d cycles)",
                            search_cycles, expected_probes, elapsed));
    end

    if (collect_figures) begin
      sum_sustained_probes += sustained_probes;
      sum_sustained_cycles += sustained_cycles;
      sum_search_probes += search_probes;
      sum_search_cycles += search_cycles;
    end
    if (read_lookup_each_query)
      check_lookup_cycles();

    query_number++;
    $display("query %0d: %0d -> %0d %s hops %0d levels %0d/%0d probes %0d search cycles %0d sustained %0d/%0d elapsed %0d",
             query_number, query_source, query_target, result_name(result), hops_word[6:0],
             hops_word[21:16], hops_word[29:24], search_probes, search_cycles, sustained_probes,
             sustained_cycles, elapsed);
  endtask

  // every lookup since the last clear took the same number of cycles, at most 8
  task automatic check_lookup_cycles();
    logic [31:0] lookup;
    reg_read_checked(REG_LOOKUP_CYCLES, lookup);
    bench_check(lookup[31:16] == 0, $sformatf("LOOKUP_CYCLES %h has undefined bits set", lookup));
    if (lookup[15:8] != 0 || lookup[7:0] != 8'hff)
      bench_check(lookup[15:8] != 0 && lookup[7:0] == lookup[15:8] && lookup[15:8] <= 8,
                  $sformatf("LOOKUP_CYCLES least %0d most %0d", lookup[7:0], lookup[15:8]));
  endtask

  // counters of an aborted query
  // Words that arrive after the stop are discarded and are not probes. When the
  // stop takes effect cannot be seen at the ports, so only the bound is checked.
  task automatic check_aborted_counters(input string name);
    logic [31:0] search_probes;
    logic [31:0] sustained_probes;
    reg_read_checked(REG_SEARCH_PROBES, search_probes);
    reg_read_checked(REG_SUSTAINED_PROBES, sustained_probes);
    bench_check(search_probes <= delivered_probes,
                $sformatf("%s: SEARCH_PROBES %0d, the fetch units delivered only %0d neighbor words",
                          name, search_probes, delivered_probes));
    bench_check(sustained_probes <= search_probes,
                $sformatf("%s: SUSTAINED_PROBES %0d above SEARCH_PROBES %0d", name, sustained_probes, search_probes));
  endtask

  // intended outcome of a directed case
  task automatic do_check_case(input string name, input int source, input int target, input int intended, input int hops);
    model_query(source, target);
    if (model_outcome != intended || (intended == RESULT_PATH && model_hops != hops))
      bench_error($sformatf("case %s: graph gives %s with %0d hops, built for %s with %0d",
                            name, result_name(model_outcome), model_hops, result_name(intended), hops));
    $display("case %s", name);
  endtask

  // query operations
  // Like the register accesses, these run in one process and are built once.

  localparam int OPERATION_START = 1;
  localparam int OPERATION_WAIT = 2;
  localparam int OPERATION_CHECK = 3;
  localparam int OPERATION_CASE = 4;
  localparam int OPERATION_PICK = 5;

  bit operation_go = 0;
  bit operation_done = 0;
  int operation_code = 0;
  int operation_source = 0;
  int operation_target = 0;
  int operation_value = 0;
  int operation_hops = 0;
  logic [31:0] operation_control = 0;
  string operation_name = "";

  task automatic query_operation(input int code);
    operation_code = code;
    operation_done = 0;
    operation_go = 1;
    wait (operation_done);
  endtask

  initial begin : query_driver
    forever begin
      wait (operation_go);
      operation_go = 0;
      case (operation_code)
        OPERATION_START: do_start_loaded(operation_source, operation_target, operation_control);
        OPERATION_WAIT: do_wait_idle();
        OPERATION_CHECK: do_check_query(operation_value);
        OPERATION_CASE: do_check_case(operation_name, operation_source, operation_target, operation_value, operation_hops);
        OPERATION_PICK: do_pick_long_pair(operation_source, operation_target, operation_hops);
        default: bench_error("unknown query operation");
      endcase
      operation_done = 1;
    end
  end

  task automatic start_loaded(input int source, input int target, input logic [31:0] control);
    operation_source = source;
    operation_target = target;
    operation_control = control;
    query_operation(OPERATION_START);
  endtask

  task automatic start_query(input int source, input int target);
    load_operands(source, target);
    start_loaded(source, target, CONTROL_START);
  endtask

  task automatic wait_idle();
    query_operation(OPERATION_WAIT);
  endtask

  task automatic check_query(output int result);
    query_operation(OPERATION_CHECK);
    result = operation_value;
  endtask

  task automatic run_query(input int source, input int target);
    int result;
    start_query(source, target);
    wait_idle();
    check_query(result);
  endtask

  task automatic run_case(input string name, input int source, input int target, input int intended, input int hops);
    operation_name = name;
    operation_source = source;
    operation_target = target;
    operation_value = intended;
    operation_hops = hops;
    query_operation(OPERATION_CASE);
    run_query(source, target);
  endtask

  task automatic pick_long_pair(output int source, output int target, input int min_hops);
    operation_hops = min_hops;
    query_operation(OPERATION_PICK);
    source = operation_source;
    target = operation_target;
  endtask

  // vertex picking

  byte vertex_taken [VERTICES];

  function automatic void taken_clear();
    for (int v = 0; v < VERTICES; v++)
      vertex_taken[v] = 0;
  endfunction

  // a vertex not used yet whose bits under mask equal value
  function automatic int fresh_vertex_masked(input int mask, input int value);
    int v;
    for (int attempt = 0; attempt < 100000; attempt++) begin
      v = (random_below(VERTICES) & ~mask) | (value & mask);
      if (vertex_taken[v] == 0) begin
        vertex_taken[v] = 1;
        return v;
      end
    end
    bench_error("no free vertex left");
    return 0;
  endfunction

  function automatic int fresh_vertex(input int slice);
    if (slice < 0)
      return fresh_vertex_masked(0, 0);
    return fresh_vertex_masked(7, slice);
  endfunction

  // a pair whose search gives a path with most probes in sustained levels
  task automatic do_pick_long_pair(output int source, output int target, input int min_hops);
    for (int attempt = 0; attempt < 200; attempt++) begin
      source = random_below(VERTICES);
      target = random_below(VERTICES);
      model_query(source, target);
      if (model_outcome == RESULT_PATH && model_hops >= min_hops && !model_overflow_allowed
          && model_sustained_through(model_levels) * 10 >= model_probes_through(model_levels) * 7)
        return;
    end
    bench_error("no suitable query pair found in the graph");
  endtask

  // a chain of `length` hops on fresh vertices
  int chain [MAX_HOPS + 8];

  task automatic build_chain(input int length);
    for (int i = 0; i <= length; i++)
      chain[i] = fresh_vertex(-1);
    for (int i = 0; i < length; i++)
      graph_add_edge(chain[i], chain[i + 1]);
  endtask

  // register map

  task automatic check_register_map();
    logic [31:0] data;
    int undefined [8];
    undefined = '{'h007, 'h00c, 'h020, 'h03f, 'h081, 'h0ff, 'h800, 'hfff};

    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_CONTROL, 0, "CONTROL");
    foreach (undefined[i])
      expect_register(undefined[i], 0, $sformatf("address %h", undefined[i]));
    reg_write_checked(REG_ID, 0);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    reg_write_checked('h007, 32'hffff_ffff);
    expect_register('h007, 0, "address 007 after a write");
    reg_write_checked('h0ff, 32'h1234_5678);
    expect_register('h0ff, 0, "address 0ff after a write");
    reg_write_checked(REG_SOURCE, 32'hffff_ffff);
    expect_register(REG_SOURCE, 32'h7fff, "SOURCE after writing all ones");
    reg_write_checked(REG_TARGET, 32'hffff_8000 | 32'h1234);
    expect_register(REG_TARGET, 32'h1234, "TARGET");
    reg_write_checked(REG_SOURCE, 32'h0005);
    expect_register(REG_SOURCE, 32'h0005, "SOURCE");
    expect_register(REG_TARGET, 32'h1234, "TARGET after a SOURCE write");
  endtask

  // a completed query leaves its results; writes to them are ignored
  task automatic check_result_registers_read_only();
    logic [31:0] previous [6];
    logic [31:0] data;
    int address [6];
    address = '{REG_STATUS, REG_HOPS, REG_SEARCH_PROBES, REG_SEARCH_CYCLES, REG_SUSTAINED_PROBES, REG_PATH};
    foreach (address[i]) begin
      reg_read_checked(address[i], data);
      previous[i] = data;
    end
    foreach (address[i])
      reg_write_checked(address[i], 32'hffff_fcff);
    reg_write_checked(REG_SUSTAINED_CYCLES, 32'h1234);
    foreach (address[i])
      expect_register(address[i], previous[i], $sformatf("address %h after a write", address[i]));
  endtask

  // reset values of the core registers
  task automatic check_core_reset_values(input bit dropped);
    logic [31:0] status;
    reg_read_checked(REG_STATUS, status);
    bench_check(status[3:0] == 0, $sformatf("STATUS %h after core reset, expected busy 0 and result none", status));
    bench_check(status[9] == dropped, $sformatf("STATUS access_dropped is %0d, expected %0d", status[9], dropped));
    expect_register(REG_SOURCE, 0, "SOURCE after core reset");
    expect_register(REG_TARGET, 0, "TARGET after core reset");
    expect_register(REG_HOPS, 0, "HOPS after core reset");
    expect_register(REG_LOOKUP_CYCLES, LOOKUP_CLEARED, "LOOKUP_CYCLES after core reset");
    expect_register(REG_SEARCH_PROBES, 0, "SEARCH_PROBES after core reset");
    expect_register(REG_SEARCH_CYCLES, 0, "SEARCH_CYCLES after core reset");
    expect_register(REG_SUSTAINED_PROBES, 0, "SUSTAINED_PROBES after core reset");
    expect_register(REG_SUSTAINED_CYCLES, 0, "SUSTAINED_CYCLES after core reset");
    expect_register(REG_ID, ID_VALUE, "ID after core reset");
  endtask

  // tests

  // workload
  // random graph on all 32,768 vertices, out-degree uniform 0 to 28 (mean 14),
  // fetch latency 12 cycles, fetch unit ready on every cycle

  localparam int WORKLOAD_QUERIES = 16;
  localparam int IDLE_STRETCH = 400;

  task automatic test_workload();
    int source;
    int target;
    longint start_cycle;
    longint cycles;
    logic [31:0] lookup;

    fetch_latency = 12;
    graph_random(VERTICES, 0, 28);
    $display("workload graph: %0d vertices, %0d edges, out-degree 0 to 28, fetch latency %0d",
             VERTICES, edge_count, fetch_latency);

    reg_write_checked(REG_LOOKUP_CYCLES, 0);
    expect_register(REG_LOOKUP_CYCLES, LOOKUP_CLEARED, "LOOKUP_CYCLES after a clear");
    collect_figures = 1;
    start_cycle = core_cycle;
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    for (int q = 0; q < WORKLOAD_QUERIES; q++) begin
      pick_long_pair(source, target, 5);
      run_query(source, target);
    end
    cycles = core_cycle - start_cycle;
    collect_figures = 0;

    reg_read_checked(REG_LOOKUP_CYCLES, lookup);
    bench_check(lookup[31:16] == 0, $sformatf("LOOKUP_CYCLES %h has undefined bits set", lookup));
    $display("FIGURE probes_per_kcycle %0d", sum_sustained_cycles == 0 ? 0 : sum_sustained_probes * 1000 / sum_sustained_cycles);
    $display("FIGURE search_probes_per_kcycle %0d", sum_search_cycles == 0 ? 0 : sum_search_probes * 1000 / sum_search_cycles);
    $display("FIGURE lookup_cycles_max %0d", lookup[15:8]);
    $display("FIGURE lookup_cycles_min %0d", lookup[7:0]);
    $display("FIGURE cycles %0d", cycles);
    $display("sustained probes %0d in %0d cycles, search probes %0d in %0d cycles",
             sum_sustained_probes, sum_sustained_cycles, sum_search_probes, sum_search_cycles);

    // idle stretch for the power activity
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    wait_core_cycles(IDLE_STRETCH);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
  endtask

  // directed graphs

  task automatic test_directed();
    int s;
    int t;
    int a;
    int b;
    int c;
    int x;
    int y;

    fetch_latency = 6;
    check_register_map();
    expect_register(REG_STATUS, 0, "STATUS before the first query");
    expect_register(REG_LOOKUP_CYCLES, LOOKUP_CLEARED, "LOOKUP_CYCLES after reset");

    // out-lists and in-lists differ
    taken_clear();
    graph_clear();
    s = fresh_vertex(-1);
    t = fresh_vertex(-1);
    a = fresh_vertex(-1);
    graph_add_edge(s, a);
    graph_add_edge(t, a);
    graph_build();
    run_case("s->a t->a", s, t, RESULT_NO_PATH, 0);
    check_result_registers_read_only();

    taken_clear();
    graph_clear();
    s = fresh_vertex(-1);
    t = fresh_vertex(-1);
    a = fresh_vertex(-1);
    b = fresh_vertex(-1);
    c = fresh_vertex(-1);
    graph_add_edge(s, a);
    graph_add_edge(s, b);
    graph_add_edge(s, c);
    graph_add_edge(t, a);
    graph_build();
    run_case("s->a,b,c t->a, reverse side expanded", s, t, RESULT_NO_PATH, 0);

    taken_clear();
    graph_clear();
    s = fresh_vertex(-1);
    t = fresh_vertex(-1);
    a = fresh_vertex(-1);
    graph_add_edge(s, a);
    graph_add_edge(a, t);
    graph_build();
    run_case("s->a->t", s, t, RESULT_PATH, 2);
    check_result_registers_read_only();

    taken_clear();
    graph_clear();
    s = fresh_vertex(-1);
    t = fresh_vertex(-1);
    a = fresh_vertex(-1);
    x = fresh_vertex(-1);
    y = fresh_vertex(-1);
    graph_add_edge(s, x);
    graph_add_edge(s, a);
    graph_add_edge(s, y);
    graph_add_edge(a, t);
    graph_add_edge(t, s);
    graph_build();
    run_case("s->a->t, meeting on the reverse side", s, t, RESULT_PATH, 2);
    run_case("t->s", t, s, RESULT_PATH, 1);

    // source equals target
    run_case("source equals target", a, a, RESULT_PATH, 0);
    graph_add_edge(s, s);
    graph_build();
    run_case("source equals target with a self-loop", s, s, RESULT_PATH, 0);

    // unreachable target
    taken_clear();
    graph_clear();
    s = fresh_vertex(-1);
    t = fresh_vertex(-1);
    a = fresh_vertex(-1);
    b = fresh_vertex(-1);
    c = fresh_vertex(-1);
    graph_add_edge(s, a);
    graph_add_edge(a, b);
    graph_add_edge(b, b);
    graph_add_edge(b, s);
    graph_add_edge(c, t);
    graph_add_edge(t, c);
    graph_build();
    run_case("unreachable target", s, t, RESULT_NO_PATH, 0);
    run_case("unreachable target, reverse direction", t, s, RESULT_NO_PATH, 0);

    // chains around the hop limit
    taken_clear();
    graph_clear();
    build_chain(70);
    graph_build();
    run_case("chain of 70 hops", chain[0], chain[70], RESULT_TOO_LONG, 0);
    run_case("65 hops of the chain", chain[2], chain[67], RESULT_TOO_LONG, 0);
    run_case("64 hops of the chain", chain[3], chain[67], RESULT_PATH, 64);
    run_case("63 hops of the chain", chain[5], chain[68], RESULT_PATH, 63);

    // 64 hops found mostly by the reverse side
    taken_clear();
    graph_clear();
    build_chain(64);
    for (int i = 0; i < 3; i++)
      graph_add_edge(chain[0], fresh_vertex(-1));
    graph_build();
    run_case("64-hop chain, reverse side", chain[0], chain[64], RESULT_PATH, 64);

    // a frontier empties as the levels reach 64: no path and too long are both true
    taken_clear();
    graph_clear();
    build_chain(63);
    t = fresh_vertex(-1);
    graph_add_edge(t, fresh_vertex(-1));
    graph_build();
    run_case("63-hop dead end, frontier empties at 64 levels", chain[0], t, RESULT_TOO_LONG, 0);

    // small random graphs against the model
    for (int g = 0; g < 3; g++) begin
      graph_random(g == 2 ? 1500 : 300, g == 2 ? 1 : 0, g == 2 ? 2 : 3);
      for (int q = 0; q < 6; q++)
        run_query(vertex_map[random_below(g == 2 ? 1500 : 300)], vertex_map[random_below(g == 2 ? 1500 : 300)]);
    end
  endtask

  // back-to-back probes to one bitmap word and to one vertex
  // Every vertex of the graph has the same v[14:8], so the vertices of a slice
  // share one bitmap word and two parent words of each array.

  int same_word_base = 0;
  int same_word_second = 0;

  task automatic build_same_word_graph(input int word_count, input int low_pair);
    int word [2];
    int u;
    int degree;
    int repeat_count;
    graph_clear();
    if (low_pair < 0) begin
      word[0] = random_below(128);
      word[1] = (word[0] + 1 + random_below(127)) % 128;
    end
    else begin
      word[0] = 2 * low_pair + random_below(2);
      word[1] = word[0] ^ 1;
    end
    for (int w = 0; w < word_count; w++)
      for (int k = 0; k < 256; k++) begin
        degree = random_range(1, 5);
        for (int d = 0; d < degree; d++) begin
          u = (word[random_below(word_count)] << 8) | random_below(256);
          repeat_count = random_range(1, 3);
          for (int r = 0; r < repeat_count; r++)
            graph_add_edge((word[w] << 8) | k, u);
        end
        if (random_below(8) == 0)
          graph_add_edge((word[w] << 8) | k, (word[w] << 8) | k);
      end

    // one list runs through all 32 vertices of a slice, another repeats one vertex
    for (int j = 0; j < 32; j++)
      graph_add_edge(word[0] << 8, (word[0] << 8) | (j << 3) | 5);
    for (int j = 0; j < 40; j++)
      graph_add_edge((word[0] << 8) | 1, (word[0] << 8) | 8'h9a);
    graph_build();
    same_word_base = word[0] << 8;
    same_word_second = word[1] << 8;
  endtask

  // The last two rounds use bitmap words 0 to 3 of every slice, so each query
  // finds the words that the query before it filled and must see them cleared.
  task automatic test_same_word();
    int word_count;
    int s;
    int t;
    for (int round = 0; round < 6; round++) begin
      fetch_latency = (round % 2 == 0) ? 2 : 17;
      word_count = (round < 2) ? 1 : 2;
      build_same_word_graph(word_count, round < 4 ? -1 : round - 4);
      $display("same-word graph: %0d bitmap words a slice, %0d edges, fetch latency %0d", word_count, edge_count, fetch_latency);
      run_query(same_word_base, same_word_base | 8'h9d);
      run_query(same_word_base | 1, same_word_base | 8'h9a);
      for (int q = 0; q < 5; q++) begin
        s = (word_count == 1 || random_below(2) == 0) ? same_word_base : same_word_second;
        t = (word_count == 1 || random_below(2) == 0) ? same_word_base : same_word_second;
        run_query(s | random_below(256), t | random_below(256));
      end
      run_query(same_word_base | 8'h33, same_word_base | 8'h33);
    end
  endtask

  // frontier overflow

  task automatic test_overflow();
    int s;
    int t;
    int m;
    int q;
    int x [2];
    int list [1100];
    int latencies [2];
    latencies = '{4, 40};

    foreach (latencies[i]) begin
      fetch_latency = latencies[i];
      $display("overflow cases at fetch latency %0d", fetch_latency);

      // more than 1,024 new entries on slice 0 and no meeting
      taken_clear();
      graph_clear();
      s = fresh_vertex(3);
      t = fresh_vertex(5);
      q = fresh_vertex(6);
      for (int k = 0; k < 1100; k++)
        graph_add_edge(s, fresh_vertex(0));
      graph_add_edge(q, t);
      graph_build();
      run_case("certain overflow without meeting", s, t, RESULT_OVERFLOW, 0);

      // more than 1,024 new reverse entries on one slice and no meeting
      taken_clear();
      graph_clear();
      m = (i == 0) ? 0 : random_range(1, SLICES - 1);
      s = fresh_vertex(-1);
      t = fresh_vertex(-1);
      for (int k = 0; k < 3; k++)
        graph_add_edge(s, fresh_vertex(-1));
      for (int k = 0; k < 1100; k++)
        graph_add_edge(fresh_vertex(m), t);
      graph_build();
      run_case($sformatf("certain reverse overflow on slice %0d without meeting", m), s, t, RESULT_OVERFLOW, 0);

      // the same level meets at the target itself
      taken_clear();
      graph_clear();
      s = fresh_vertex(3);
      t = fresh_vertex(0);
      for (int k = 0; k < 1100; k++)
        graph_add_edge(s, k == 700 ? t : fresh_vertex(0));
      graph_build();
      run_case("certain overflow with a meeting at the target", s, t, RESULT_PATH, 1);

      // meeting with the reverse frontier in the overflowing level
      taken_clear();
      graph_clear();
      s = fresh_vertex(-1);
      t = fresh_vertex(-1);
      m = fresh_vertex(0);
      x[0] = fresh_vertex(-1);
      x[1] = fresh_vertex(-1);
      graph_add_edge(s, x[0]);
      graph_add_edge(s, x[1]);
      graph_add_edge(m, t);
      graph_add_edge(fresh_vertex(-1), t);
      graph_add_edge(fresh_vertex(-1), t);
      for (int k = 0; k < 1100; k++)
        graph_add_edge(x[0], k == 900 ? m : fresh_vertex(0));
      graph_add_edge(x[1], fresh_vertex(-1));
      graph_build();
      run_case("certain overflow with a meeting in the same level", s, t, RESULT_PATH, 3);

      // 700 unexpanded plus 700 new entries on slice 0: overflow depends on timing
      taken_clear();
      graph_clear();
      s = fresh_vertex(1);
      t = fresh_vertex(2);
      for (int k = 0; k < 700; k++) begin
        list[k] = fresh_vertex(0);
        graph_add_edge(s, list[k]);
      end
      for (int k = 0; k < 700; k++)
        graph_add_edge(list[k], fresh_vertex(0));
      for (int k = 0; k < 800; k++)
        graph_add_edge(fresh_vertex(2), t);
      graph_build();
      model_query(s, t);
      bench_check(model_overflow_allowed && !model_overflow_certain[2] && model_outcome == RESULT_NO_PATH,
                  "timing-dependent overflow case is not built as intended");
      $display("case timing-dependent overflow");
      run_query(s, t);

      // a normal query right after
      graph_random(2000, 1, 4);
      run_query(vertex_map[0], vertex_map[1]);
      run_query(vertex_map[2], vertex_map[3]);
    end
  endtask

  // stop and abort

  task automatic test_abort();
    int s;
    int t;
    int result;
    logic [31:0] status;
    logic [31:0] hops_before;

    fetch_latency = 40;
    graph_random(VERTICES, 0, 28);

    // abort with fetch lists in flight, then a new query at once
    for (int round = 0; round < 3; round++) begin
      pick_long_pair(s, t, 5);
      start_query(s, t);
      wait_requests(20 + 60 * round, 20000);
      bench_check(outstanding_total() > 0, "no fetch list in flight when the abort is written");
      reg_write_checked(REG_CONTROL, CONTROL_ABORT);
      wait_idle();
      reg_read_checked(REG_STATUS, status);
      bench_check(status[3:1] == RESULT_ABORTED, $sformatf("result %s after abort", result_name(int'(status[3:1]))));
      bench_check(status[8] == 0, "start_error set by an abort");
      check_aborted_counters("abort with lists in flight");
      pick_long_pair(s, t, 4);
      run_query(s, t);
    end

    // abort during the clear
    pick_long_pair(s, t, 4);
    start_query(s, t);
    reg_write_checked(REG_CONTROL, CONTROL_ABORT);
    wait_idle();
    expect_register(REG_STATUS, RESULT_ABORTED << 1, "STATUS after an abort during the clear");
    check_aborted_counters("abort during the clear");
    run_query(t, s);

    // abort while idle is ignored
    reg_read_checked(REG_HOPS, hops_before);
    reg_read_checked(REG_STATUS, status);
    reg_write_checked(REG_CONTROL, CONTROL_ABORT);
    expect_register(REG_STATUS, status, "STATUS after an abort while idle");
    expect_register(REG_HOPS, hops_before, "HOPS after an abort while idle");
    wait_core_cycles(200);

    // start and abort together are taken as start alone
    pick_long_pair(s, t, 4);
    load_operands(s, t);
    start_loaded(s, t, CONTROL_START | CONTROL_ABORT);
    wait_idle();
    check_query(result);

    // start while busy, also with abort set, sets start_error and does not disturb the query
    pick_long_pair(s, t, 5);
    start_query(s, t);
    reg_write_checked(REG_CONTROL, CONTROL_START);
    reg_read_checked(REG_STATUS, status);
    bench_check(status[0] == 1, "query ended before the second start; test not effective");
    bench_check(status[8] == 1, "start while busy did not set start_error");
    reg_write_checked(REG_STATUS, 32'h100);
    reg_write_checked(REG_CONTROL, CONTROL_START | CONTROL_ABORT);
    reg_read_checked(REG_STATUS, status);
    bench_check(status[0] == 1, "query ended before the start with abort; test not effective");
    bench_check(status[8] == 1, "start with abort while busy did not set start_error");
    wait_idle();
    expect_start_error = 1;
    check_query(result);
    expect_start_error = 0;
    reg_write_checked(REG_STATUS, 32'h100);
    reg_read_checked(REG_STATUS, status);
    bench_check(status[8] == 0, "start_error not cleared by writing 1");
    bench_check(status[3:1] == RESULT_PATH, "STATUS write changed the result");

    // abort while the path is read out
    taken_clear();
    graph_clear();
    build_chain(64);
    graph_build();
    fetch_latency = 8;
    run_query(chain[0], chain[64]);
    start_query(chain[0], chain[64]);
    wait (delivered_probes == 64);
    reg_write_checked(REG_CONTROL, CONTROL_ABORT);
    wait_idle();
    reg_read_checked(REG_STATUS, status);
    $display("abort during path read-out: result %s", result_name(int'(status[3:1])));
    bench_check(status[3:1] == RESULT_ABORTED, $sformatf("abort during the path read-out gives %s", result_name(int'(status[3:1]))));
    check_aborted_counters("abort during the path read-out");
    run_query(chain[1], chain[60]);
  endtask

  // parent lookups behind a burst of parent updates on the same array

  int burst_vertices [1024];

  task automatic test_stale_parent();
    int s;
    int t;
    int m;
    int stale;
    int s_old;
    int t_old;
    int a;
    int x [4];
    int y [4];
    int slice_mask;
    int slice_value;
    int latencies [2];
    latencies = '{4, 24};

    foreach (latencies[i])
      for (int round = 0; round < 2; round++) begin
        fetch_latency = latencies[i];
        taken_clear();
        m = fresh_vertex_masked(15, random_below(2) << 3);
        slice_mask = 15;
        slice_value = m & 15;
        stale = fresh_vertex(-1);
        s_old = fresh_vertex(-1);
        t_old = fresh_vertex(-1);

        // earlier query leaves a stale parent for m on the side of the later meeting
        graph_clear();
        if (round == 0) begin
          graph_add_edge(s_old, stale);
          graph_add_edge(stale, m);
          graph_add_edge(m, t_old);
          graph_build();
          run_case("stale forward parent", s_old, t_old, RESULT_PATH, 3);
        end
        else begin
          a = fresh_vertex(-1);
          graph_add_edge(s_old, a);
          graph_add_edge(s_old, fresh_vertex(-1));
          graph_add_edge(s_old, fresh_vertex(-1));
          graph_add_edge(stale, t_old);
          graph_add_edge(m, stale);
          graph_add_edge(a, m);
          graph_build();
          run_case("stale reverse parent", s_old, t_old, RESULT_PATH, 4);
        end

        // the meeting vertex comes after 800 new vertices on its slice and parent array
        for (int k = 0; k < 800; k++)
          burst_vertices[k] = fresh_vertex_masked(slice_mask, slice_value);
        s = fresh_vertex(-1);
        t = fresh_vertex(-1);
        graph_clear();
        if (round == 0) begin
          for (int k = 0; k < 4; k++) begin
            x[k] = fresh_vertex(-1);
            graph_add_edge(s, x[k]);
          end
          graph_add_edge(m, t);
          for (int k = 0; k < 5; k++)
            graph_add_edge(fresh_vertex(-1), t);
          for (int k = 0; k < 800; k++)
            graph_add_edge(x[k / 200], burst_vertices[k]);
          graph_add_edge(x[3], m);
          graph_build();
          run_case("forward meeting behind a parent update burst", s, t, RESULT_PATH, 3);
        end
        else begin
          graph_add_edge(s, m);
          for (int k = 0; k < 5; k++)
            graph_add_edge(s, fresh_vertex(-1));
          for (int k = 0; k < 4; k++) begin
            y[k] = fresh_vertex(-1);
            graph_add_edge(y[k], t);
          end
          for (int k = 0; k < 800; k++)
            graph_add_edge(burst_vertices[k], y[k / 200]);
          graph_add_edge(m, y[3]);
          graph_build();
          run_case("reverse meeting behind a parent update burst", s, t, RESULT_PATH, 3);
        end
      end
  endtask

  // core reset alone in mid-query

  task automatic test_core_reset();
    int s;
    int t;
    int result;
    logic [31:0] data;
    bit completed;
    int dropped_reads;
    realtime assert_time;

    fetch_latency = 12;
    graph_random(VERTICES, 0, 28);

    // long reset in the search, with accesses while the core is in reset
    pick_long_pair(s, t, 5);
    start_query(s, t);
    wait_requests(30, 20000);
    #(0.37 * core_period_ns);
    dropped_reads = 0;
    assert_time = $realtime;
    fork
      core_reset(300);
      begin
        wait_core_cycles(20);
        while ($realtime + 150 * core_period_ns < assert_time + 300 * core_period_ns) begin
          reg_access(0, REG_ID, 0, data, completed);
          bench_check(completed && data == 0, $sformatf("read of ID during core reset returned %h", data));
          dropped_reads++;
          reg_access(1, REG_TARGET, s ^ 32'h1555, data, completed);
          bench_check(completed, "write during core reset did not complete");
        end
      end
    join
    bench_check(dropped_reads > 0, "no access fell into the core reset");
    wait_core_ready();
    check_core_reset_values(1);
    reg_write_checked(REG_STATUS, 32'h200);
    expect_register(REG_STATUS, 0, "STATUS after clearing access_dropped");

    // short reset in the search, then the first access as early as allowed
    for (int round = 0; round < 2; round++) begin
      pick_long_pair(s, t, 5);
      start_query(s, t);
      wait_requests(30 + 100 * round, 20000);
      #((0.21 + 0.3 * round) * core_period_ns);
      core_reset(CORE_RESET_MIN + 3 * round);
      wait_core_ready();
      if (round == 0) begin
        // SOURCE and TARGET are 0 after the reset, so a bare start searches from vertex 0 to itself
        start_loaded(0, 0, CONTROL_START);
        wait_idle();
        check_query(result);
        bench_check(result == RESULT_PATH, "start in the first allowed access did not run");
      end
      else begin
        pick_long_pair(s, t, 4);
        reg_write_checked(REG_SOURCE, s);
        reg_write_checked(REG_TARGET, t);
        start_loaded(s, t, CONTROL_START);
        wait_idle();
        check_query(result);
      end
      expect_register(REG_STATUS, result << 1, "STATUS after the first query following a core reset");
    end

    // reset during the clear and while idle
    pick_long_pair(s, t, 4);
    start_query(s, t);
    wait_core_cycles(10);
    core_reset(CORE_RESET_MIN);
    wait_core_ready();
    check_core_reset_values(0);
    wait_core_cycles(77);
    #(0.63 * core_period_ns);
    core_reset(CORE_RESET_MIN);
    wait_core_ready();
    check_core_reset_values(0);
    pick_long_pair(s, t, 4);
    run_query(s, t);
  endtask

  // register reset alone in mid-traffic

  task automatic test_reg_reset();
    int s;
    int t;
    int s2;
    int t2;
    int result;
    int result_other;
    int taken;
    int not_taken;
    logic [31:0] data;
    logic [31:0] old_source;
    logic [31:0] status;
    bit completed;
    realtime offset;

    fetch_latency = 12;
    graph_random(VERTICES, 0, 28);

    // during an open access and a running query
    for (int round = 0; round < 3; round++) begin
      pick_long_pair(s, t, 5);
      start_query(s, t);
      wait_requests(10 + 40 * round, 20000);
      fork
        begin
          reg_access(0, REG_ID, 0, data, completed);
          if (completed)
            bench_check(data == ID_VALUE, "ID read wrong before the register reset");
        end
        begin
          @(posedge reg_req);
          #((1.3 + 2.1 * round) * reg_period_ns);
          reg_reset(REG_RESET_MIN + round);
        end
      join
      @(posedge reg_clk);
      reg_access(0, REG_ID, 0, data, completed);
      bench_check(completed && data == ID_VALUE, $sformatf("first read after the register reset returned %h", data));
      bench_check(access_cycles <= ACK_AFTER_REG_RESET,
                  $sformatf("first access after the register reset took %0d reg_clk cycles", access_cycles));
      wait_idle();
      check_query(result);
    end

    // register reset with no access open during a query
    pick_long_pair(s, t, 4);
    start_query(s, t);
    wait_requests(5, 20000);
    #(0.77 * reg_period_ns);
    reg_reset(REG_RESET_MIN);
    wait_idle();
    check_query(result);

    // interrupted writes take effect at most once
    taken = 0;
    not_taken = 0;
    for (int k = 0; k < 16; k++) begin
      reg_read_checked(REG_SOURCE, old_source);
      fork
        reg_access(1, REG_SOURCE, 32'h100 + k, data, completed);
        begin
          @(posedge reg_req);
          offset = (0.1 + 0.5 * k + 0.05 * random_below(8)) * reg_period_ns;
          #(offset);
          if (access_open && reg_ack !== 1'b1)
            reg_reset(REG_RESET_MIN);
        end
      join
      @(posedge reg_clk);
      reg_access(0, REG_SOURCE, 0, data, completed);
      bench_check(completed && access_cycles <= ACK_AFTER_REG_RESET,
                  $sformatf("read after an interrupted write took %0d reg_clk cycles", access_cycles));
      bench_check(data == old_source || data == 32'h100 + k,
                  $sformatf("SOURCE reads %h after an interrupted write of %h (was %h)", data, 32'h100 + k, old_source));
      if (data == 32'h100 + k)
        taken++;
      else
        not_taken++;
      reg_write_checked(REG_SOURCE, 32'h2000 + k);
      wait_core_cycles(30);
      expect_register(REG_SOURCE, 32'h2000 + k, "SOURCE after a write following an interrupted write");
    end
    $display("interrupted SOURCE writes: %0d took effect, %0d did not", taken, not_taken);

    // interrupted starts take effect at most once
    pick_long_pair(s, t, 4);
    do begin
      s2 = random_below(VERTICES);
      t2 = random_below(VERTICES);
      model_query(s2, t2);
    end while (model_outcome == RESULT_PATH && model_hops == 0);
    taken = 0;
    not_taken = 0;
    for (int k = 0; k < 12; k++) begin
      if (k % 2 == 0)
        run_query(s, t);
      else
        run_query(s2, t2);
      result_other = last_result;
      if (k % 2 == 0)
        load_operands(s2, t2);
      else
        load_operands(s, t);
      model_query(k % 2 == 0 ? s2 : s, k % 2 == 0 ? t2 : t);
      query_source = k % 2 == 0 ? s2 : s;
      query_target = k % 2 == 0 ? t2 : t;
      request_log_clear();
      query_start_cycle = core_cycle;
      fork
        reg_access(1, REG_CONTROL, CONTROL_START, data, completed);
        begin
          @(posedge reg_req);
          #((0.4 + 0.6 * k) * reg_period_ns);
          if (access_open && reg_ack !== 1'b1)
            reg_reset(REG_RESET_MIN);
        end
      join
      wait_idle();
      reg_read_checked(REG_STATUS, status);
      bench_check(status[8] == 0, "an interrupted start was applied twice (start_error set)");
      if (request_log_count == 0 && model_levels > 0) begin
        not_taken++;
        bench_check(int'(status[3:1]) == result_other, $sformatf("start not taken but result changed to %s", result_name(int'(status[3:1]))));
      end
      else begin
        taken++;
        check_query(result);
      end
    end
    $display("interrupted starts: %0d took effect, %0d did not", taken, not_taken);

    // register reset clears access_dropped
    #(0.41 * core_period_ns);
    fork
      core_reset(100);
      begin
        wait_core_cycles(10);
        reg_access(0, REG_ID, 0, data, completed);
      end
    join
    wait_core_ready();
    reg_read_checked(REG_STATUS, status);
    bench_check(status[9] == 1, "access_dropped not set by a read during core reset");
    #(0.5 * reg_period_ns);
    reg_reset(REG_RESET_MIN);
    expect_register(REG_STATUS, 0, "STATUS after the register reset");
    pick_long_pair(s, t, 4);
    run_query(s, t);
  endtask

  // resets at their minimum lengths, and core reset across register accesses

  task automatic random_traffic(input int accesses);
    logic [31:0] data;
    int address [6];
    address = '{REG_ID, REG_STATUS, REG_SOURCE, REG_HOPS, REG_LOOKUP_CYCLES, REG_PATH};
    for (int i = 0; i < accesses; i++)
      reg_read_checked(address[random_below(6)], data);
  endtask

  task automatic test_min_reset();
    int s;
    int t;
    int result;
    logic [31:0] data;
    logic [31:0] status;
    bit completed;
    realtime assert_time;
    realtime release_time;
    realtime request_time;
    realtime access_time;
    int steps;
    int dropped_count;

    fetch_latency = 10;
    graph_random(VERTICES, 0, 28);

    // minimum resets from a busy state, alone and together
    for (int round = 0; round < 3; round++) begin
      pick_long_pair(s, t, 5);
      start_query(s, t);
      random_traffic(random_range(2, 6));
      reg_write_checked(REG_SOURCE, random_below(VERTICES));
      #((0.1 + 0.29 * round) * core_period_ns);
      case (round)
        0: core_reset(CORE_RESET_MIN);
        1: begin
          reg_reset(REG_RESET_MIN);
          wait_idle();
          check_query(result);
        end
        default:
          fork
            core_reset(CORE_RESET_MIN);
            begin
              #((3.3 + random_below(20)) * core_period_ns);
              reg_reset(REG_RESET_MIN);
            end
            reg_access(0, REG_STATUS, 0, data, completed);
          join
      endcase
      if (round != 1) begin
        wait_core_ready();
        if (round == 2)
          reg_write_checked(REG_STATUS, 32'h200);
        check_core_reset_values(0);
      end
      pick_long_pair(s, t, 4);
      run_query(s, t);
    end

    // core reset asserted in every core cycle of a read of ID
    steps = 8 * int'(reg_period_ns / core_period_ns);
    dropped_count = 0;
    for (int k = 0; k < steps; k++) begin
      reg_write_checked(REG_STATUS, STATUS_CLEAR_FLAGS);
      fork
        reg_access(0, REG_ID, 0, data, completed);
        begin
          @(posedge reg_req);
          #((k + 0.23) * core_period_ns);
          assert_time = $realtime;
          core_reset(CORE_RESET_MIN);
        end
      join
      access_time = ack_time;
      wait_core_ready();
      reg_read_checked(REG_STATUS, status);
      bench_check(completed, "read of ID under core reset did not complete");
      bench_check((data == ID_VALUE && status[9] == 0) || (data == 0 && status[9] == 1),
                  $sformatf("read of ID under core reset at cycle %0d: data %h, access_dropped %0d", k, data, status[9]));
      if (access_time < assert_time)
        bench_check(data == ID_VALUE, "read acknowledged before the core reset was dropped");
      if (status[9])
        dropped_count++;
    end
    $display("core reset across a read: %0d of %0d reads dropped", dropped_count, steps);

    // and of a read of SOURCE
    dropped_count = 0;
    for (int k = 0; k < steps; k += 3) begin
      reg_write_checked(REG_SOURCE, 32'h4321 + k);
      reg_write_checked(REG_STATUS, STATUS_CLEAR_FLAGS);
      fork
        reg_access(0, REG_SOURCE, 0, data, completed);
        begin
          @(posedge reg_req);
          #((k + 0.61) * core_period_ns);
          core_reset(CORE_RESET_MIN);
        end
      join
      wait_core_ready();
      reg_read_checked(REG_STATUS, status);
      bench_check((data == 32'h4321 + k && status[9] == 0) || (data == 0 && status[9] == 1),
                  $sformatf("read of SOURCE under core reset at cycle %0d: data %h, access_dropped %0d", k, data, status[9]));
      if (status[9])
        dropped_count++;
    end
    $display("core reset across a SOURCE read: %0d dropped", dropped_count);

    // core reset asserted in every core cycle of a write; SOURCE is cleared either way
    dropped_count = 0;
    for (int k = 0; k < steps; k++) begin
      reg_write_checked(REG_STATUS, STATUS_CLEAR_FLAGS);
      fork
        reg_access(1, REG_SOURCE, 32'h0777 + k, data, completed);
        begin
          @(posedge reg_req);
          #((k + 0.47) * core_period_ns);
          assert_time = $realtime;
          core_reset(CORE_RESET_MIN);
        end
      join
      access_time = ack_time;
      wait_core_ready();
      bench_check(completed, "write under core reset did not complete");
      reg_read_checked(REG_STATUS, status);
      if (access_time < assert_time)
        bench_check(status[9] == 0, "write acknowledged before the core reset was dropped");
      if (status[9])
        dropped_count++;
      expect_register(REG_SOURCE, 0, $sformatf("SOURCE after a write under core reset at cycle %0d", k));
    end
    $display("core reset across a write: %0d of %0d writes dropped", dropped_count, steps);

    // writes around the release: taken exactly once, or dropped and without effect
    for (int offset = -6; offset <= 24; offset++) begin
      reg_write_checked(REG_STATUS, STATUS_CLEAR_FLAGS);
      @(negedge reg_clk);
      #(0.3 * core_period_ns);
      core_rst_n = 0;
      abort_seen = 0;
      request_time = $realtime - 0.3 * core_period_ns + 14 * reg_period_ns;
      release_time = request_time - (offset + 0.3) * core_period_ns;
      fork
        begin
          #(release_time - $realtime);
          core_rst_n = 1;
          core_release_time = $realtime;
          engine_idle = 1;
        end
        begin
          #(request_time - 0.1 * core_period_ns - $realtime);
          reg_access(1, REG_SOURCE, 32'h0abc + offset + 6, data, completed);
        end
      join
      wait_core_ready();
      reg_read_checked(REG_STATUS, status);
      reg_read_checked(REG_SOURCE, data);
      bench_check((data == 32'h0abc + offset + 6 && status[9] == 0) || (data == 0 && status[9] == 1),
                  $sformatf("write %0d cycles after core reset release: SOURCE %h, access_dropped %0d", offset, data, status[9]));
      if (offset >= CORE_READY_CYCLES)
        bench_check(status[9] == 0, $sformatf("write %0d cycles after the core reset release was dropped", offset));
    end

    // a write in the first cycles after a core reset, with a register reset that lands
    // while the core takes it: the write takes effect as written or not at all
    for (int k = 0; k < 40; k++) begin
      reg_write_checked(REG_STATUS, STATUS_CLEAR_FLAGS);
      core_reset(CORE_RESET_MIN);
      fork
        begin
          #((9.0 + 0.37 * (k % 8)) * core_period_ns);
          reg_access(1, REG_SOURCE, 32'h1, data, completed);
        end
        begin
          #((11.0 + 0.53 * k) * core_period_ns);
          reg_reset(REG_RESET_MIN);
        end
      join
      wait_core_ready();
      reg_read_checked(REG_STATUS, status);
      bench_check(status[8:0] == 0,
                  $sformatf("write of SOURCE under a register reset, case %0d: STATUS %h", k, status));
      reg_read_checked(REG_SOURCE, data);
      bench_check(data == 0 || data == 1,
                  $sformatf("write of SOURCE = 1 under a register reset, case %0d: SOURCE %h", k, data));
      expect_register(REG_TARGET, 0, $sformatf("TARGET after a write of SOURCE under a register reset, case %0d", k));
      expect_register(REG_LOOKUP_CYCLES, LOOKUP_CLEARED,
                      $sformatf("LOOKUP_CYCLES after a write of SOURCE under a register reset, case %0d", k));
    end

    pick_long_pair(s, t, 4);
    run_query(s, t);
  endtask

  // resets across whole transfers, first accesses after a release, and resets from random states

  localparam int TRANSFER_SWEEP = 60;
  localparam int RESET_SEEN_REG_CYCLES = 4;
  localparam int RANDOM_RESET_ROUNDS = 40;
  localparam int KIND_CORE = 0;
  localparam int KIND_REG = 1;
  localparam int KIND_BOTH = 2;

  // raises reg_req in the current time step, which the caller places just after a release
  task automatic access_now(input bit write, input int address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit completed);
    realtime call_time;
    call_time = $realtime;
    access_at_once = 1;
    reg_access(write, address, data, read_data, completed);
    bench_check(request_rise_time == call_time,
                $sformatf("access meant for the first cycle after a release started %.2f ns late", request_rise_time - call_time));
  endtask

  function automatic string kind_name(input int kind);
    case (kind)
      KIND_CORE: return "core";
      KIND_REG: return "register";
      default: return "both";
    endcase
  endfunction

  // both resets at their minimum lengths, the register reset reg_offset core cycles after the core reset
  task automatic minimum_resets(input int kind, input real reg_offset);
    fork
      if (kind != KIND_REG) begin
        if (kind == KIND_BOTH && reg_offset < 0)
          #(-reg_offset * core_period_ns);
        core_reset(CORE_RESET_MIN);
      end
      if (kind != KIND_CORE) begin
        if (kind == KIND_BOTH && reg_offset > 0)
          #(reg_offset * core_period_ns);
        reg_reset(REG_RESET_MIN);
      end
    join
  endtask

  realtime answer_in_core_reset_most = 0;

  // An access open in a core reset is acknowledged, normally if the core had served it
  // and dropped otherwise, once the register side has seen the reset. That takes at most
  // 4 reg_clk cycles, one more raises reg_ack, and the bench samples half a cycle later.
  task automatic check_answer_in_core_reset(input string name, input realtime request_time, input realtime answer_time);
    realtime open_time;
    open_time = request_time > core_assert_time ? request_time : core_assert_time;
    if (answer_time > core_assert_time && answer_time - open_time > answer_in_core_reset_most)
      answer_in_core_reset_most = answer_time - open_time;
    if (answer_time > core_assert_time)
      bench_check(answer_time - open_time <= (RESET_SEEN_REG_CYCLES + 1.5) * reg_period_ns,
                  $sformatf("%s: acknowledged %.1f ns after the access was open in the core reset", name, answer_time - open_time));
  endtask

  // One reset case from the state the caller has set up: an access of access_kind
  // (-1 none, 0 read ID, 1 read SOURCE, 2 write SOURCE, 3 write TARGET) is open,
  // the resets start delay core cycles after its request, and the first access
  // follows in the first cycle after the last release.
  task automatic reset_case(input int kind, input bit running, input int access_kind, input real delay,
                            input real reg_offset, input logic [31:0] source_value, input logic [31:0] target_value);
    logic [31:0] status_before;
    logic [31:0] hops_before;
    logic [31:0] data;
    logic [31:0] first;
    logic [31:0] status;
    logic [31:0] new_value;
    logic [31:0] expected;
    bit completed;
    bit first_completed;
    bit write;
    bit core_up;
    int address;
    int result;
    realtime interrupted_request_time;
    realtime interrupted_ack_time;
    string name;

    name = $sformatf("%s reset, access %0d, delay %.2f, register offset %.2f", kind_name(kind), access_kind, delay, reg_offset);
    if (!running) begin
      reg_read_checked(REG_STATUS, status_before);
      reg_read_checked(REG_HOPS, hops_before);
    end
    write = access_kind >= 2;
    address = (access_kind == 0) ? REG_ID : (access_kind == 3 ? REG_TARGET : REG_SOURCE);
    new_value = random_below(VERTICES);
    data = 0;
    completed = 0;

    fork
      if (access_kind >= 0)
        reg_access(write, address, new_value, data, completed);
      begin
        if (access_kind >= 0)
          @(posedge reg_req);
        #(delay * core_period_ns);
        minimum_resets(kind, reg_offset);
      end
    join
    interrupted_request_time = request_rise_time;
    interrupted_ack_time = ack_time;

    // first access
    access_now(0, REG_ID, 0, first, first_completed);
    core_up = (kind == KIND_REG) || (request_rise_time - core_release_time >= CORE_READY_CYCLES * core_period_ns);
    bench_check(first_completed, $sformatf("%s: first access did not complete", name));
    if (core_up) begin
      bench_check(first == ID_VALUE, $sformatf("%s: first access read ID as %h", name, first));
      if (kind != KIND_CORE)
        bench_check(access_cycles <= ACK_AFTER_REG_RESET,
                    $sformatf("%s: first access took %0d reg_clk cycles", name, access_cycles));
    end
    else
      bench_check(first == ID_VALUE || first == 0, $sformatf("%s: first access read ID as %h", name, first));

    // the interrupted access
    if (completed && kind != KIND_REG)
      check_answer_in_core_reset(name, interrupted_request_time, interrupted_ack_time);
    if (completed && !write) begin
      expected = (access_kind == 0) ? ID_VALUE : source_value;
      if (kind == KIND_REG)
        bench_check(data == expected, $sformatf("%s: interrupted read returned %h, expected %h", name, data, expected));
      else
        bench_check(data == expected || data == 0,
                    $sformatf("%s: interrupted read returned %h, expected %h or 0", name, data, expected));
    end

    if (kind != KIND_REG) begin
      wait_core_ready();
      reg_read_checked(REG_STATUS, status);
      // the register reset clears what the interrupted access may have set
      if (kind == KIND_BOTH)
        bench_check(status[9] == (first == 0),
                    $sformatf("%s: access_dropped %0d after a first access that read %h", name, status[9], first));
      else if (first == 0)
        bench_check(status[9] == 1, $sformatf("%s: first access returned 0 without access_dropped", name));
      reg_write_checked(REG_STATUS, STATUS_CLEAR_FLAGS);
      check_core_reset_values(0);
    end
    else begin
      reg_read_checked(REG_STATUS, status);
      bench_check(status[9] == 0, $sformatf("%s: access_dropped set after a register reset alone", name));
      if (running) begin
        wait_idle();
        check_query(result);
      end
      else begin
        bench_check(status[8:0] == status_before[8:0],
                    $sformatf("%s: STATUS %h after the register reset, %h before", name, status, status_before));
        expect_register(REG_HOPS, hops_before, $sformatf("%s: HOPS", name));
      end
      reg_read_checked(REG_SOURCE, data);
      if (access_kind == 2)
        bench_check(data == new_value || (!completed && data == source_value),
                    $sformatf("%s: SOURCE %h after a write of %h (was %h, acknowledged %0d)", name, data, new_value, source_value, completed));
      else
        bench_check(data == source_value, $sformatf("%s: SOURCE %h, expected %h", name, data, source_value));
      reg_read_checked(REG_TARGET, data);
      if (access_kind == 3)
        bench_check(data == new_value || (!completed && data == target_value),
                    $sformatf("%s: TARGET %h after a write of %h (was %h, acknowledged %0d)", name, data, new_value, target_value, completed));
      else
        bench_check(data == target_value, $sformatf("%s: TARGET %h, expected %h", name, data, target_value));
    end
  endtask

  task automatic test_reset_sweep();
    int s;
    int t;
    int result;
    int dropped_count;
    int across_count;
    int taken;
    int first_most;
    int answered_from;
    int hops;
    logic [31:0] data;
    logic [31:0] first;
    logic [31:0] status;
    logic [31:0] earlier_status;
    logic [31:0] old_target;
    logic [31:0] new_target;
    logic [31:0] kept [10 + MAX_HOPS];
    int kept_address [10 + MAX_HOPS];
    int kept_count;
    bit completed;
    bit first_completed;
    realtime across_most;
    realtime access_time;
    realtime release_due;
    string name;

    fetch_latency = 12;
    graph_random(VERTICES, 0, 28);
    pick_long_pair(s, t, 4);

    // core reset in each core cycle of a whole access, past the fall of reg_ack
    for (int access = 0; access < 3; access++) begin
      name = access == 0 ? "read of ID" : (access == 1 ? "write of TARGET" : "start");
      dropped_count = 0;
      across_count = 0;
      across_most = 0;
      for (int k = 0; k < TRANSFER_SWEEP; k++) begin
        if (access == 2)
          load_operands(s, t);
        reg_write_checked(REG_STATUS, STATUS_CLEAR_FLAGS);
        request_log_clear();
        fork
          begin
            case (access)
              0: reg_access(0, REG_ID, 0, data, completed);
              1: reg_access(1, REG_TARGET, 32'h1000 + k, data, completed);
              default: reg_access(1, REG_CONTROL, CONTROL_START, data, completed);
            endcase
          end
          begin
            @(posedge reg_req);
            #((k + 0.29) * core_period_ns);
            core_reset(CORE_RESET_MIN);
          end
        join
        access_time = ack_time;
        check_answer_in_core_reset($sformatf("%s with core reset at cycle %0d", name, k), request_rise_time, access_time);
        wait_core_ready();
        // a write that slipped past the reset would have taken effect by now
        wait_core_cycles(100);
        reg_read_checked(REG_STATUS, status);
        bench_check(completed, $sformatf("%s with core reset at cycle %0d did not complete", name, k));
        bench_check(status[3:0] == 0,
                    $sformatf("%s with core reset at cycle %0d: STATUS %h, expected idle and result none", name, k, status));
        bench_check(request_log_count == 0,
                    $sformatf("%s with core reset at cycle %0d: %0d fetch requests", name, k, request_log_count));
        if (access_time < core_assert_time)
          bench_check(status[9] == 0, $sformatf("%s acknowledged before the core reset at cycle %0d was dropped", name, k));
        if (access == 0) begin
          bench_check((data == ID_VALUE && status[9] == 0) || (data == 0 && status[9] == 1),
                      $sformatf("read of ID with core reset at cycle %0d: data %h, access_dropped %0d", k, data, status[9]));
          if (data == ID_VALUE && access_time > core_assert_time) begin
            across_count++;
            if (access_time - core_assert_time > across_most)
              across_most = access_time - core_assert_time;
          end
        end
        if (access == 1)
          expect_register(REG_TARGET, 0, $sformatf("TARGET after a write with core reset at cycle %0d", k));
        if (status[9])
          dropped_count++;
      end
      $display("core reset across a %s: %0d of %0d dropped", name, dropped_count, TRANSFER_SWEEP);
      if (access == 0)
        $display("reads answered normally after core_rst_n fell: %0d, the latest %.1f ns after", across_count, across_most);
    end
    $display("accesses open in a core reset: acknowledged at most %.1f ns after they were open", answer_in_core_reset_most);

    // register reset in each core cycle of a whole access, then an access in its first cycle
    first_most = 0;
    load_operands(s, t);
    old_target = t;
    for (int access = 0; access < 3; access++) begin
      name = access == 0 ? "read of SOURCE" : (access == 1 ? "write of TARGET" : "start");
      taken = 0;
      for (int k = 0; k < TRANSFER_SWEEP; k += (access == 2 ? 2 : 1)) begin
        new_target = 32'h1000 + k;
        if (access == 2) begin
          reg_read_checked(REG_STATUS, earlier_status);
          model_query(s, t);
          query_source = s;
          query_target = t;
          request_log_clear();
          query_start_cycle = core_cycle;
        end
        fork
          begin
            case (access)
              0: reg_access(0, REG_SOURCE, 0, data, completed);
              1: reg_access(1, REG_TARGET, new_target, data, completed);
              default: reg_access(1, REG_CONTROL, CONTROL_START, data, completed);
            endcase
          end
          begin
            @(posedge reg_req);
            #((k + 0.29) * core_period_ns);
            reg_reset(REG_RESET_MIN);
          end
        join
        access_now(0, access == 0 ? REG_SOURCE : (access == 1 ? REG_TARGET : REG_STATUS), 0, first, first_completed);
        if (access_cycles > first_most)
          first_most = access_cycles;
        bench_check(first_completed && access_cycles <= ACK_AFTER_REG_RESET,
                    $sformatf("first access after a register reset at cycle %0d of a %s took %0d reg_clk cycles", k, name, access_cycles));
        case (access)
          0: begin
            if (completed)
              bench_check(data == s, $sformatf("read of SOURCE with register reset at cycle %0d returned %h", k, data));
            bench_check(first == s, $sformatf("SOURCE reads %h after a register reset at cycle %0d of a read", first, k));
          end
          1: begin
            bench_check(first == new_target || (!completed && first == old_target),
                        $sformatf("TARGET reads %h after a register reset at cycle %0d of a write of %h (was %h, acknowledged %0d)",
                                  first, k, new_target, old_target, completed));
            wait_core_cycles(40);
            expect_register(REG_TARGET, first, $sformatf("TARGET some cycles after the register reset at cycle %0d", k));
            if (first == new_target)
              taken++;
            old_target = first;
          end
          default: begin
            bench_check(first[8] == 0, $sformatf("start with register reset at cycle %0d set start_error", k));
            if (completed)
              bench_check(first[0] == 1, $sformatf("acknowledged start with register reset at cycle %0d is not running", k));
            if (first[0] == 1) begin
              taken++;
              wait_idle();
              check_query(result);
            end
            else begin
              engine_idle = 1;
              wait_core_cycles(300);
              bench_check(request_log_count == 0,
                          $sformatf("start with register reset at cycle %0d read as not running, then made %0d fetch requests", k, request_log_count));
              bench_check(first[8:0] == earlier_status[8:0], $sformatf("STATUS %h after a start that was not taken, %h before", first, earlier_status));
            end
          end
        endcase
      end
      if (access != 0)
        $display("register reset across a %s: %0d took effect", name, taken);
      if (access == 1)
        reg_write_checked(REG_TARGET, t);
    end
    $display("first access in the first cycle after a register reset: acknowledged in at most %0d reg_clk cycles", first_most);

    // reg_req held through a register reset is ignored
    for (int round = 0; round < 2; round++) begin
      reg_read_checked(REG_SOURCE, data);
      reg_read_checked(REG_STATUS, earlier_status);
      request_log_clear();
      @(negedge reg_clk);
      #(0.31 * core_period_ns);
      release_due = $realtime + REG_RESET_MIN * reg_period_ns;
      fork
        reg_reset(REG_RESET_MIN);
        begin
          // the assertion needs two reg_clk edges to reach the port logic
          repeat (3) @(negedge reg_clk);
          reg_write = 1;
          reg_addr = round == 0 ? REG_SOURCE : REG_CONTROL;
          reg_wdata = round == 0 ? data ^ 32'h0155 : CONTROL_START;
          reg_req = 1;
          while ($realtime + reg_period_ns < release_due) begin
            @(negedge reg_clk);
            bench_check(reg_ack === 1'b0, "reg_ack high for a request held in the register reset");
          end
          reg_req = 0;
        end
      join
      access_now(0, round == 0 ? REG_SOURCE : REG_STATUS, 0, first, first_completed);
      bench_check(first_completed && access_cycles <= ACK_AFTER_REG_RESET,
                  $sformatf("first access after a register reset with a held request took %0d reg_clk cycles", access_cycles));
      if (round == 0)
        bench_check(first == data, $sformatf("SOURCE %h after a write held in the register reset, %h before", first, data));
      else begin
        bench_check(first[8:0] == earlier_status[8:0], $sformatf("STATUS %h after a start held in the register reset, %h before", first, earlier_status));
        wait_core_cycles(300);
        bench_check(request_log_count == 0, "a start held in the register reset made fetch requests");
      end
    end

    // a register reset clears access_dropped and keeps every core register
    fork
      core_reset(CORE_RESET_MIN);
      begin
        wait_core_cycles(20);
        reg_access(0, REG_ID, 0, data, completed);
      end
    join
    wait_core_ready();
    bench_check(completed && data == 0, $sformatf("read of ID in the core reset returned %h", data));
    pick_long_pair(s, t, 4);
    run_query(s, t);
    reg_read_checked(REG_HOPS, data);
    hops = int'(data[6:0]);
    kept_address[0] = REG_STATUS;
    kept_address[1] = REG_SOURCE;
    kept_address[2] = REG_TARGET;
    kept_address[3] = REG_HOPS;
    kept_address[4] = REG_LOOKUP_CYCLES;
    kept_address[5] = REG_SEARCH_PROBES;
    kept_address[6] = REG_SEARCH_CYCLES;
    kept_address[7] = REG_SUSTAINED_PROBES;
    kept_address[8] = REG_SUSTAINED_CYCLES;
    kept_count = 9;
    for (int i = 0; i <= hops; i++) begin
      kept_address[kept_count] = REG_PATH + i;
      kept_count++;
    end
    for (int i = 0; i < kept_count; i++)
      reg_read_checked(kept_address[i], kept[i]);
    bench_check(kept[0][9] == 1, "access_dropped not set before the register reset; test not effective");
    @(negedge reg_clk);
    #(0.43 * core_period_ns);
    reg_reset(REG_RESET_MIN);
    access_now(0, REG_STATUS, 0, first, first_completed);
    bench_check(first_completed && access_cycles <= ACK_AFTER_REG_RESET,
                $sformatf("first access after a register reset took %0d reg_clk cycles", access_cycles));
    bench_check(first == (kept[0] & ~32'h200), $sformatf("STATUS %h after the register reset, %h before", first, kept[0]));
    for (int i = 1; i < kept_count; i++)
      expect_register(kept_address[i], kept[i], $sformatf("address %h after a register reset", kept_address[i]));

    // accesses from 3 core cycles before to 20 after the core reset release
    answered_from = -1;
    for (int offset = -3; offset <= 20; offset++) begin
      reg_write_checked(REG_STATUS, STATUS_CLEAR_FLAGS);
      #(0.37 * core_period_ns);
      fork
        core_reset(CORE_RESET_MIN);
        begin
          #((CORE_RESET_MIN + offset + 0.1) * core_period_ns);
          access_now(0, REG_ID, 0, data, completed);
        end
      join
      if (offset < 0)
        check_answer_in_core_reset($sformatf("read of ID %0d cycles before the core reset release", -offset), request_rise_time, ack_time);
      wait_core_ready();
      reg_read_checked(REG_STATUS, status);
      bench_check(completed && ((data == ID_VALUE && status[9] == 0) || (data == 0 && status[9] == 1)),
                  $sformatf("read of ID %0d cycles after the core reset release: data %h, access_dropped %0d", offset, data, status[9]));
      if (offset < 0)
        bench_check(data == 0, $sformatf("read of ID arriving %0d cycles before the core reset release was answered", -offset));
      if (offset >= CORE_READY_CYCLES)
        bench_check(data == ID_VALUE, $sformatf("read of ID %0d cycles after the core reset release was dropped", offset));
      if (data == ID_VALUE && answered_from < 0)
        answered_from = offset;
    end
    $display("reads of ID after the core reset release: answered from core cycle %0d on", answered_from);

    // starts in the same cycles, from vertex 0 to itself because the reset clears SOURCE and TARGET
    taken = 0;
    for (int offset = 0; offset <= 20; offset += 2) begin
      reg_write_checked(REG_STATUS, STATUS_CLEAR_FLAGS);
      #(0.37 * core_period_ns);
      model_query(0, 0);
      query_source = 0;
      query_target = 0;
      request_log_clear();
      fork
        core_reset(CORE_RESET_MIN);
        begin
          #((CORE_RESET_MIN + offset + 0.1) * core_period_ns);
          query_start_cycle = core_cycle;
          access_now(1, REG_CONTROL, CONTROL_START, data, completed);
        end
      join
      wait_core_ready();
      reg_read_checked(REG_STATUS, status);
      bench_check(completed, $sformatf("start %0d cycles after the core reset release did not complete", offset));
      if (status[9]) begin
        bench_check(status[3:0] == 0, $sformatf("dropped start %0d cycles after the core reset release: STATUS %h", offset, status));
        engine_idle = 1;
      end
      else begin
        wait_idle();
        check_query(result);
        bench_check(result == RESULT_PATH, $sformatf("start %0d cycles after the core reset release did not run", offset));
        taken++;
      end
      if (offset >= CORE_READY_CYCLES)
        bench_check(status[9] == 0, $sformatf("start %0d cycles after the core reset release was dropped", offset));
    end

    $display("starts after the core reset release: %0d of 11 ran", taken);

    // both resets at their minimum lengths, at register offsets from -10 to 45 core cycles
    for (int offset = -10; offset <= 45; offset += 5) begin
      pick_long_pair(s, t, 4);
      start_query(s, t);
      wait_requests(20, 20000);
      reset_case(KIND_BOTH, 1, 0, 3.29 + 0.2 * (offset + 10), offset + 0.13, s, t);
      if (offset % 15 == 0) begin
        pick_long_pair(s, t, 4);
        run_query(s, t);
      end
    end
  endtask

  task automatic test_reset_random();
    int s;
    int t;
    int kind;
    int access_kind;
    bit running;
    real delay;
    real reg_offset;
    logic [31:0] source_value;
    logic [31:0] target_value;
    int kinds [3];

    kinds = '{0, 0, 0};
    graph_random(VERTICES, 0, 28);
    for (int round = 0; round < RANDOM_RESET_ROUNDS; round++) begin
      fetch_latency = random_range(2, 30);
      fetch_stall_percent = random_below(3) == 0 ? random_range(5, 25) : 0;
      fetch_ready_gap_percent = random_below(3) == 0 ? random_range(5, 25) : 0;
      kind = random_below(3);
      running = random_below(4) != 0;
      access_kind = random_below(5) - 1;
      delay = random_below(60) + 0.02 * random_below(50) + 0.01;
      reg_offset = random_range(-10, 45) + 0.02 * random_below(50) + 0.01;
      source_value = random_below(VERTICES);
      target_value = random_below(VERTICES);
      kinds[kind]++;

      // random register and query state
      if (random_below(2) == 0)
        reg_write_checked(REG_LOOKUP_CYCLES, 0);
      if (running) begin
        pick_long_pair(s, t, 4);
        start_query(s, t);
        wait_core_cycles(random_below(1500));
      end
      else if (random_below(2) == 0)
        run_query(random_below(VERTICES), random_below(VERTICES));
      reg_write_checked(REG_SOURCE, source_value);
      reg_write_checked(REG_TARGET, target_value);
      $display("round %0d: %s reset, query %s, access %0d, delay %.2f, register offset %.2f, fetch latency %0d",
               round, kind_name(kind), running ? "started" : "idle", access_kind, delay, reg_offset, fetch_latency);

      reset_case(kind, running, access_kind, delay, reg_offset, source_value, target_value);
      if (round % 2 == 1) begin
        pick_long_pair(s, t, 4);
        run_query(s, t);
      end
    end
    fetch_stall_percent = 0;
    fetch_ready_gap_percent = 0;
    $display("random resets: %0d core, %0d register, %0d both", kinds[0], kinds[1], kinds[2]);
  endtask

  // operand writes while a query runs

  task automatic test_operand_write();
    int s [4];
    int t [4];
    int source;
    int target;
    int result;
    logic [31:0] status;

    fetch_latency = 12;
    graph_random(VERTICES, 0, 28);
    for (int i = 0; i < 4; i++) begin
      pick_long_pair(source, target, i % 2 == 0 ? 5 : 3);
      s[i] = source;
      t[i] = target;
    end

    for (int round = 0; round < 2; round++) begin
      start_query(s[2 * round], t[2 * round]);
      if (round == 1)
        wait_requests(100, 20000);
      reg_write_checked(REG_SOURCE, s[2 * round + 1]);
      reg_write_checked(REG_TARGET, t[2 * round + 1]);
      $display("operands rewritten %0d cycles after the start", core_cycle - query_start_cycle);
      expect_register(REG_SOURCE, s[2 * round + 1], "SOURCE while busy");
      expect_register(REG_TARGET, t[2 * round + 1], "TARGET while busy");
      reg_read_checked(REG_STATUS, status);
      bench_check(status[0] == 1, "query ended before the operand writes were read back; test not effective");
      wait_idle();
      check_query(result);
      start_loaded(s[2 * round + 1], t[2 * round + 1], CONTROL_START);
      wait_idle();
      check_query(result);
    end
  endtask

  // chain of MAX_HOPS hops with v[6:0] = offset + step * i, and dead ends
  // at the source for a reverse search
  task automatic build_sweep_chain(input int offset, input int step, input bit reverse);
    taken_clear();
    graph_clear();
    for (int i = 0; i <= MAX_HOPS; i++)
      chain[i] = fresh_vertex_masked(127, (offset + step * i) & 127);
    for (int i = 0; i < MAX_HOPS; i++)
      graph_add_edge(chain[i], chain[i + 1]);
    if (reverse)
      for (int i = 0; i < 3; i++)
        graph_add_edge(chain[0], fresh_vertex(-1));
    graph_build();
  endtask

  // parent lookup latency on every slice

  task automatic test_lookup();
    int length;
    int branches;
    int step;
    int offset;
    bit reverse;
    int turnaround;
    logic [31:0] lookup;

    fetch_latency = 5;
    reg_write_checked(REG_LOOKUP_CYCLES, 32'hffff_ffff);
    expect_register(REG_LOOKUP_CYCLES, LOOKUP_CLEARED, "LOOKUP_CYCLES after a clear");
    read_lookup_each_query = 1;
    for (int round = 0; round < 6; round++) begin
      taken_clear();
      graph_clear();
      length = 16 + round;
      for (int i = 0; i <= length; i++)
        chain[i] = fresh_vertex((i + round) % SLICES);
      for (int i = 0; i < length; i++)
        graph_add_edge(chain[i], chain[i + 1]);
      // dead ends at the source move the search to the reverse side
      branches = round % 3;
      for (int i = 0; i < branches; i++)
        graph_add_edge(chain[0], fresh_vertex(-1));
      if (round >= 3)
        for (int i = 0; i <= length; i += 2)
          graph_add_edge(fresh_vertex(-1), chain[i]);
      graph_build();
      run_query(chain[0], chain[length]);
    end

    // parent sweep over every field of every array
    // Chain vertex i has v[6:0] = offset + step * i, and the parents take both
    // parities. Nothing contends in a level of one list, so all these levels
    // must turn around in the same number of cycles, on every slice and side.
    turnaround = 0;
    for (int sweep = 0; sweep < 8; sweep++) begin
      reverse = sweep < 4;
      step = (sweep % 4 < 2) ? 1 : 2;
      offset = (sweep % 2 == 0) ? 0 : (step == 1 ? 64 : 1);
      build_sweep_chain(offset, step, reverse);
      run_case($sformatf("%s parent sweep, step %0d, offset %0d", reverse ? "reverse" : "forward", step, offset),
               chain[0], chain[MAX_HOPS], RESULT_PATH, MAX_HOPS);
      if (turnaround == 0)
        turnaround = turnaround_least;
      bench_check(turnaround_least == turnaround && turnaround_most == turnaround && turnaround > 0,
                  $sformatf("chain levels turn around in %0d to %0d cycles from the last word to the next request, the first chain in %0d",
                            turnaround_least, turnaround_most, turnaround));
    end
    $display("chain level turnaround %0d cycles from the last word to the next request", turnaround);

    // odd fetch latency
    // The latency is not part of this gap, but it moves every level's end by
    // one cycle against the expand command, so the same chains must give the
    // same turnaround.
    fetch_latency = 6;
    for (int sweep = 0; sweep < 2; sweep++) begin
      reverse = sweep == 1;
      build_sweep_chain(0, 1, reverse);
      run_case($sformatf("%s chain at fetch latency %0d", reverse ? "reverse" : "forward", fetch_latency),
               chain[0], chain[MAX_HOPS], RESULT_PATH, MAX_HOPS);
      bench_check(turnaround_least == turnaround && turnaround_most == turnaround,
                  $sformatf("chain levels at fetch latency %0d turn around in %0d to %0d cycles against %0d",
                            fetch_latency, turnaround_least, turnaround_most, turnaround));
    end
    fetch_latency = 5;

    graph_random(3000, 1, 3);
    for (int q = 0; q < 4; q++)
      run_query(vertex_map[random_below(3000)], vertex_map[random_below(3000)]);
    reg_read_checked(REG_LOOKUP_CYCLES, lookup);
    bench_check(lookup[7:0] == lookup[15:8] && lookup[15:8] <= 8,
                $sformatf("LOOKUP_CYCLES least %0d most %0d", lookup[7:0], lookup[15:8]));
    $display("FIGURE lookup_cycles_max %0d", lookup[15:8]);
    $display("FIGURE lookup_cycles_min %0d", lookup[7:0]);
    read_lookup_each_query = 0;

    reg_write_checked(REG_LOOKUP_CYCLES, 0);
    expect_register(REG_LOOKUP_CYCLES, LOOKUP_CLEARED, "LOOKUP_CYCLES after a second clear");
  endtask

  // random stalls on the fetch links
  // On the last graph the fetch unit raises request ready only while a
  // request is valid, which a valid/ready receiver may do.

  task automatic test_stalls();
    int vertices;
    string mode;
    for (int g = 0; g < 4; g++) begin
      fetch_latency = random_range(1, 30);
      fetch_stall_percent = (g == 3) ? 20 : 10 + 15 * g;
      fetch_ready_gap_percent = (g == 3) ? 40 : 30 - 10 * g;
      fetch_ready_after_valid = (g == 3);
      vertices = (g >= 2) ? 4096 : 1024;
      graph_random(vertices, 0, g >= 2 ? 6 : 3);
      mode = fetch_ready_after_valid ? ", ready only while valid" : "";
      $display("stall graph %0d: %0d edges, latency %0d, stalls %0d%%, ready gaps %0d%%%s",
               g, edge_count, fetch_latency, fetch_stall_percent, fetch_ready_gap_percent, mode);
      for (int q = 0; q < 5; q++)
        run_query(vertex_map[random_below(vertices)], vertex_map[random_below(vertices)]);
    end
    fetch_ready_after_valid = 0;
  endtask

  // main sequence

  initial begin : main
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.0;
    if (core_period_ns <= 0.0)
      core_period_ns = 1.0;
    bench_seed = seed;
    random_seed(seed);
    request_mark_clear();
    taken_clear();
    reg_phase_ns = 0.37 + 0.713 * (seed % 6);
    watchdog_ns = (test_name == "workload") ? 120000.0 : 80000.0;
    if (test_name == "min_reset")
      watchdog_ns = 600000.0;
    watchdog_ns = watchdog_ns * core_period_ns;
    $display("test %0s seed %0d core period %.3f ns reg_clk phase %.3f ns", test_name, seed, core_period_ns, reg_phase_ns);

    fork
      forever #(core_period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(reg_phase_ns);
        forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
      end
      begin
        #(watchdog_ns);
        $display("ERROR watchdog expired at %t", $realtime);
        $display("query %0d to %0d: %0d requests, %0d probes delivered", query_source, query_target,
                 request_log_count, delivered_probes);
        for (int s = 0; s < SLICES; s++)
          $display("link %0d: %0d lists owed, request valid %b ready %b, response valid %b ready %b", s,
                   link_outstanding[s], fetch_req_valid[s], fetch_req_ready[s], fetch_rsp_valid[s], fetch_rsp_ready[s]);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // power-on reset, both domains
    core_rst_n = 0;
    reg_rst_n = 0;
    wait_core_cycles(60);
    #(0.31 * core_period_ns);
    reg_rst_n = 1;
    wait_core_cycles(3);
    #(0.17 * core_period_ns);
    core_rst_n = 1;
    core_release_time = $realtime;
    engine_idle = 1;
    wait_core_ready();
    bench_started = 1;
    expect_register(REG_ID, ID_VALUE, "ID");

    case (test_name)
      "workload": test_workload();
      "directed": test_directed();
      "same_word": test_same_word();
      "overflow": test_overflow();
      "abort": test_abort();
      "stale_parent": test_stale_parent();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "min_reset": begin
        test_min_reset();
        test_reset_sweep();
        test_reset_random();
      end
      "operand_write": test_operand_write();
      "lookup": test_lookup();
      "stalls": test_stalls();
      default: bench_error($sformatf("unknown test %0s", test_name));
    endcase

    wait_core_cycles(20);
    $display("%0d checks, %0d errors, %0d queries, %0d core cycles", check_count, error_count, query_number, core_cycle);
    if (error_count == 0 && check_count > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
