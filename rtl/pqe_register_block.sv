module pqe_register_block
  import pqe_pkg::*;
(
  input  logic reg_clock,
  input  logic reg_reset_n,
  input  logic reg_req,
  output logic reg_ack,
  input  logic reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  input  logic core_clock,
  input  logic core_reset_n,
  input  logic core_ready,

  output logic start,
  output logic abort,
  output logic clear_start_error,
  output logic [VERTEX_BITS-1:0] source,
  output logic [VERTEX_BITS-1:0] target,

  input  logic busy,
  input  logic [2:0] result,
  input  logic start_error,
  input  logic [6:0] hops,
  input  logic [6:0] forward_levels,
  input  logic [6:0] reverse_levels,
  input  logic [31:0] search_probes,
  input  logic [31:0] search_cycles,
  input  logic [31:0] sustained_probes,
  input  logic [31:0] sustained_cycles,

  input  logic lookup_measured,
  input  logic [7:0] lookup_cycles,

  output logic [6:0] path_index,
  input  logic [VERTEX_BITS-1:0] path_vertex
);

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h001;
  localparam logic [11:0] ADDRESS_STATUS = 12'h002;
  localparam logic [11:0] ADDRESS_SOURCE = 12'h003;
  localparam logic [11:0] ADDRESS_TARGET = 12'h004;
  localparam logic [11:0] ADDRESS_HOPS = 12'h005;
  localparam logic [11:0] ADDRESS_LOOKUP_CYCLES = 12'h006;
  localparam logic [11:0] ADDRESS_SEARCH_PROBES = 12'h008;
  localparam logic [11:0] ADDRESS_SEARCH_CYCLES = 12'h009;
  localparam logic [11:0] ADDRESS_SUSTAINED_PROBES = 12'h00A;
  localparam logic [11:0] ADDRESS_SUSTAINED_CYCLES = 12'h00B;
  localparam logic [11:0] ADDRESS_PATH_LAST = 12'h080;
  localparam logic [31:0] ENGINE_ID = 32'h5051_4501;
  localparam int STATUS_DROPPED_BIT = 9;

  // reg_clk side

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_RESPOND,
    PORT_HOLD
  } port_state_t;

  port_state_t port_state;
  logic request;
  logic hold_write;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic [1:0] settle;
  logic access_dropped;
  logic acknowledge_seen;
  logic core_up_seen;
  logic core_acknowledge;
  logic [31:0] core_rdata;
  logic hold_status_write;
  logic load_access;

  // the synchronized core reset crosses as the core-up level, and an access is dropped only while it is low
  pqe_sync #(
    .WIDTH(2)
  ) u_port_sync (
    .clock(reg_clock),
    .reset_n(reg_reset_n),
    .data_in({core_acknowledge, core_reset_n}),
    .data_out({acknowledge_seen, core_up_seen})
  );

  assign hold_status_write = hold_write && (hold_addr == ADDRESS_STATUS);
  assign load_access = (port_state == PORT_IDLE) && reg_req && (settle == 2'd3) && core_up_seen && !acknowledge_seen;

  // The held access has no reset. It changes only as the next request rises, so a register
  // reset cannot change it while the core may still take the request that it belongs to.
  always_ff @(posedge reg_clock) begin
    if (reg_reset_n && load_access) begin
      hold_write <= reg_write;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clock) begin
    if (!reg_reset_n) begin
      port_state <= PORT_IDLE;
      request <= 1'b0;
      settle <= '0;
      access_dropped <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      // the synchronizers refill after a register reset before they are trusted
      if (settle != 2'd3) begin
        settle <= settle + 1'b1;
      end

      case (port_state)
        PORT_IDLE: begin
          if (reg_req && settle == 2'd3 && !core_up_seen) begin
            reg_rdata <= '0;
            access_dropped <= 1'b1;
            port_state <= PORT_RESPOND;
          end else if (load_access) begin
            request <= 1'b1;
            port_state <= PORT_WAIT;
          end
        end

        PORT_WAIT: begin
          if (!core_up_seen) begin
            request <= 1'b0;
            reg_rdata <= '0;
            access_dropped <= 1'b1;
            port_state <= PORT_RESPOND;
          end else if (acknowledge_seen) begin
            request <= 1'b0;
            reg_rdata <= core_rdata;
            if (!hold_write && hold_addr == ADDRESS_STATUS) begin
              reg_rdata[STATUS_DROPPED_BIT] <= access_dropped;
            end
            if (hold_status_write && hold_wdata[STATUS_DROPPED_BIT]) begin
              access_dropped <= 1'b0;
            end
            port_state <= PORT_RESPOND;
          end
        end

        // read data is in place one edge before the acknowledge rises
        PORT_RESPOND: begin
          reg_ack <= 1'b1;
          port_state <= PORT_HOLD;
        end

        PORT_HOLD: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end

        default: begin
          port_state <= PORT_IDLE;
        end
      endcase
    end
  end

  // core_clk side

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_HOLD
  } core_state_t;

  core_state_t core_state;
  logic request_seen;
  logic [VERTEX_BITS-1:0] path_word;
  logic [7:0] lookup_least;
  logic [7:0] lookup_most;
  logic [31:0] read_value;
  logic path_address;

  pqe_sync #(
    .WIDTH(1)
  ) u_core_sync (
    .clock(core_clock),
    .reset_n(core_reset_n),
    .data_in(request),
    .data_out(request_seen)
  );

  // the held address, write data and direction are stable while the request is high
  assign path_address = (hold_addr[11:6] == 6'b000001) || (hold_addr == ADDRESS_PATH_LAST);
  assign path_index = {hold_addr[7], hold_addr[5:0]};

  always_comb begin
    read_value = '0;
    case (hold_addr)
      ADDRESS_ID: read_value = ENGINE_ID;
      ADDRESS_STATUS: read_value = {23'd0, start_error, 4'd0, result, busy};
      ADDRESS_SOURCE: read_value = {17'd0, source};
      ADDRESS_TARGET: read_value = {17'd0, target};
      ADDRESS_HOPS: read_value = {1'b0, reverse_levels, 1'b0, forward_levels, 9'd0, hops};
      ADDRESS_LOOKUP_CYCLES: read_value = {16'd0, lookup_most, lookup_least};
      ADDRESS_SEARCH_PROBES: read_value = search_probes;
      ADDRESS_SEARCH_CYCLES: read_value = search_cycles;
      ADDRESS_SUSTAINED_PROBES: read_value = sustained_probes;
      ADDRESS_SUSTAINED_CYCLES: read_value = sustained_cycles;
      default: read_value = path_address ? {17'd0, path_word} : '0;
    endcase
  end

  // read data has no reset, so a core reset cannot change it while the register side may still
  // take it on an acknowledge that it saw before the reset
  always_ff @(posedge core_clock) begin
    if (core_reset_n && core_state == CORE_ACCESS) begin
      core_rdata <= hold_write ? '0 : read_value;
    end
  end

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      core_state <= CORE_IDLE;
      core_acknowledge <= 1'b0;
      path_word <= '0;
      start <= 1'b0;
      abort <= 1'b0;
      clear_start_error <= 1'b0;
      source <= '0;
      target <= '0;
      lookup_least <= 8'hFF;
      lookup_most <= '0;
    end else begin
      start <= 1'b0;
      abort <= 1'b0;
      clear_start_error <= 1'b0;

      if (lookup_measured) begin
        if (lookup_cycles < lookup_least) begin
          lookup_least <= lookup_cycles;
        end
        if (lookup_cycles > lookup_most) begin
          lookup_most <= lookup_cycles;
        end
      end

      case (core_state)
        // no request is taken until the slices have come out of reset
        CORE_IDLE: begin
          if (request_seen && core_ready) begin
            path_word <= path_vertex;
            core_state <= CORE_ACCESS;
          end
        end

        CORE_ACCESS: begin
          core_acknowledge <= 1'b1;
          if (hold_write) begin
            case (hold_addr)
              ADDRESS_CONTROL: begin
                start <= hold_wdata[0];
                abort <= hold_wdata[1] && !hold_wdata[0];
              end
              ADDRESS_STATUS: begin
                clear_start_error <= hold_wdata[8];
              end
              ADDRESS_SOURCE: begin
                source <= hold_wdata[VERTEX_BITS-1:0];
              end
              ADDRESS_TARGET: begin
                target <= hold_wdata[VERTEX_BITS-1:0];
              end
              ADDRESS_LOOKUP_CYCLES: begin
                lookup_least <= 8'hFF;
                lookup_most <= '0;
              end
              default: begin
              end
            endcase
          end
          core_state <= CORE_HOLD;
        end

        CORE_HOLD: begin
          if (!request_seen) begin
            core_acknowledge <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end

        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

`ifndef SYNTHESIS
  // state is arbitrary until a reset of each domain has passed its synchronizer, whose
  // stages also start arbitrary, so the check waits for each reset held for four cycles
  logic [2:0] reg_reset_cycles = '0;
  logic [2:0] core_reset_cycles = '0;
  logic reg_reset_seen = 1'b0;
  logic core_reset_seen = 1'b0;

  always_ff @(posedge reg_clock) begin
    if (reg_reset_n) begin
      reg_reset_cycles <= '0;
    end else if (reg_reset_cycles != 3'd4) begin
      reg_reset_cycles <= reg_reset_cycles + 1'b1;
    end
    if (!reg_reset_n && reg_reset_cycles == 3'd3) begin
      reg_reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge core_clock) begin
    if (core_reset_n) begin
      core_reset_cycles <= '0;
    end else if (core_reset_cycles != 3'd4) begin
      core_reset_cycles <= core_reset_cycles + 1'b1;
    end
    if (!core_reset_n && core_reset_cycles == 3'd3) begin
      core_reset_seen <= 1'b1;
    end
  end

  // the core may take the held access from the rise of the request until its acknowledge,
  // and while its synchronized request is high
  a_held_access_stable: assert property (@(posedge reg_clock) disable iff (!reg_reset_seen || !core_reset_seen)
    ((request && !core_acknowledge) || request_seen) |=> $stable({hold_write, hold_addr, hold_wdata}));
`endif

endmodule
