// Open-row chains: granted operations grouped by bank and row for the scheduler.
// An acquire that finds its lock idle arrives with its address and kind and is placed at once. Other
// grants queue in arrival order on a list linked through a next-slot array and are looked up in the
// header SRAM. A placed operation joins the chain of its bank and row or takes a free chain entry; a
// chain is a list through the same array. Only as many grants are placed as there are free chain
// entries, so placement never stalls. With chain_enable clear every operation gets a chain of its own.
module row_chain #(
  parameter int CHAIN_ENTRIES = 16
) (
  input  logic                                clk,
  input  logic                                core_reset,
  input  logic                                chain_enable,

  // grants from the lock table, with the header when the entry was idle
  input  logic                                direct_valid,
  input  logic [5:0]                          direct_slot,
  input  logic [24:0]                         direct_addr,
  input  logic [2:0]                          direct_kind,
  output logic                                direct_ready,
  input  logic                                grant_valid,
  input  logic [5:0]                          grant_slot,

  // header SRAM read, in cycles without an ingress header write
  input  logic                                hdr_wr_busy,
  output logic                                hdr_rd_en,
  output logic [5:0]                          hdr_rd_slot,
  input  logic [27:0]                         hdr_rd_data,

  // chains seen by the scheduler
  output logic [CHAIN_ENTRIES-1:0]            chain_valid,
  output logic [CHAIN_ENTRIES-1:0]            chain_open,
  output logic [CHAIN_ENTRIES-1:0][3:0]       chain_bank,
  output logic [CHAIN_ENTRIES-1:0][16:0]      chain_row,
  output logic [CHAIN_ENTRIES-1:0][5:0]       chain_head,
  output logic [CHAIN_ENTRIES-1:0][2:0]       chain_head_kind,
  output logic [CHAIN_ENTRIES-1:0][3:0]       chain_head_col,

  // scheduler actions
  input  logic                                pop_valid,
  input  logic [$clog2(CHAIN_ENTRIES)-1:0]    pop_chain,
  input  logic [5:0]                          pop_slot,
  input  logic                                act_valid,
  input  logic [$clog2(CHAIN_ENTRIES)-1:0]    act_chain,
  input  logic                                close_valid,
  input  logic                                close_all,
  input  logic [3:0]                          close_bank,
  input  logic [15:0]                         bank_open,
  input  logic [15:0][16:0]                   bank_row,

  output logic                                idle
);

  localparam int INDEX_BITS = $clog2(CHAIN_ENTRIES);
  localparam int COUNT_BITS = $clog2(CHAIN_ENTRIES + 1);

  // per-slot links
  // A chain link also carries the kind and column of the operation it points to, so a pop finds the
  // new head's fields in the same lookup as its slot. The scheduler reads the head's fields per chain.
  logic [5:0] next_slot [64];
  logic [2:0] next_kind [64];
  logic [3:0] next_col [64];

  // grant list
  logic [5:0] list_head;
  logic [5:0] list_tail;
  logic [6:0] list_count;
  logic       list_pop;

  // lookup and placement stages
  logic                  lookup_valid;
  logic [5:0]            lookup_stage_slot;
  logic                  place_valid;
  logic [5:0]            place_slot;
  logic [2:0]            place_cmd;
  logic [3:0]            place_bank;
  logic [16:0]           place_row;
  logic [3:0]            place_col;
  logic [COUNT_BITS-1:0] free_count;
  logic [1:0]            committed;

  // A grant that brings its header goes straight to placement when no lookup is placed on the same
  // edge. A list pop leaves a chain entry spare for it, because the grant is decided too late to
  // count it here.
  logic direct_take;

  assign committed = {1'b0, lookup_valid} + {1'b0, place_valid};
  assign direct_ready = !lookup_valid && free_count > COUNT_BITS'(place_valid);
  assign direct_take = direct_valid && direct_ready;
  assign list_pop = list_count != 7'd0 && free_count > COUNT_BITS'(committed) + COUNT_BITS'(direct_ready) &&
                    !hdr_wr_busy;

  assign hdr_rd_en = list_pop;
  assign hdr_rd_slot = list_head;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      list_count <= '0;
    end else begin
      list_count <= list_count + {6'd0, grant_valid} - {6'd0, list_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      list_tail <= grant_slot;
    end
    if (grant_valid && (list_count == 7'd0 || (list_count == 7'd1 && list_pop))) begin
      list_head <= grant_slot;
    end else if (list_pop) begin
      list_head <= next_slot[list_head];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      lookup_valid <= 1'b0;
      place_valid <= 1'b0;
    end else begin
      lookup_valid <= list_pop;
      place_valid <= lookup_valid || direct_take;
    end
  end

  always_ff @(posedge clk) begin
    lookup_stage_slot <= list_head;
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      place_slot <= lookup_stage_slot;
      place_cmd <= hdr_rd_data[27:25];
      place_row <= hdr_rd_data[24:8];
      place_bank <= hdr_rd_data[7:4];
      place_col <= hdr_rd_data[3:0];
    end else begin
      place_slot <= direct_slot;
      place_cmd <= direct_kind;
      place_row <= direct_addr[24:8];
      place_bank <= direct_addr[7:4];
      place_col <= direct_addr[3:0];
    end
  end

  // placement
  // A chain that is popped empty on this edge is not joined, so a join never races the entry's release.
  // Whether a chain holds one operation is kept in a register rather than compared from head and tail,
  // which keeps the compare out of the join decision.
  logic [CHAIN_ENTRIES-1:0] chain_single;
  logic [CHAIN_ENTRIES-1:0] chain_tail_last;
  logic [CHAIN_ENTRIES-1:0] join_match;
  logic                     join_found;
  logic [INDEX_BITS-1:0]    join_index;
  logic [INDEX_BITS-1:0]    free_index;
  logic                     place_join;
  logic                     place_new;
  logic                     place_open;
  logic [5:0]               chain_tail [CHAIN_ENTRIES];
  logic [5:0]               popped_next;
  logic [5:0]               join_tail;

  always_comb begin
    for (int c = 0; c < CHAIN_ENTRIES; c++) begin
      chain_tail_last[c] = pop_valid && pop_chain == INDEX_BITS'(c) && chain_single[c];
      join_match[c] = chain_valid[c] && !chain_tail_last[c] && chain_bank[c] == place_bank &&
                      chain_row[c] == place_row;
    end
  end

  always_comb begin
    join_found = 1'b0;
    join_index = '0;
    for (int c = CHAIN_ENTRIES - 1; c >= 0; c--) begin
      if (join_match[c]) begin
        join_found = 1'b1;
        join_index = INDEX_BITS'(c);
      end
    end
  end

  always_comb begin
    free_index = '0;
    for (int c = CHAIN_ENTRIES - 1; c >= 0; c--) begin
      if (!chain_valid[c]) begin
        free_index = INDEX_BITS'(c);
      end
    end
  end

  assign place_join = place_valid && chain_enable && join_found;
  assign place_new = place_valid && !place_join;

  // A new chain finds its row already open unless the scheduler closes that bank on this edge.
  assign place_open = chain_enable && bank_open[place_bank] && bank_row[place_bank] == place_row &&
                      !(close_valid && (close_all || close_bank == place_bank));

  // next-slot array: list append and chain join write different slots
  always_ff @(posedge clk) begin
    for (int s = 0; s < 64; s++) begin
      if (grant_valid && list_count != 7'd0 && list_tail == 6'(s)) begin
        next_slot[s] <= grant_slot;
      end else if (place_join && join_tail == 6'(s)) begin
        next_slot[s] <= place_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 64; s++) begin
      if (place_join && join_tail == 6'(s)) begin
        next_kind[s] <= place_cmd;
        next_col[s] <= place_col;
      end
    end
  end

  // chain entries
  logic chain_freed;

  assign chain_freed = pop_valid && chain_single[pop_chain];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      chain_valid <= '0;
      chain_open <= '0;
    end else begin
      for (int c = 0; c < CHAIN_ENTRIES; c++) begin
        if (close_valid && (close_all || chain_bank[c] == close_bank)) begin
          chain_open[c] <= 1'b0;
        end
        if (act_valid && act_chain == INDEX_BITS'(c)) begin
          chain_open[c] <= 1'b1;
        end
        if (chain_freed && pop_chain == INDEX_BITS'(c)) begin
          chain_valid[c] <= 1'b0;
          chain_open[c] <= 1'b0;
        end
        if (place_new && free_index == INDEX_BITS'(c)) begin
          chain_valid[c] <= 1'b1;
          chain_open[c] <= place_open;
        end
      end
    end
  end

  assign popped_next = next_slot[pop_slot];
  assign join_tail = chain_tail[join_index];

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHAIN_ENTRIES; c++) begin
      if (place_new && free_index == INDEX_BITS'(c)) begin
        chain_bank[c] <= place_bank;
        chain_row[c] <= place_row;
        chain_head[c] <= place_slot;
        chain_head_kind[c] <= place_cmd;
        chain_head_col[c] <= place_col;
        chain_tail[c] <= place_slot;
      end else begin
        if (pop_valid && pop_chain == INDEX_BITS'(c)) begin
          chain_head[c] <= popped_next;
          chain_head_kind[c] <= next_kind[pop_slot];
          chain_head_col[c] <= next_col[pop_slot];
        end
        if (place_join && join_index == INDEX_BITS'(c)) begin
          chain_tail[c] <= place_slot;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHAIN_ENTRIES; c++) begin
      if (place_new && free_index == INDEX_BITS'(c)) begin
        chain_single[c] <= 1'b1;
      end else if (place_join && join_index == INDEX_BITS'(c)) begin
        chain_single[c] <= 1'b0;
      end else if (pop_valid && pop_chain == INDEX_BITS'(c)) begin
        chain_single[c] <= popped_next == chain_tail[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      free_count <= COUNT_BITS'(CHAIN_ENTRIES);
    end else begin
      free_count <= free_count - COUNT_BITS'(place_new) + COUNT_BITS'(chain_freed);
    end
  end

  assign idle = list_count == 7'd0 && !lookup_valid && !place_valid && chain_valid == '0;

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

  // checks
  always_ff @(posedge clk) begin
    if (checks_armed && !core_reset) begin
      assert (!place_new || !chain_valid[free_index]);
      assert (!pop_valid || (chain_valid[pop_chain] && chain_head[pop_chain] == pop_slot));
      assert (!act_valid || (chain_valid[act_chain] && !chain_open[act_chain]));
      for (int c = 0; c < CHAIN_ENTRIES; c++) begin
        assert (!chain_valid[c] || chain_single[c] == (chain_head[c] == chain_tail[c]));
      end
    end
  end

endmodule
