module pqe_fetch_control
  import pqe_pkg::*;
(
  input  logic        clock,
  input  logic        reset,
  input  logic [2:0]  own_index,

  input  logic        expand_start,
  input  logic        expand_side,
  input  logic        stop,
  output logic        finished,
  output logic        idle,

  input  logic [1:0]  frontier_valid,
  input  logic [11:0] frontier_index [2],
  input  logic [COUNT_BITS-1:0] frontier_occupancy [2],
  output logic [1:0]  frontier_pop,

  output logic        request_valid,
  output logic [15:0] request_vertex,
  input  logic        request_free,
  input  logic        request_port_valid,
  input  logic [11:0] request_port_index,
  input  logic        request_port_ready,

  input  logic        response_port_valid,
  input  logic        response_port_last,
  input  logic        response_port_empty,
  input  logic [14:0] response_port_neighbor,
  input  logic        response_port_ready,
  output logic        response_ready,

  input  logic        xbar_credit,
  output logic        xbar_valid,
  output logic [31:0] xbar_data
);

  localparam int TAG_BITS = $clog2(FETCH_OUTSTANDING);
  localparam int CREDIT_BITS = $clog2(XBAR_INPUT_DEPTH + 1);
  localparam int BUFFER_DEPTH = 4;

  logic active;
  logic stopped;
  logic side;
  logic marking;
  logic [COUNT_BITS-1:0] remaining;
  logic [2:0] marker_destination;

  logic [11:0] stage_entry [2];
  logic stage_write;
  logic stage_read;
  logic [1:0] stage_count;

  logic [11:0] tag_entry [FETCH_OUTSTANDING];
  logic [TAG_BITS-1:0] tag_write;
  logic [TAG_BITS-1:0] tag_read;
  logic [TAG_BITS:0] tag_count;
  logic [TAG_BITS:0] tag_count_next;

  logic sent_valid;
  logic [11:0] sent_index;
  logic taken_ready;

  logic [11:0] buffer_parent [BUFFER_DEPTH];
  logic [14:0] buffer_neighbor [BUFFER_DEPTH];
  logic [1:0] buffer_write;
  logic [1:0] buffer_read;
  logic [2:0] buffer_count;
  logic [2:0] buffer_count_next;

  logic [CREDIT_BITS-1:0] credits;
  logic buffered;
  logic probe_bypass;
  logic buffer_push;
  logic buffer_send;
  logic [11:0] probe_parent;
  logic [14:0] probe_neighbor;
  logic marker_start;

  logic stop_level;
  logic request_sent;
  logic response_take;
  logic list_close;
  logic probe_make;
  logic [4:0] outstanding;
  logic pop;
  logic request_accept;
  logic send_probe;
  logic send_marker;
  logic drained;
  logic [11:0] tag_head;
  logic level_side;

  assign stop_level = stop & active;

  // frontier pops into a two-entry request stage
  // The first pop of a level comes with the expand command. Its side is not
  // yet registered, and a valid head stands for a level that is not empty.
  assign level_side = expand_start ? expand_side : side;
  assign outstanding = 5'(tag_count) + 5'(request_sent) + 5'(request_port_valid) + 5'(stage_count);
  assign pop = ((active && !stopped && !stop && remaining != '0) || expand_start) && frontier_valid[level_side]
               && stage_count != 2'd2 && outstanding < 5'(FETCH_OUTSTANDING);
  assign frontier_pop = {pop & level_side, pop & ~level_side};

  assign request_valid = stage_count != 2'd0 && !stopped && !stop;
  assign request_vertex = {side, stage_entry[stage_read], own_index};
  assign request_accept = request_valid & request_free;

  always_ff @(posedge clock) begin
    if (pop) begin
      stage_entry[stage_write] <= frontier_index[level_side];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      stage_write <= 1'b0;
      stage_read <= 1'b0;
      stage_count <= '0;
    end
    else if (stop_level) begin
      stage_write <= 1'b0;
      stage_read <= 1'b0;
      stage_count <= '0;
    end
    else begin
      stage_write <= stage_write ^ pop;
      stage_read <= stage_read ^ request_accept;
      stage_count <= stage_count + 2'(pop) - 2'(request_accept);
    end
  end

  // parent tags
  // A request is tagged once its transfer is seen on the registered ready, one
  // cycle after the edge that took it, with the vertex that the port held then.
  always_ff @(posedge clock) begin
    if (reset) begin
      sent_valid <= 1'b0;
      taken_ready <= 1'b0;
    end
    else begin
      sent_valid <= request_port_valid;
      taken_ready <= response_port_ready;
    end
  end

  always_ff @(posedge clock) begin
    sent_index <= request_port_index;
  end

  assign request_sent = sent_valid & request_port_ready;
  assign response_take = response_port_valid & taken_ready;
  assign list_close = response_take & (response_port_last | response_port_empty);
  assign probe_make = response_take & ~response_port_empty & ~stopped & ~stop_level;
  assign tag_head = tag_entry[tag_read];

  always_ff @(posedge clock) begin
    if (request_sent) begin
      tag_entry[tag_write] <= sent_index;
    end
  end

  assign tag_count_next = tag_count + (TAG_BITS + 1)'(request_sent) - (TAG_BITS + 1)'(list_close);

  always_ff @(posedge clock) begin
    if (reset) begin
      tag_write <= '0;
      tag_read <= '0;
      tag_count <= '0;
    end
    else begin
      tag_write <= tag_write + TAG_BITS'(request_sent);
      tag_read <= tag_read + TAG_BITS'(list_close);
      tag_count <= tag_count_next;
    end
  end

  // neighbor buffer
  // A word that finds the buffer empty and a credit free goes straight to
  // the crossbar and is not stored.
  assign buffered = buffer_count != 3'd0;
  assign probe_bypass = send_probe & ~buffered;
  assign buffer_push = probe_make & ~probe_bypass;
  assign buffer_send = send_probe & buffered;

  always_ff @(posedge clock) begin
    if (buffer_push) begin
      buffer_parent[buffer_write] <= tag_head;
      buffer_neighbor[buffer_write] <= response_port_neighbor;
    end
  end

  assign buffer_count_next = stop_level ? 3'd0 : buffer_count + 3'(buffer_push) - 3'(buffer_send);

  always_ff @(posedge clock) begin
    if (reset) begin
      buffer_write <= '0;
      buffer_read <= '0;
      buffer_count <= '0;
    end
    else if (stop_level) begin
      buffer_write <= '0;
      buffer_read <= '0;
      buffer_count <= '0;
    end
    else begin
      buffer_write <= buffer_write + 2'(buffer_push);
      buffer_read <= buffer_read + 2'(buffer_send);
      buffer_count <= buffer_count_next;
    end
  end

  // The ready register is two edges ahead of the buffer, so room is kept for
  // the word in the port register and the one that may be taken now.
  assign response_ready = tag_count_next != '0
                          && (stopped || stop_level
                              || 4'(buffer_count_next) + 4'(response_port_ready) < 4'(BUFFER_DEPTH));

  // probes and markers to the crossbar
  assign send_probe = credits != '0 && (buffered || probe_make) && !stop_level;
  assign send_marker = credits != '0 && (marking || marker_start) && !send_probe;
  assign xbar_valid = send_probe | send_marker;
  assign probe_parent = buffered ? buffer_parent[buffer_read] : tag_head;
  assign probe_neighbor = buffered ? buffer_neighbor[buffer_read] : response_port_neighbor;

  always_comb begin
    if (send_probe) begin
      xbar_data = {1'b0, side, probe_parent, own_index, probe_neighbor};
    end
    else begin
      xbar_data = {1'b1, 1'b0, 12'd0, own_index, 12'd0, marker_destination};
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      credits <= CREDIT_BITS'(XBAR_INPUT_DEPTH);
    end
    else begin
      credits <= credits + CREDIT_BITS'(xbar_credit) - CREDIT_BITS'(xbar_valid);
    end
  end

  // level
  // Markers go out once every list of the level has closed and its probes
  // have left, starting with the own index. The first one goes in the cycle
  // that finds the level drained.
  assign drained = (stopped || remaining == '0) && stage_count == 2'd0 && !request_port_valid
                   && !request_sent && tag_count == '0 && !response_take && buffer_count == 3'd0;
  assign marker_start = active && !marking && drained;

  always_ff @(posedge clock) begin
    if (reset) begin
      active <= 1'b0;
      stopped <= 1'b0;
      marking <= 1'b0;
      finished <= 1'b0;
    end
    else if (expand_start) begin
      active <= 1'b1;
      stopped <= 1'b0;
      marking <= 1'b0;
      finished <= 1'b0;
    end
    else begin
      if (stop_level) begin
        stopped <= 1'b1;
      end
      if (marker_start) begin
        marking <= 1'b1;
      end
      if (send_marker && marker_destination == own_index - 3'd1) begin
        marking <= 1'b0;
        active <= 1'b0;
        finished <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      side <= 1'b0;
      remaining <= '0;
      marker_destination <= '0;
    end
    else if (expand_start) begin
      side <= expand_side;
      remaining <= frontier_occupancy[expand_side] - COUNT_BITS'(pop);
      marker_destination <= own_index;
    end
    else begin
      remaining <= remaining - COUNT_BITS'(pop);
      marker_destination <= marker_destination + 3'(send_marker);
    end
  end

  assign idle = !active && stage_count == 2'd0 && !request_port_valid && !request_sent
                && tag_count == '0 && !response_port_ready && !response_take
                && buffer_count == 3'd0 && credits == CREDIT_BITS'(XBAR_INPUT_DEPTH);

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

  a_tag_available: assert property (@(posedge clock) disable iff (reset || !reset_seen) !response_take || tag_count != '0);
  a_tag_limit: assert property (@(posedge clock) disable iff (reset || !reset_seen) tag_count <= (TAG_BITS + 1)'(FETCH_OUTSTANDING));
  a_buffer_room: assert property (@(posedge clock) disable iff (reset || !reset_seen) buffer_count <= 3'(BUFFER_DEPTH));
`endif

endmodule
