// Response egress and retirement.
// The scheduler reserves a queue entry as it issues each operation, so results that arrive at their
// fixed latency always have a place. Read data is written back into the operation's own operand SRAM
// entry and read out again when a lane sends it, unless the lane still finds it in the last-read
// register. Each completed entry sends its lock release at once, goes out on a free lane, and
// returns its slots when both have happened.
module vault_egress (
  input  logic          clk_free,
  input  logic          clk_gated,
  input  logic          core_reset,
  input  logic          reset_sync_n,

  // spine response lanes
  output logic [1:0]    rsp_valid,
  output logic [1:0]    rsp_sop,
  output logic [3:0]    rsp_link,
  output logic [255:0]  rsp_data,
  input  logic [1:0]    rsp_credit,
  output logic          credit_arrived,

  // reservation at issue
  output logic          rsp_room,
  input  logic          issue_valid,
  input  logic [5:0]    issue_slot,
  input  logic [2:0]    issue_kind,
  input  logic [6:0]    issue_index,

  // results
  input  logic          out_valid,
  input  logic          out_half,
  input  logic [2:0]    out_kind,
  input  logic [5:0]    out_slot,
  input  logic [127:0]  out_read,
  input  logic [1:0]    out_corrected,
  input  logic [1:0]    out_uncorrect,
  input  logic          beat_done,
  input  logic [5:0]    beat_slot,
  input  logic [2:0]    beat_kind,
  input  logic          beat_cancelled,
  input  logic          beat_corrected,
  input  logic          beat_uncorrect,

  // operand SRAM
  output logic          rsp_wr_en,
  output logic [5:0]    rsp_wr_slot,
  output logic [255:0]  rsp_wr_data,
  output logic          egress_rd_req,
  output logic [5:0]    egress_rd_slot,
  input  logic          egress_rd_grant,
  input  logic [255:0]  opr_rd_data,

  // slot fields
  output logic [5:0]    tag_lookup_slot,
  input  logic [7:0]    tag,
  input  logic [1:0]    link,

  // lock release
  output logic          rel_valid,
  output logic [5:0]    rel_slot,
  output logic [6:0]    rel_index,
  input  logic          rel_ready,

  // slot return
  output logic          free_valid,
  output logic [5:0]    free_slot,
  output logic          free_pair,

  output logic          idle
);

  import honeybee_pkg::*;

  // A read's lane waits for its credits and for a free operand port cycle, so dispatch can trail
  // issue by several pairs more than the pipeline's 25 cycles. With 16 entries the queue filled
  // and the scheduler lost issue slots at the peak rate.
  localparam int QUEUE_DEPTH = 24;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);

  localparam logic [2:0] KIND_READ     = CMD_READ[2:0];
  localparam logic [2:0] KIND_BITWRITE = CMD_BITWRITE[2:0];

  function automatic logic [QUEUE_BITS-1:0] next_entry(input logic [QUEUE_BITS-1:0] entry);
    return (entry == QUEUE_BITS'(QUEUE_DEPTH - 1)) ? '0 : entry + QUEUE_BITS'(1);
  endfunction

  // credit input register on the ungated clock
  logic [1:0] credit_pulse;

  always_ff @(posedge clk_free) begin
    if (core_reset) begin
      credit_pulse <= '0;
    end else begin
      credit_pulse <= rsp_credit;
    end
  end

  assign credit_arrived = |credit_pulse;

  // response queue, in issue order
  logic [5:0] entry_slot [QUEUE_DEPTH];
  logic [2:0] entry_kind [QUEUE_DEPTH];
  logic [6:0] entry_index [QUEUE_DEPTH];
  logic [1:0] entry_status [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] entry_sent;

  logic [QUEUE_BITS-1:0] alloc_ptr;
  logic [QUEUE_BITS-1:0] done_ptr;
  logic [QUEUE_BITS-1:0] release_ptr;
  logic [QUEUE_BITS-1:0] send_ptr;
  logic [QUEUE_BITS-1:0] free_ptr;
  logic [QUEUE_BITS:0] queue_count;
  logic [QUEUE_BITS:0] done_count;
  logic [QUEUE_BITS:0] release_count;
  logic [QUEUE_BITS:0] unsent_count;

  // The count is checked in the scheduler's commit cycle and one entry at most is taken a pair.
  always_ff @(posedge clk_gated) begin
    if (core_reset) begin
      rsp_room <= 1'b0;
    end else begin
      rsp_room <= queue_count + (QUEUE_BITS+1)'(issue_valid) < (QUEUE_BITS+1)'(QUEUE_DEPTH);
    end
  end

  always_ff @(posedge clk_gated) begin
    if (issue_valid) begin
      entry_slot[alloc_ptr] <= issue_slot;
      entry_kind[alloc_ptr] <= issue_kind;
      entry_index[alloc_ptr] <= issue_index;
    end
  end

  // completion
  // Reads complete with the second half out of rmw_pipe, in the cycle in which that half is written
  // into the operand SRAM with the first; other kinds complete with the write beat report.
  logic [127:0] read_low;
  logic [1:0]   read_low_flags;
  logic         read_done;
  logic         write_done;
  logic         complete;
  logic [1:0]   complete_status;
  logic         read_corrected;
  logic         read_uncorrect;

  always_ff @(posedge clk_gated) begin
    if (out_valid && !out_half) begin
      read_low <= out_read;
      read_low_flags <= {|out_uncorrect, |out_corrected};
    end
  end

  assign read_done = out_valid && out_half && out_kind == KIND_READ;
  assign write_done = beat_done && beat_kind != KIND_READ;
  assign complete = read_done || write_done;
  assign read_corrected = read_low_flags[0] || (|out_corrected);
  assign read_uncorrect = read_low_flags[1] || (|out_uncorrect);

  always_comb begin
    if (read_done) begin
      complete_status = read_uncorrect ? STATUS_UNCORRECT : (read_corrected ? STATUS_CORRECTED : STATUS_OK);
    end else begin
      complete_status = beat_cancelled ? STATUS_UNCORRECT : (beat_corrected ? STATUS_CORRECTED : STATUS_OK);
    end
  end

  // last read block
  // The latest plain read's block is kept beside its write-back, and a lane that sends it before the
  // next read completes takes it from here. Without it the operand port had no cycle to spare in a
  // mix of reads and writes at the peak rate.
  logic                  hold_valid;
  logic [QUEUE_BITS-1:0] hold_entry;
  logic [255:0]          hold_data;

  always_ff @(posedge clk_gated) begin
    if (core_reset) begin
      hold_valid <= 1'b0;
    end else if (read_done) begin
      hold_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (read_done) begin
      hold_entry <= done_ptr;
      hold_data <= {out_read, read_low};
    end
  end

  assign rsp_wr_en = read_done;
  assign rsp_wr_slot = out_slot;
  assign rsp_wr_data = {out_read, read_low};

  always_ff @(posedge clk_gated) begin
    if (complete) begin
      entry_status[done_ptr] <= complete_status;
    end
  end

  // release
  assign rel_valid = release_count != done_count;
  assign rel_slot = entry_slot[release_ptr];
  assign rel_index = entry_index[release_ptr];

  // lanes
  typedef enum logic [1:0] {
    LANE_IDLE,
    LANE_HEADER,
    LANE_DATA_LOW,
    LANE_DATA_HIGH
  } lane_state_t;

  lane_state_t       lane_state [2];
  logic [1:0][QUEUE_BITS-1:0] lane_entry;
  logic [1:0][5:0]   lane_slot;
  logic [1:0][7:0]   lane_tag;
  logic [1:0][1:0]   lane_link;
  logic [1:0][1:0]   lane_status;
  logic [1:0]        lane_read;
  logic [1:0]        lane_fetched;
  logic [1:0]        lane_staged;
  logic [1:0][127:0] lane_high;
  logic [1:0][2:0]   credits;
  logic [1:0][2:0]   usable;
  logic [1:0]        arriving;
  logic [1:0]        send;
  logic [1:0]        finish;
  logic [1:0]        lane_free;
  logic [1:0]        fetch_request;
  logic [1:0]        hold_hit;
  logic [1:0]        port_fetch;
  logic [1:0]        hold_pending;
  logic [1:0][255:0] block;
  logic              fetch_lane;
  logic              fetch_pending;
  logic              fetch_pending_lane;

  // A credit is spent in the cycle after its pulse is registered, ahead of the counter update.
  // The block is read as soon as the header goes, and a low half that finds no credit waits in the
  // output register with valid low, so a returning credit is never held up by the SRAM read.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      usable[l] = credits[l] + 3'(credit_pulse[l]);
      arriving[l] = (fetch_pending && fetch_pending_lane == l[0]) || hold_pending[l];
      block[l] = hold_pending[l] ? hold_data : opr_rd_data;
      case (lane_state[l])
        LANE_HEADER:    send[l] = usable[l] != 3'd0;
        LANE_DATA_LOW:  send[l] = (arriving[l] || lane_staged[l]) && usable[l] != 3'd0;
        LANE_DATA_HIGH: send[l] = usable[l] != 3'd0;
        default:        send[l] = 1'b0;
      endcase
      finish[l] = send[l] && (lane_state[l] == LANE_DATA_HIGH || (lane_state[l] == LANE_HEADER && !lane_read[l]));
      lane_free[l] = lane_state[l] == LANE_IDLE || finish[l];
      fetch_request[l] = lane_read[l] && !lane_fetched[l] &&
                         ((lane_state[l] == LANE_HEADER && usable[l] != 3'd0) || lane_state[l] == LANE_DATA_LOW);
      hold_hit[l] = fetch_request[l] && hold_valid && hold_entry == lane_entry[l] && !read_done;
      port_fetch[l] = fetch_request[l] && !hold_hit[l];
    end
  end

  // dispatch stage
  // The oldest unsent completed entries are staged with their tags and links one cycle before they
  // are steered, so the slot field lookup stays out of the lane enables. Two lanes whose packets
  // name one link share that link's one flit a cycle at the head, which holds a read stream below
  // what the response credits allow. So a free lane takes the oldest staged entry whose link
  // differs from that of the other lane's packet, or the oldest where none does, and both lanes
  // can take one in the same cycle.
  localparam int STAGE_DEPTH = 8;
  localparam int STAGE_BITS = $clog2(STAGE_DEPTH);

  typedef struct packed {
    logic [QUEUE_BITS-1:0] entry;
    logic [5:0]            slot;
    logic [7:0]            tag;
    logic [1:0]            link;
    logic [1:0]            status;
    logic                  read;
  } staged_t;

  logic [STAGE_DEPTH-1:0]     stage_valid;
  staged_t                    stage [STAGE_DEPTH];
  staged_t                    incoming;
  staged_t                    left [STAGE_DEPTH];
  logic [STAGE_DEPTH-1:0]     left_valid;
  logic [STAGE_BITS-1:0]      first_pick;
  logic [STAGE_BITS-1:0]      alone_pick;
  logic [STAGE_BITS-1:0]      beside_pick;
  logic                       prefer_second;
  logic                       take_both;
  logic                       oldest_passed;
  logic [1:0]                 take;
  logic [1:0][STAGE_BITS-1:0] take_index;
  logic [STAGE_BITS-1:0]      single_index;
  logic                       stage_load;

  // picks, from registers only
  // A lane alone takes the oldest entry whose link differs from that of the other lane's packet,
  // or the oldest once that has been passed over.
  // Where both lanes take one, lane 0 takes the oldest and lane 1 the oldest after it whose link
  // differs from that one's, so no pick waits for another.
  always_comb begin
    first_pick = '0;
    alone_pick = '0;
    beside_pick = STAGE_BITS'(1);
    for (int i = STAGE_DEPTH - 1; i >= 0; i--) begin
      if (stage_valid[i] && (stage[i].link != lane_link[1] || oldest_passed)) begin
        first_pick = STAGE_BITS'(i);
      end
      if (stage_valid[i] && (stage[i].link != lane_link[0] || oldest_passed)) begin
        alone_pick = STAGE_BITS'(i);
      end
    end
    for (int i = STAGE_DEPTH - 1; i >= 1; i--) begin
      if (stage_valid[i] && stage[i].link != stage[0].link) begin
        beside_pick = STAGE_BITS'(i);
      end
    end
  end

  // A response takes any free lane, whatever its link. Where both are free and one entry is
  // staged it takes the lane with more credits after this cycle, so a read is not parked behind
  // a lane whose credits are away.
  always_comb begin
    prefer_second = usable[1] - 3'(send[1]) > usable[0] - 3'(send[0]);
    take_both = lane_free[0] && lane_free[1] && stage_valid[1];
    take[0] = lane_free[0] && stage_valid[0] && !(lane_free[1] && !stage_valid[1] && prefer_second);
    take[1] = lane_free[1] && (take[0] ? stage_valid[1] : stage_valid[0]);
    take_index[0] = take_both ? '0 : first_pick;
    take_index[1] = take_both ? beside_pick : alone_pick;
    single_index = take[0] ? first_pick : alone_pick;
  end

  // The oldest entry is passed over once at most, so no response waits long behind younger ones.
  always_ff @(posedge clk_gated) begin
    if (core_reset) begin
      oldest_passed <= 1'b0;
    end else if (|take) begin
      oldest_passed <= !take_both && single_index != '0;
    end
  end

  // entries left after this cycle's dispatch, still oldest first
  always_comb begin
    for (int i = 0; i < STAGE_DEPTH; i++) begin
      left[i] = stage[i];
      left_valid[i] = stage_valid[i];
      if (take_both) begin
        if (i + 1 < int'(beside_pick)) begin
          left[i] = stage[(i + 1) % STAGE_DEPTH];
          left_valid[i] = stage_valid[(i + 1) % STAGE_DEPTH];
        end else begin
          left[i] = stage[(i + 2) % STAGE_DEPTH];
          left_valid[i] = i + 2 < STAGE_DEPTH && stage_valid[(i + 2) % STAGE_DEPTH];
        end
      end else if ((|take) && STAGE_BITS'(i) >= single_index) begin
        left[i] = stage[(i + 1) % STAGE_DEPTH];
        left_valid[i] = i + 1 < STAGE_DEPTH && stage_valid[(i + 1) % STAGE_DEPTH];
      end
    end
  end

  always_comb begin
    incoming.entry = send_ptr;
    incoming.slot = entry_slot[send_ptr];
    incoming.tag = tag;
    incoming.link = link;
    incoming.status = entry_status[send_ptr];
    incoming.read = entry_kind[send_ptr] == KIND_READ;
  end

  assign stage_load = unsent_count != '0 && (!stage_valid[STAGE_DEPTH-1] || (|take));
  assign tag_lookup_slot = entry_slot[send_ptr];

  always_ff @(posedge clk_gated) begin
    if (core_reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= left_valid | ({STAGE_DEPTH{stage_load}} & {left_valid[STAGE_DEPTH-2:0], 1'b1});
    end
  end

  always_ff @(posedge clk_gated) begin
    for (int i = 0; i < STAGE_DEPTH; i++) begin
      stage[i] <= left_valid[i] ? left[i] : incoming;
    end
  end

  assign fetch_lane = !port_fetch[0];
  assign egress_rd_req = |port_fetch;
  assign egress_rd_slot = lane_slot[fetch_lane];

  always_ff @(posedge clk_gated) begin
    if (core_reset) begin
      fetch_pending <= 1'b0;
      hold_pending <= '0;
    end else begin
      fetch_pending <= egress_rd_grant;
      hold_pending <= hold_hit;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (egress_rd_grant) begin
      fetch_pending_lane <= fetch_lane;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (core_reset) begin
      for (int l = 0; l < 2; l++) begin
        lane_state[l] <= LANE_IDLE;
      end
      lane_fetched <= '0;
      lane_staged <= '0;
      credits <= {2{3'(RSP_LANE_DEPTH)}};
    end else begin
      for (int l = 0; l < 2; l++) begin
        credits[l] <= usable[l] - 3'(send[l]);
        if (take[l]) begin
          lane_state[l] <= LANE_HEADER;
          lane_fetched[l] <= 1'b0;
          lane_staged[l] <= 1'b0;
        end else begin
          if (arriving[l] && !send[l]) begin
            lane_staged[l] <= 1'b1;
          end else if (send[l]) begin
            lane_staged[l] <= 1'b0;
          end
          if ((egress_rd_grant && fetch_lane == l[0]) || hold_hit[l]) begin
            lane_fetched[l] <= 1'b1;
          end
          if (send[l]) begin
            case (lane_state[l])
              LANE_HEADER:   lane_state[l] <= lane_read[l] ? LANE_DATA_LOW : LANE_IDLE;
              LANE_DATA_LOW: lane_state[l] <= LANE_DATA_HIGH;
              default:       lane_state[l] <= LANE_IDLE;
            endcase
          end
        end
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    for (int l = 0; l < 2; l++) begin
      if (take[l]) begin
        lane_entry[l] <= stage[take_index[l]].entry;
        lane_slot[l] <= stage[take_index[l]].slot;
        lane_tag[l] <= stage[take_index[l]].tag;
        lane_link[l] <= stage[take_index[l]].link;
        lane_status[l] <= stage[take_index[l]].status;
        lane_read[l] <= stage[take_index[l]].read;
      end
      if (arriving[l]) begin
        lane_high[l] <= block[l][255:128];
      end
    end
  end

  // output registers
  logic [1:0][127:0] header_flit;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      header_flit[l] = '0;
      header_flit[l][3:0] = lane_read[l] ? RSP_READ_DATA : RSP_COMPLETION;
      header_flit[l][HDR_TAG_LSB +: 8] = lane_tag[l];
      header_flit[l][HDR_LINK_LSB +: 2] = lane_link[l];
      header_flit[l][RSP_STATUS_LSB +: 2] = lane_status[l];
    end
  end

  // rsp_valid also clears on the synchronizer's output, so no flit leaves at an edge at which the
  // top or the vault first takes the reset.
  always_ff @(posedge clk_gated) begin
    if (core_reset || !reset_sync_n) begin
      rsp_valid <= '0;
      rsp_sop <= '0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        rsp_valid[l] <= send[l];
        rsp_sop[l] <= send[l] && lane_state[l] == LANE_HEADER;
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    for (int l = 0; l < 2; l++) begin
      if (send[l]) begin
        rsp_link[2*l +: 2] <= lane_link[l];
      end
      if (arriving[l]) begin
        rsp_data[128*l +: 128] <= block[l][127:0];
      end else if (send[l] && lane_state[l] == LANE_HEADER) begin
        rsp_data[128*l +: 128] <= header_flit[l];
      end else if (send[l] && lane_state[l] == LANE_DATA_HIGH) begin
        rsp_data[128*l +: 128] <= lane_high[l];
      end
    end
  end

  // queue pointers
  logic free_go;

  assign free_go = release_count != '0 && entry_sent[free_ptr];

  always_ff @(posedge clk_gated) begin
    if (core_reset) begin
      alloc_ptr <= '0;
      done_ptr <= '0;
      release_ptr <= '0;
      send_ptr <= '0;
      free_ptr <= '0;
      queue_count <= '0;
      done_count <= '0;
      release_count <= '0;
      unsent_count <= '0;
      entry_sent <= '0;
    end else begin
      if (issue_valid) begin
        alloc_ptr <= next_entry(alloc_ptr);
        entry_sent[alloc_ptr] <= 1'b0;
      end
      if (complete) begin
        done_ptr <= next_entry(done_ptr);
      end
      if (rel_valid && rel_ready) begin
        release_ptr <= next_entry(release_ptr);
      end
      if (stage_load) begin
        send_ptr <= next_entry(send_ptr);
      end
      for (int l = 0; l < 2; l++) begin
        if (finish[l]) begin
          entry_sent[lane_entry[l]] <= 1'b1;
        end
      end
      if (free_go) begin
        free_ptr <= next_entry(free_ptr);
      end
      queue_count <= queue_count + (QUEUE_BITS+1)'(issue_valid) - (QUEUE_BITS+1)'(free_go);
      done_count <= done_count + (QUEUE_BITS+1)'(complete) - (QUEUE_BITS+1)'(free_go);
      release_count <= release_count + (QUEUE_BITS+1)'(rel_valid && rel_ready) - (QUEUE_BITS+1)'(free_go);
      unsent_count <= unsent_count + (QUEUE_BITS+1)'(complete) - (QUEUE_BITS+1)'(stage_load);
    end
  end

  assign free_valid = free_go;
  assign free_slot = entry_slot[free_ptr];
  assign free_pair = entry_kind[free_ptr] == KIND_BITWRITE;

  assign idle = queue_count == '0 && lane_state[0] == LANE_IDLE && lane_state[1] == LANE_IDLE &&
                credits[0] == 3'(RSP_LANE_DEPTH) && credits[1] == 3'(RSP_LANE_DEPTH);

  // checks armed
  // The assertions wait until core_reset has been high at eight edges. In a
  // gate-level run beside this RTL every register starts from any state, and
  // core_reset itself can be high by chance at its first edges.
  logic [3:0] reset_edges = '0;
  logic       checks_armed;

  always_ff @(posedge clk_gated) begin
    if (core_reset && !checks_armed) begin
      reset_edges <= reset_edges + 4'd1;
    end
  end

  assign checks_armed = reset_edges[3];

  // checks
  always_ff @(posedge clk_gated) begin
    if (checks_armed && !core_reset) begin
      assert (!complete || done_count != queue_count);
      assert (!read_done || out_slot == entry_slot[done_ptr]);
      assert (!write_done || beat_slot == entry_slot[done_ptr]);
      assert (!(read_done && write_done));
      assert (!write_done || beat_cancelled == beat_uncorrect);
      assert (!issue_valid || queue_count != (QUEUE_BITS+1)'(QUEUE_DEPTH));
      assert (!(hold_hit[0] && hold_hit[1]));
      for (int l = 0; l < 2; l++) begin
        assert (credits[l] <= 3'(RSP_LANE_DEPTH));
        assert (!arriving[l] || (lane_state[l] == LANE_DATA_LOW && !lane_staged[l]));
      end
    end
  end

endmodule
