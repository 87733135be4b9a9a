// Response crossbar control at the head of the spine.
// The head counts the flits waiting in each column's lane buffer and queues the link and length
// of each response header, both from the flit notices captured at the head. Each link has a
// round-robin arbiter over the lanes whose oldest packet is for it, and starts a packet once its
// header is waiting and the link's transmit buffer has room for all of it. It then pops that
// lane, one flit a cycle as the flits arrive, until the packet is out.
module rsp_xbar
  import honeybee_pkg::*;
#(
  parameter int TX_DEPTH = 6
) (
  input  logic             clk,
  input  logic             core_reset,

  input  logic [15:0]      notify_valid,
  input  logic [15:0]      notify_sop,
  input  logic [15:0][1:0] notify_link,
  input  logic [15:0]      notify_long,

  output logic [3:0]       pop_valid,
  output logic [3:0][3:0]  pop_lane,

  input  logic [3:0]       tx_release
);

  localparam int QUEUE_DEPTH = RSP_LANE_DEPTH;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  localparam int SLOT_BITS = $clog2(TX_DEPTH + 1);

  // flits waiting per lane
  // The pop comes out of the arbiters late, so it only selects one of the counts formed from
  // the register.
  logic [15:0][QUEUE_BITS:0]      waiting;
  logic [15:0]                    lane_pop;
  logic [15:0][3:0][QUEUE_BITS:0] waiting_after;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      waiting_after[lane][0] = waiting[lane];
      waiting_after[lane][1] = waiting[lane] + (QUEUE_BITS+1)'(1);
      waiting_after[lane][2] = waiting[lane] - (QUEUE_BITS+1)'(1);
      waiting_after[lane][3] = waiting[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      waiting <= '0;
    end else begin
      for (int lane = 0; lane < 16; lane++) begin
        waiting[lane] <= waiting_after[lane][{lane_pop[lane], notify_valid[lane]}];
      end
    end
  end

  // packet queue per lane
  logic [15:0][QUEUE_DEPTH-1:0][1:0] queue_link;
  logic [15:0][QUEUE_DEPTH-1:0]      queue_long;
  logic [15:0][QUEUE_BITS-1:0]       queue_write;
  logic [15:0][QUEUE_BITS-1:0]       queue_read;
  logic [15:0][QUEUE_BITS:0]         queue_count;
  logic [15:0]                       enqueue;
  logic [15:0]                       dequeue;
  logic [15:0][1:0]                  oldest_link;
  logic [15:0]                       oldest_long;

  assign enqueue = notify_valid & notify_sop;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      oldest_link[lane] = queue_link[lane][queue_read[lane]];
      oldest_long[lane] = queue_long[lane][queue_read[lane]];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 16; lane++) begin
      if (enqueue[lane]) begin
        queue_link[lane][queue_write[lane]] <= notify_link[lane];
        queue_long[lane][queue_write[lane]] <= notify_long[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      for (int lane = 0; lane < 16; lane++) begin
        if (enqueue[lane]) begin
          queue_write[lane] <= queue_write[lane] + QUEUE_BITS'(1);
        end
        if (dequeue[lane]) begin
          queue_read[lane] <= queue_read[lane] + QUEUE_BITS'(1);
        end
        queue_count[lane] <= queue_count[lane] + (QUEUE_BITS+1)'(enqueue[lane]) - (QUEUE_BITS+1)'(dequeue[lane]);
      end
    end
  end

  // packet in progress per link
  // The lane being popped is also kept one-hot, so a body pop tests its lane's count and marks
  // its lane without a decoder on the way to the counters.
  logic [3:0][1:0]  pop_left;
  logic [3:0][3:0]  pop_current;
  logic [3:0][15:0] pop_select;
  logic [3:0]       popping;
  logic [3:0]       body_pop;
  logic [15:0]      lane_busy;
  logic [15:0]      lane_filled;

  always_comb begin
    lane_busy = '0;
    for (int lane = 0; lane < 16; lane++) begin
      lane_filled[lane] = (waiting[lane] != '0);
    end
    for (int link = 0; link < 4; link++) begin
      popping[link] = (pop_left[link] != 2'd0);
      body_pop[link] = popping[link] & ((pop_select[link] & lane_filled) != '0);
      if (popping[link]) begin
        lane_busy |= pop_select[link];
      end
    end
  end

  // transmit slots reserved per link
  logic [3:0][SLOT_BITS-1:0] reserved;
  logic [3:0][SLOT_BITS-1:0] free_slots;

  always_comb begin
    for (int link = 0; link < 4; link++) begin
      free_slots[link] = SLOT_BITS'(TX_DEPTH) - reserved[link];
    end
  end

  // round robin per link
  // A lane's oldest packet names one link, so at most one arbiter can pick a given lane. The
  // request vectors come from registers only, and the pick is the lowest requesting lane at or
  // above the pointer, else the lowest of all, taken as x & -x to keep the depth logarithmic.
  logic [3:0][3:0]  round_robin;
  logic [3:0][15:0] request;
  logic [3:0][15:0] upper;
  logic [3:0][15:0] pick;
  logic [3:0]       grant;
  logic [3:0][3:0]  winner;

  always_comb begin
    dequeue = '0;
    for (int link = 0; link < 4; link++) begin
      for (int lane = 0; lane < 16; lane++) begin
        logic [SLOT_BITS-1:0] length;
        length = oldest_long[lane] ? SLOT_BITS'(3) : SLOT_BITS'(1);
        request[link][lane] = !popping[link] && queue_count[lane] != '0 && lane_filled[lane]
                              && !lane_busy[lane] && oldest_link[lane] == 2'(link) && free_slots[link] >= length;
      end
      upper[link] = request[link] & ~((16'd1 << round_robin[link]) - 16'd1);
      if (upper[link] != '0) begin
        pick[link] = upper[link] & (~upper[link] + 16'd1);
      end else begin
        pick[link] = request[link] & (~request[link] + 16'd1);
      end
      grant[link] = (request[link] != '0);
      winner[link] = 4'd0;
      for (int lane = 0; lane < 16; lane++) begin
        if (pick[link][lane]) begin
          winner[link] = 4'(lane);
        end
      end
      dequeue |= pick[link];
    end
  end

  // slot counts
  // Every possible next count is formed from registers, and the grant and the release, both
  // late, only select one.
  logic [3:0]                          grant_long;
  logic [3:0][1:0]                     slots_taken;
  logic [3:0][2:0][1:0][SLOT_BITS-1:0] reserved_after;

  always_comb begin
    for (int link = 0; link < 4; link++) begin
      grant_long[link] = |(pick[link] & oldest_long);
      slots_taken[link] = grant[link] ? (grant_long[link] ? 2'd2 : 2'd1) : 2'd0;
      for (int taken = 0; taken < 3; taken++) begin
        for (int released = 0; released < 2; released++) begin
          reserved_after[link][taken][released] = reserved[link] + SLOT_BITS'(taken == 2 ? 3 : taken) - SLOT_BITS'(released);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      round_robin <= '0;
      pop_left <= '0;
      reserved <= '0;
    end else begin
      for (int link = 0; link < 4; link++) begin
        if (grant[link]) begin
          round_robin[link] <= winner[link] + 4'd1;
          pop_left[link] <= grant_long[link] ? 2'd2 : 2'd0;
        end else if (body_pop[link]) begin
          pop_left[link] <= pop_left[link] - 2'd1;
        end
        reserved[link] <= reserved_after[link][slots_taken[link]][tx_release[link]];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int link = 0; link < 4; link++) begin
      if (grant[link]) begin
        pop_current[link] <= winner[link];
        pop_select[link] <= pick[link];
      end
    end
  end

  // pops
  always_comb begin
    lane_pop = '0;
    for (int link = 0; link < 4; link++) begin
      pop_valid[link] = grant[link] | body_pop[link];
      pop_lane[link] = grant[link] ? winner[link] : pop_current[link];
      lane_pop |= pick[link] | ({16{body_pop[link]}} & pop_select[link]);
    end
  end

  // checks armed
  // The assertions wait until core_reset has been high at eight edges. In a
  // gate-level run beside this RTL every register starts from any state, and
  // core_reset itself can be high by chance at its first edges.
  logic [3:0] reset_edges = '0;
  logic       checks_armed;

  always_ff @(posedge clk) begin
    if (core_reset && !checks_armed) begin
      reset_edges <= reset_edges + 4'd1;
    end
  end

  assign checks_armed = reset_edges[3];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 16; lane++) begin
      if (checks_armed && !core_reset) begin
        assert (!(enqueue[lane] && queue_count[lane] == (QUEUE_BITS+1)'(QUEUE_DEPTH)));
        assert (!(notify_valid[lane] && waiting[lane] == (QUEUE_BITS+1)'(QUEUE_DEPTH)));
      end
    end
  end

endmodule
