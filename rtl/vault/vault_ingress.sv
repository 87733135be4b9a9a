// Request ingress: lane port registers, flit buffers, packet assembly and operation slots.
// The port and credit registers run on the ungated clock and the flit buffers behind a small gate of
// their own, so flits that arrive while the vault clock is stopped are kept. Packets leave the two lane
// buffers in the order in which their headers arrived: each header carries an arrival stamp in its
// reserved bits while buffered. Operands go to the operand SRAM, headers to the header SRAM, and the
// acquire passes to the lock table follow the stamp order.
module vault_ingress (
  input  logic          clk_free,
  input  logic          clk_gated,
  input  logic          core_reset,
  input  logic          reset_sync_n,
  input  logic          test_mode,

  // spine request lanes
  input  logic [1:0]    req_valid,
  input  logic [1:0]    req_sop,
  input  logic [255:0]  req_data,
  output logic [1:0]    req_credit,

  output logic          wake,
  output logic          idle,

  // acquire passes
  output logic          acq_valid,
  output logic [5:0]    acq_slot,
  output logic [24:0]   acq_addr,
  output logic [2:0]    acq_kind,
  input  logic          acq_ready,

  // header SRAM read for row_chain
  input  logic          hdr_rd_en,
  input  logic [5:0]    hdr_rd_slot,
  output logic [27:0]   hdr_rd_data,
  output logic          hdr_wr_busy,

  // operand SRAM users
  input  logic          sched_rd_en,
  input  logic [5:0]    sched_rd_slot,
  input  logic          rsp_wr_en,
  input  logic [5:0]    rsp_wr_slot,
  input  logic [255:0]  rsp_wr_data,
  input  logic          egress_rd_req,
  input  logic [5:0]    egress_rd_slot,
  output logic          egress_rd_grant,
  output logic [255:0]  opr_rd_data,

  // per-slot lookups
  input  logic [4:0]    partner_lookup_slot,
  output logic [5:0]    partner_slot,
  input  logic [5:0]    mask_lookup_slot,
  output logic [31:0]   mask_bytes,
  output logic          add_half,
  input  logic [5:0]    tag_lookup_slot,
  output logic [7:0]    tag,
  output logic [1:0]    link,

  // slots returned by egress
  input  logic          free_valid,
  input  logic [5:0]    free_slot,
  input  logic          free_pair
);

  import honeybee_pkg::*;

  localparam int DEPTH = REQ_LANE_DEPTH;

  localparam logic [2:0] KIND_READ     = CMD_READ[2:0];
  localparam logic [2:0] KIND_WRITE    = CMD_WRITE[2:0];
  localparam logic [2:0] KIND_MASKED   = CMD_MASKED[2:0];
  localparam logic [2:0] KIND_BITWRITE = CMD_BITWRITE[2:0];
  localparam logic [2:0] KIND_ADD      = CMD_ADD[2:0];

  // port registers on the ungated clock
  logic [1:0] port_valid;
  logic [1:0] port_sop;

  always_ff @(posedge clk_free) begin
    if (core_reset) begin
      port_valid <= '0;
    end else begin
      port_valid <= req_valid;
    end
  end

  always_ff @(posedge clk_free) begin
    port_sop <= req_sop;
  end

  // flit buffer clock
  logic clk_buffer;
  logic buffer_enable;

  assign buffer_enable = (|req_valid) || (|port_valid) || core_reset;

  clock_gate u_buffer_gate (
    .clk     (clk_free),
    .en      (buffer_enable),
    .test_en (test_mode),
    .gclk    (clk_buffer)
  );

  // The data register is loaded on every buffer clock edge, not only with a valid flit, to save the
  // hold multiplexers; its value is used only when port_valid is set.
  logic [255:0] port_data;

  always_ff @(posedge clk_buffer) begin
    port_data <= req_data;
  end

  // arrival stamps
  logic [4:0]       arrival_stamp;
  logic [1:0][4:0]  lane_stamp;
  logic [1:0]       header_arrival;

  assign header_arrival = port_valid & port_sop;
  assign lane_stamp[0] = arrival_stamp;
  assign lane_stamp[1] = arrival_stamp + {4'd0, header_arrival[0]};

  always_ff @(posedge clk_buffer) begin
    if (core_reset) begin
      arrival_stamp <= '0;
    end else begin
      arrival_stamp <= arrival_stamp + {4'd0, header_arrival[0]} + {4'd0, header_arrival[1]};
    end
  end

  // lane buffers
  logic [127:0] buffer [2][DEPTH];
  logic [1:0][3:0] write_index;
  logic [1:0]      write_wrap;
  logic [1:0][3:0] read_index;
  logic [1:0]      read_wrap;
  logic [1:0]      lane_nonempty;
  logic [1:0][4:0] lane_count;
  logic [1:0][127:0] flit_in;

  function automatic logic [3:0] step_index(input logic [3:0] index, input logic [1:0] steps);
    logic [4:0] sum;
    sum = {1'b0, index} + {3'd0, steps};
    if (sum >= 5'(DEPTH)) begin
      sum = sum - 5'(DEPTH);
    end
    return sum[3:0];
  endfunction

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      flit_in[l] = port_data[128*l +: 128];
      if (port_sop[l]) begin
        flit_in[l][84:80] = lane_stamp[l];
      end
      lane_nonempty[l] = {write_wrap[l], write_index[l]} != {read_wrap[l], read_index[l]};
      if (write_wrap[l] == read_wrap[l]) begin
        lane_count[l] = 5'(write_index[l]) - 5'(read_index[l]);
      end else begin
        lane_count[l] = 5'(write_index[l]) + 5'(DEPTH) - 5'(read_index[l]);
      end
    end
  end

  always_ff @(posedge clk_buffer) begin
    for (int l = 0; l < 2; l++) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (port_valid[l] && write_index[l] == 4'(i)) begin
          buffer[l][i] <= flit_in[l];
        end
      end
    end
  end

  always_ff @(posedge clk_buffer) begin
    if (core_reset) begin
      write_index <= '0;
      write_wrap <= '0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        if (port_valid[l]) begin
          if (write_index[l] == 4'(DEPTH - 1)) begin
            write_index[l] <= '0;
            write_wrap[l] <= !write_wrap[l];
          end else begin
            write_index[l] <= write_index[l] + 4'd1;
          end
        end
      end
    end
  end

  // head register
  // The flit at the read index is copied into a register a cycle ahead of use, so the 12-way read
  // of the buffer does not sit in front of the operand SRAM data or the header decode. The copy is
  // taken from a registered index and loaded only on a pop or into an empty head.
  logic [1:0][127:0] head;
  logic [1:0]        head_valid;
  logic [1:0][3:0]   load_index;
  logic [1:0]        lane_pop;
  logic [1:0]        head_load;
  logic [1:0]        head_valid_next;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      if (head_valid[l]) begin
        head_load[l] = lane_pop[l] && lane_count[l] >= 5'd2;
        head_valid_next[l] = !lane_pop[l] || lane_count[l] >= 5'd2;
      end else begin
        head_load[l] = lane_count[l] != 5'd0;
        head_valid_next[l] = lane_count[l] != 5'd0;
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    if (core_reset) begin
      head_valid <= '0;
      load_index <= '0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        head_valid[l] <= head_valid_next[l];
        load_index[l] <= step_index(read_index[l], {1'b0, lane_pop[l]} + {1'b0, head_valid_next[l]});
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    for (int l = 0; l < 2; l++) begin
      if (head_load[l]) begin
        head[l] <= buffer[l][load_index[l]];
      end
    end
  end

  // credit return
  // The return pointer on the ungated clock chases the read pointer of the gated side, so a credit is
  // returned once for every flit that left, whatever the state of the vault clock. The credit register
  // clears on the synchronizer's output, so no credit leaves at an edge at which the top or the vault
  // first takes the reset.
  logic [3:0]      initial_left;
  logic [1:0][3:0] return_index;
  logic [1:0]      return_wrap;
  logic [1:0]      return_owed;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      return_owed[l] = {return_wrap[l], return_index[l]} != {read_wrap[l], read_index[l]};
    end
  end

  always_ff @(posedge clk_free) begin
    if (core_reset) begin
      initial_left <= 4'(DEPTH);
      return_index <= '0;
      return_wrap <= '0;
      req_credit <= '0;
    end else if (!reset_sync_n) begin
      req_credit <= '0;
    end else if (initial_left != 4'd0) begin
      initial_left <= initial_left - 4'd1;
      req_credit <= 2'b11;
    end else begin
      req_credit <= return_owed;
      for (int l = 0; l < 2; l++) begin
        if (return_owed[l]) begin
          if (return_index[l] == 4'(DEPTH - 1)) begin
            return_index[l] <= '0;
            return_wrap[l] <= !return_wrap[l];
          end else begin
            return_index[l] <= return_index[l] + 4'd1;
          end
        end
      end
    end
  end

  assign wake = (|port_valid) || (|lane_nonempty) || (|return_owed) || initial_left != 4'd0;

  // checks armed
  // The assertions wait until core_reset has been high at eight edges. In a
  // gate-level run beside this RTL every register starts from any state, and
  // core_reset itself can be high by chance at its first edges.
  logic [3:0] reset_edges = '0;
  logic       checks_armed;

  always_ff @(posedge clk_free) begin
    if (core_reset && !checks_armed) begin
      reset_edges <= reset_edges + 4'd1;
    end
  end

  assign checks_armed = reset_edges[3];

  // a flit must come with a credit
  logic [1:0][4:0] credit_held;

  always_ff @(posedge clk_free) begin
    if (core_reset) begin
      credit_held <= '0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        credit_held[l] <= credit_held[l] + 5'(req_credit[l]) - 5'(port_valid[l]);
      end
    end
  end

  always_ff @(posedge clk_free) begin
    if (checks_armed && !core_reset) begin
      for (int l = 0; l < 2; l++) begin
        assert (!port_valid[l] || credit_held[l] != 5'd0);
      end
    end
  end

  // slot allocation
  // Masked writes and bit-writes need a slot below 32, where the byte masks are kept, and a bit-write
  // takes a second slot for its bit mask. Two registered offers, one from each half of the free vector,
  // keep the priority encoders out of the header path.
  logic [63:0] free_vector;
  logic        low_valid;
  logic [4:0]  low_offer;
  logic        high_valid;
  logic [4:0]  high_offer;
  logic        take_low;
  logic        take_high;
  logic        low_found;
  logic [4:0]  low_first;
  logic        high_found;
  logic [4:0]  high_first;
  logic [6:0]  slots_used;
  logic [5:0]  freed_partner;

  always_comb begin
    low_found = 1'b0;
    low_first = '0;
    high_found = 1'b0;
    high_first = '0;
    for (int s = 31; s >= 0; s--) begin
      if (free_vector[s]) begin
        low_found = 1'b1;
        low_first = 5'(s);
      end
      if (free_vector[32 + s]) begin
        high_found = 1'b1;
        high_first = 5'(s);
      end
    end
  end

  // packet assembly per lane
  logic [1:0]        lane_busy;
  logic [1:0][2:0]   lane_kind;
  logic [1:0][2:0]   lane_flit;
  logic [1:0][2:0]   lane_last;
  logic [1:0][5:0]   lane_slot;
  logic [1:0][5:0]   lane_partner;
  logic [1:0][24:0]  lane_addr;
  logic [1:0][4:0]   lane_stamp_held;
  logic [1:0][127:0] lane_stage;

  logic [1:0]        ready_valid;
  logic [1:0]        ready_discard;
  logic [1:0][5:0]   ready_slot;
  logic [1:0][24:0]  ready_addr;
  logic [1:0][2:0]   ready_kind;
  logic [1:0][4:0]   ready_stamp;
  logic [1:0]        ready_free;
  logic [1:0]        ready_writes;
  logic [1:0]        ready_waits;
  logic [1:0]        write_left;
  logic [1:0]        commit_fire;
  logic [4:0]        commit_stamp;
  logic              commit_lane;
  logic              commit_lands;
  logic              commit_waits;
  logic              commit_ok;

  // header pops in stamp order, one a cycle
  logic [4:0]  pop_stamp;
  logic [1:0]  header_ready;
  logic        header_lane;
  logic        header_go;
  logic [3:0]  head_cmd;
  logic [2:0]  head_kind;
  logic        head_reserved;
  logic [2:0]  head_flits;
  logic        need_low;
  logic        need_high;
  logic        need_any;
  logic        slots_ok;
  logic [5:0]  head_slot;
  logic [5:0]  head_partner;
  logic [7:0]  head_tag;
  logic [1:0]  head_link;
  logic        head_half;
  logic [24:0] head_addr;
  logic [31:0] head_bytes;
  logic [4:0]  head_stamp;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      header_ready[l] = head_valid[l] && !lane_busy[l] && head[l][84:80] == pop_stamp;
    end
  end

  assign header_lane = header_ready[1];
  assign head_cmd = head[header_lane][HDR_CMD_LSB +: 4];
  assign head_tag = head[header_lane][HDR_TAG_LSB +: 8];
  assign head_link = head[header_lane][HDR_LINK_LSB +: 2];
  assign head_half = head[header_lane][HDR_HALF_BIT];
  assign head_addr = head[header_lane][HDR_ADDR_LSB + 3 +: LOCAL_BITS];
  assign head_bytes = head[header_lane][HDR_MASK_LSB +: 32];
  assign head_stamp = head[header_lane][84:80];
  assign head_kind = head_cmd[2:0];
  assign head_reserved = head_cmd > CMD_ADD;

  always_comb begin
    head_flits = 3'd0;
    need_low = 1'b0;
    need_high = 1'b0;
    need_any = 1'b0;
    if (!head_reserved) begin
      case (head_kind)
        KIND_READ: begin
          need_any = 1'b1;
        end
        KIND_WRITE: begin
          head_flits = 3'd2;
          need_any = 1'b1;
        end
        KIND_MASKED: begin
          head_flits = 3'd2;
          need_low = 1'b1;
        end
        KIND_BITWRITE: begin
          head_flits = 3'd4;
          need_low = 1'b1;
          need_high = 1'b1;
        end
        default: begin
          head_flits = 3'd1;
          need_any = 1'b1;
        end
      endcase
    end
  end

  always_comb begin
    take_low = 1'b0;
    take_high = 1'b0;
    slots_ok = 1'b1;
    if (need_any) begin
      take_high = high_valid;
      take_low = !high_valid;
      slots_ok = high_valid || low_valid;
    end else if (need_low) begin
      take_low = 1'b1;
      take_high = need_high;
      slots_ok = low_valid && (high_valid || !need_high);
    end
  end

  assign head_slot = take_low ? {1'b0, low_offer} : {1'b1, high_offer};
  assign head_partner = {1'b1, high_offer};

  // A one-flit packet goes straight to the ready register, so it needs that register free.
  assign header_go = (|header_ready) && slots_ok &&
                     (head_flits != 3'd0 || ready_free[header_lane]);

  always_ff @(posedge clk_gated) begin
    if (core_reset) begin
      pop_stamp <= '0;
    end else if (header_go) begin
      pop_stamp <= pop_stamp + 5'd1;
    end
  end

  // data flits
  // The last flit's operand write goes into the lane's posted register, or into its spare register
  // while that is full, and waits there for a free port cycle while the lane takes the next packet.
  // The port has no cycle to spare at the peak rate, and with one register a lane the lanes stalled
  // behind egress reads. The operation is not acquired before its write has landed (see the ready
  // registers), so the scheduler never reads an entry ahead of its write, however busy the port is.
  logic [1:0] port_request;
  logic [1:0] port_grant;
  logic [1:0]        spare_valid;
  logic [1:0][5:0]   spare_slot;
  logic [1:0][255:0] spare_data;
  logic [1:0]        post_push;
  logic [1:0]        post_move;
  logic [1:0]        post_valid;
  logic [1:0][5:0]   post_slot;
  logic [1:0][255:0] post_data;
  logic [1:0]        post_grant;
  logic              post_pick;
  logic              post_free;
  logic [1:0] data_go;
  logic [1:0] flit_last;
  logic [1:0] flit_writes;
  logic       lane_priority;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      flit_last[l] = lane_flit[l] == lane_last[l];
      flit_writes[l] = lane_kind[l] == KIND_ADD || !lane_flit[l][0];
      port_request[l] = lane_busy[l] && head_valid[l] && flit_writes[l] && !flit_last[l];
    end
  end

  // operand SRAM port
  // Priority: scheduler reads, a held read write-back that is two cycles old or is pushed out by the
  // next one, egress reads, a younger held write-back, the read write-back, the posted writes (the
  // acquiring lane's first), a bit-write's first data write. A write-back that finds the port taken by
  // an egress read waits in the back register, so a block fetch loses its header cycle to a write-back
  // only while an older one is still held. The fetch of the written entry itself comes at least three
  // cycles after its write-back, by which time a held write-back goes ahead of egress reads.
  logic         operand_en;
  logic         operand_wr;
  logic [5:0]   operand_addr;
  logic [255:0] operand_wr_data;
  logic         lane_port_free;
  logic         lane_pick;
  logic         back_valid;
  logic         back_aged;
  logic [5:0]   back_slot;
  logic [255:0] back_data;
  logic         back_first;
  logic         back_grant;
  logic         back_load;
  logic         rsp_direct;
  logic         post_first;

  assign post_first = ready_waits[commit_lane] && post_valid[commit_lane];
  assign back_first = back_valid && (back_aged || rsp_wr_en);
  assign egress_rd_grant = !sched_rd_en && !back_first && egress_rd_req;
  assign back_grant = back_valid && !sched_rd_en && (back_first || !egress_rd_req);
  assign rsp_direct = rsp_wr_en && !back_valid && !egress_rd_req;
  assign back_load = rsp_wr_en && !rsp_direct;
  assign post_free = !sched_rd_en && !back_valid && !rsp_wr_en && !egress_rd_req;
  assign post_pick = post_first ? commit_lane : post_valid[1] && (!post_valid[0] || lane_priority);
  assign post_grant[0] = post_free && post_valid[0] && !post_pick;
  assign post_grant[1] = post_free && post_valid[1] && post_pick;
  assign lane_port_free = post_free && post_valid == '0 && spare_valid == '0;
  assign lane_pick = port_request[1] && (!port_request[0] || lane_priority);
  assign port_grant[0] = lane_port_free && port_request[0] && !lane_pick;
  assign port_grant[1] = lane_port_free && lane_pick;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      if (flit_last[l]) begin
        data_go[l] = lane_busy[l] && head_valid[l] && ready_free[l] &&
                     (!flit_writes[l] || !spare_valid[l] || post_move[l]);
      end else begin
        data_go[l] = lane_busy[l] && head_valid[l] && (!flit_writes[l] || port_grant[l]);
      end
    end
  end

  always_comb begin
    operand_en = 1'b1;
    operand_wr = 1'b0;
    operand_addr = sched_rd_slot;
    operand_wr_data = rsp_wr_data;
    if (sched_rd_en) begin
      operand_addr = sched_rd_slot;
    end else if (back_first) begin
      operand_wr = 1'b1;
      operand_addr = back_slot;
      operand_wr_data = back_data;
    end else if (egress_rd_req) begin
      operand_addr = egress_rd_slot;
    end else if (back_valid) begin
      operand_wr = 1'b1;
      operand_addr = back_slot;
      operand_wr_data = back_data;
    end else if (rsp_wr_en) begin
      operand_wr = 1'b1;
      operand_addr = rsp_wr_slot;
    end else if (|post_valid) begin
      operand_wr = 1'b1;
      operand_addr = post_slot[post_pick];
      operand_wr_data = post_data[post_pick];
    end else if (|port_grant) begin
      operand_wr = 1'b1;
      operand_addr = lane_slot[lane_pick];
      operand_wr_data = {head[lane_pick], lane_stage[lane_pick]};
    end else begin
      operand_en = 1'b0;
    end
  end

  sram_1rw_64x256 u_operand_sram (
    .clk     (clk_gated),
    .en      (operand_en),
    .wr      (operand_wr),
    .addr    (operand_addr),
    .wr_data (operand_wr_data),
    .rd_data (opr_rd_data)
  );

  always_ff @(posedge clk_gated) begin
    if (core_reset) begin
      lane_priority <= 1'b0;
    end else if (|post_grant) begin
      lane_priority <= !post_pick;
    end else if (|port_grant) begin
      lane_priority <= !lane_pick;
    end
  end

  // back register
  always_ff @(posedge clk_gated) begin
    if (core_reset) begin
      back_valid <= 1'b0;
      back_aged <= 1'b0;
    end else begin
      back_valid <= back_load || (back_valid && !back_grant);
      back_aged <= !back_load && back_valid && !back_grant;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (back_load) begin
      back_slot <= rsp_wr_slot;
      back_data <= rsp_wr_data;
    end
  end

  // spare and posted registers
  // A write goes straight into the posted register when that is free and the spare register empty,
  // so the acquire waits only for the port cycle.
  logic [1:0][5:0]   push_slot;
  logic [1:0][255:0] push_data;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      post_push[l] = data_go[l] && flit_last[l] && flit_writes[l];
      post_move[l] = !post_valid[l] || post_grant[l];
      push_slot[l] = (lane_kind[l] == KIND_BITWRITE) ? lane_partner[l] : lane_slot[l];
      push_data[l] = (lane_kind[l] == KIND_ADD) ? {head[l], head[l]} : {head[l], lane_stage[l]};
    end
  end

  always_ff @(posedge clk_gated) begin
    if (core_reset) begin
      spare_valid <= '0;
      post_valid <= '0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        if (post_move[l]) begin
          post_valid[l] <= spare_valid[l] || post_push[l];
          spare_valid[l] <= spare_valid[l] && post_push[l];
        end else if (post_push[l]) begin
          spare_valid[l] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    for (int l = 0; l < 2; l++) begin
      if (post_push[l] && (spare_valid[l] || !post_move[l])) begin
        spare_slot[l] <= push_slot[l];
        spare_data[l] <= push_data[l];
      end
      if (post_move[l] && spare_valid[l]) begin
        post_slot[l] <= spare_slot[l];
        post_data[l] <= spare_data[l];
      end else if (post_move[l] && post_push[l]) begin
        post_slot[l] <= push_slot[l];
        post_data[l] <= push_data[l];
      end
    end
  end

  // header SRAM port, header writes first
  logic        header_en;
  logic        header_wr;
  logic [5:0]  header_addr;
  logic [27:0] header_wr_data;

  assign hdr_wr_busy = header_go && !head_reserved;
  assign header_en = hdr_rd_en || hdr_wr_busy;
  assign header_wr = !hdr_rd_en;
  assign header_addr = hdr_rd_en ? hdr_rd_slot : head_slot;
  assign header_wr_data = {head_kind, head_addr};

  sram_1rw_64x28 u_header_sram (
    .clk     (clk_gated),
    .en      (header_en),
    .wr      (header_wr),
    .addr    (header_addr),
    .wr_data (header_wr_data),
    .rd_data (hdr_rd_data)
  );

  // lane state
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      lane_pop[l] = (header_go && header_lane == l[0]) || data_go[l];
    end
  end

  always_ff @(posedge clk_gated) begin
    if (core_reset) begin
      lane_busy <= '0;
      read_index <= '0;
      read_wrap <= '0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        if (header_go && header_lane == l[0] && head_flits != 3'd0) begin
          lane_busy[l] <= 1'b1;
        end else if (data_go[l] && flit_last[l]) begin
          lane_busy[l] <= 1'b0;
        end
        if (lane_pop[l]) begin
          if (read_index[l] == 4'(DEPTH - 1)) begin
            read_index[l] <= '0;
            read_wrap[l] <= !read_wrap[l];
          end else begin
            read_index[l] <= read_index[l] + 4'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    for (int l = 0; l < 2; l++) begin
      if (header_go && header_lane == l[0]) begin
        lane_kind[l] <= head_kind;
        lane_flit[l] <= 3'd1;
        lane_last[l] <= head_flits;
        lane_slot[l] <= head_slot;
        lane_partner[l] <= head_partner;
        lane_addr[l] <= head_addr;
        lane_stamp_held[l] <= head_stamp;
      end else if (data_go[l]) begin
        lane_flit[l] <= lane_flit[l] + 3'd1;
      end
      if (data_go[l] && !flit_writes[l]) begin
        lane_stage[l] <= head[l];
      end
    end
  end

  // ready registers and the acquire in stamp order
  // Each lane keeps two ready operations, the older in the ready register and the younger in the
  // queued register. An operation with an operand write is acquired only once that write has landed,
  // and the lane goes on with its next packet while the older one waits for the port. Every write in
  // the lane's spare and posted registers belongs to one of the two, the older's first, because the
  // acquire waits for it.
  logic [1:0]        queued_valid;
  logic [1:0]        queued_discard;
  logic [1:0]        queued_writes;
  logic [1:0][5:0]   queued_slot;
  logic [1:0][24:0]  queued_addr;
  logic [1:0][2:0]   queued_kind;
  logic [1:0][4:0]   queued_stamp;
  logic [1:0]        push_ready;
  logic [1:0]        push_header;
  logic [1:0]        push_discard;
  logic [1:0]        push_writes;
  logic [1:0][5:0]   push_ready_slot;
  logic [1:0][24:0]  push_addr;
  logic [1:0][2:0]   push_kind;
  logic [1:0][4:0]   push_stamp;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      push_header[l] = header_go && header_lane == l[0] && head_flits == 3'd0;
      push_ready[l] = push_header[l] || (data_go[l] && flit_last[l]);
      push_discard[l] = push_header[l] && head_reserved;
      push_writes[l] = !push_header[l] && flit_writes[l];
      push_ready_slot[l] = push_header[l] ? head_slot : lane_slot[l];
      push_addr[l] = push_header[l] ? head_addr : lane_addr[l];
      push_kind[l] = push_header[l] ? head_kind : lane_kind[l];
      push_stamp[l] = push_header[l] ? head_stamp : lane_stamp_held[l];
      write_left[l] = queued_valid[l] && queued_writes[l];
      ready_waits[l] = ready_writes[l] && ((spare_valid[l] && post_valid[l]) ||
                                           ((spare_valid[l] || post_valid[l]) && !write_left[l]));
    end
  end

  // The ready operation may go in the cycle in which the posted register lands its write, when the
  // spare register holds nothing or only the queued operation's write.
  assign commit_lane = ready_valid[1] && ready_stamp[1] == commit_stamp;
  assign commit_lands = post_first && post_free && (!spare_valid[commit_lane] || write_left[commit_lane]);
  assign commit_waits = ready_waits[commit_lane] && !commit_lands;
  assign commit_ok = ready_valid[commit_lane] && ready_stamp[commit_lane] == commit_stamp && !commit_waits;
  assign acq_valid = commit_ok && !ready_discard[commit_lane];
  assign acq_slot = ready_slot[commit_lane];
  assign acq_addr = ready_addr[commit_lane];
  assign acq_kind = ready_kind[commit_lane];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      commit_fire[l] = commit_ok && commit_lane == l[0] && (ready_discard[l] || acq_ready);
      ready_free[l] = !queued_valid[l] || commit_fire[l];
    end
  end

  always_ff @(posedge clk_gated) begin
    if (core_reset) begin
      commit_stamp <= '0;
      ready_valid <= '0;
      queued_valid <= '0;
    end else begin
      if (|commit_fire) begin
        commit_stamp <= commit_stamp + 5'd1;
      end
      for (int l = 0; l < 2; l++) begin
        if (commit_fire[l]) begin
          ready_valid[l] <= queued_valid[l] || push_ready[l];
          queued_valid[l] <= queued_valid[l] && push_ready[l];
        end else if (push_ready[l]) begin
          ready_valid[l] <= 1'b1;
          queued_valid[l] <= ready_valid[l];
        end
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    for (int l = 0; l < 2; l++) begin
      if (commit_fire[l] && queued_valid[l]) begin
        ready_discard[l] <= queued_discard[l];
        ready_writes[l] <= queued_writes[l];
        ready_slot[l] <= queued_slot[l];
        ready_addr[l] <= queued_addr[l];
        ready_kind[l] <= queued_kind[l];
        ready_stamp[l] <= queued_stamp[l];
      end else if (push_ready[l] && (commit_fire[l] || !ready_valid[l])) begin
        ready_discard[l] <= push_discard[l];
        ready_writes[l] <= push_writes[l];
        ready_slot[l] <= push_ready_slot[l];
        ready_addr[l] <= push_addr[l];
        ready_kind[l] <= push_kind[l];
        ready_stamp[l] <= push_stamp[l];
      end
      if (push_ready[l] && (commit_fire[l] ? queued_valid[l] : ready_valid[l])) begin
        queued_discard[l] <= push_discard[l];
        queued_writes[l] <= push_writes[l];
        queued_slot[l] <= push_ready_slot[l];
        queued_addr[l] <= push_addr[l];
        queued_kind[l] <= push_kind[l];
        queued_stamp[l] <= push_stamp[l];
      end
    end
  end

  // per-slot fields
  logic [7:0]  slot_tag [64];
  logic [1:0]  slot_link [64];
  logic        slot_half [64];
  logic [31:0] slot_mask [32];
  logic        header_takes_slot;

  assign header_takes_slot = header_go && !head_reserved;

  always_ff @(posedge clk_gated) begin
    if (header_takes_slot) begin
      slot_tag[head_slot] <= head_tag;
      slot_link[head_slot] <= head_link;
      slot_half[head_slot] <= head_half;
    end
    if (header_takes_slot && take_low) begin
      if (head_kind == KIND_BITWRITE) begin
        slot_mask[low_offer] <= {26'd0, head_partner};
      end else begin
        slot_mask[low_offer] <= head_bytes;
      end
    end
  end

  assign partner_slot = slot_mask[partner_lookup_slot][5:0];
  assign mask_bytes = slot_mask[mask_lookup_slot[4:0]];
  assign add_half = slot_half[mask_lookup_slot];
  assign tag = slot_tag[tag_lookup_slot];
  assign link = slot_link[tag_lookup_slot];
  assign freed_partner = slot_mask[free_slot[4:0]][5:0];

  // free vector and offers
  logic take_low_now;
  logic take_high_now;
  logic refill_low;
  logic refill_high;

  assign take_low_now = header_takes_slot && take_low;
  assign take_high_now = header_takes_slot && take_high;
  assign refill_low = (take_low_now || !low_valid) && low_found;
  assign refill_high = (take_high_now || !high_valid) && high_found;

  always_ff @(posedge clk_gated) begin
    if (core_reset) begin
      free_vector <= '1;
      low_valid <= 1'b0;
      high_valid <= 1'b0;
      slots_used <= '0;
    end else begin
      for (int s = 0; s < 64; s++) begin
        if ((refill_low && s < 32 && low_first == 5'(s)) || (refill_high && s >= 32 && high_first == 5'(s - 32))) begin
          free_vector[s] <= 1'b0;
        end
        if (free_valid && (free_slot == 6'(s) || (free_pair && freed_partner == 6'(s)))) begin
          free_vector[s] <= 1'b1;
        end
      end
      if (refill_low) begin
        low_valid <= 1'b1;
      end else if (take_low_now) begin
        low_valid <= 1'b0;
      end
      if (refill_high) begin
        high_valid <= 1'b1;
      end else if (take_high_now) begin
        high_valid <= 1'b0;
      end
      slots_used <= slots_used + 7'(take_low_now) + 7'(take_high_now)
                  - 7'(free_valid) - 7'(free_valid && free_pair);
    end
  end

  always_ff @(posedge clk_gated) begin
    if (refill_low) begin
      low_offer <= low_first;
    end
    if (refill_high) begin
      high_offer <= high_first;
    end
  end

  assign idle = slots_used == 7'd0 && lane_busy == '0 && ready_valid == '0;

  // checks
  always_ff @(posedge clk_gated) begin
    if (checks_armed && !core_reset) begin
      assert (!(sched_rd_en && rsp_wr_en));
      assert (!(egress_rd_grant && back_valid && egress_rd_slot == back_slot));
      assert (!(sched_rd_en && back_valid && sched_rd_slot == back_slot));
      for (int l = 0; l < 2; l++) begin
        assert (!(sched_rd_en && post_valid[l] && sched_rd_slot == post_slot[l]));
        assert (!(sched_rd_en && spare_valid[l] && sched_rd_slot == spare_slot[l]));
      end
      assert (!free_valid || !free_vector[free_slot]);
    end
  end

endmodule
