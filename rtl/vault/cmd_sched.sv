// DRAM command scheduler and operand feed for the read-modify-write pipeline.
// Commands are decided one slot pair (one clk_d2 cycle) at a time: candidates are picked from the row
// chains and the bank state in the first clk_core cycle of the pair and committed in the second, so every
// pick sees the state left by the pair before. A pair carries at most one operation, whose read goes in the
// second slot, and the write slot seven pairs later is held for it. The operand SRAM is read at fixed times
// before the read beat arrives and the pipeline inputs are loaded from registers at E+1 and E+2.
module cmd_sched #(
  parameter int CHAIN_ENTRIES = 16
) (
  input  logic                                clk,
  input  logic                                clk_d4,
  input  logic                                core_reset,
  input  logic [1:0]                          phase,
  input  logic                                chain_enable,
  input  logic                                refresh_due,
  output logic                                refresh_done,

  // row chains
  input  logic [CHAIN_ENTRIES-1:0]            chain_valid,
  input  logic [CHAIN_ENTRIES-1:0]            chain_open,
  input  logic [CHAIN_ENTRIES-1:0][3:0]       chain_bank,
  input  logic [CHAIN_ENTRIES-1:0][16:0]      chain_row,
  input  logic [CHAIN_ENTRIES-1:0][5:0]       chain_head,
  input  logic [CHAIN_ENTRIES-1:0][2:0]       chain_head_kind,
  input  logic [CHAIN_ENTRIES-1:0][3:0]       chain_head_col,
  output logic                                pop_valid,
  output logic [$clog2(CHAIN_ENTRIES)-1:0]    pop_chain,
  output logic [5:0]                          pop_slot,
  output logic                                act_valid,
  output logic [$clog2(CHAIN_ENTRIES)-1:0]    act_chain,
  output logic                                close_valid,
  output logic                                close_all,
  output logic [3:0]                          close_bank,
  output logic [15:0]                         bank_open,
  output logic [15:0][16:0]                   bank_row,

  // response reservation in egress
  input  logic                                rsp_room,
  output logic                                issue_valid,
  output logic [5:0]                          issue_slot,
  output logic [2:0]                          issue_kind,
  output logic [6:0]                          issue_index,

  // operand SRAM, served before any other user
  output logic                                opr_rd_en,
  output logic [5:0]                          opr_rd_slot,
  input  logic [255:0]                        opr_rd_data,

  // per-slot lookups in ingress
  output logic [4:0]                          partner_lookup_slot,
  input  logic [5:0]                          partner_slot,
  output logic [5:0]                          mask_lookup_slot,
  input  logic [31:0]                         mask_bytes,
  input  logic                                add_half,

  // rmw_pipe inputs
  output logic                                in_valid,
  output logic                                in_half,
  output logic                                in_has_old,
  output logic [2:0]                          in_kind,
  output logic [127:0]                        in_new,
  output logic [127:0]                        in_mask,
  output logic                                in_add,
  output logic [5:0]                          in_slot,

  output logic [127:0]                        tsv_cmd,
  output logic                                idle
);

  import honeybee_pkg::*;

  localparam int INDEX_BITS = $clog2(CHAIN_ENTRIES);

  localparam logic [2:0] KIND_READ     = CMD_READ[2:0];
  localparam logic [2:0] KIND_WRITE    = CMD_WRITE[2:0];
  localparam logic [2:0] KIND_MASKED   = CMD_MASKED[2:0];
  localparam logic [2:0] KIND_BITWRITE = CMD_BITWRITE[2:0];
  localparam logic [2:0] KIND_ADD      = CMD_ADD[2:0];

  // pair timing
  // Picks happen in phase 1 and 3 cycles, commits in phase 0 and 2 cycles. A phase-0 commit fills slots
  // 0 and 1 of the next command word, a phase-2 commit slots 2 and 3, so the word register never
  // changes at the edge where clk_d4 samples it.
  logic pick_cycle;
  logic commit_cycle;

  assign pick_cycle = phase[0];
  assign commit_cycle = !phase[0];

  // bank state
  logic [15:0]      open_q;
  logic [15:0][16:0] row_q;
  logic [15:0]      act_wait;
  logic [15:0][2:0] wr_pending;
  logic [15:0]      wr_busy;
  logic [2:0]       ref_wait;
  logic             need_prea;

  assign bank_open = open_q;
  assign bank_row = row_q;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      wr_busy[b] = wr_pending[b] != 3'd0;
    end
  end

  // refresh sequence
  typedef enum logic [1:0] {
    REFRESH_IDLE,
    REFRESH_DRAIN,
    REFRESH_CLOSED,
    REFRESH_RECOVER
  } refresh_state_t;

  refresh_state_t refresh_state;
  logic [1:0]     refresh_wait;
  logic           normal;

  assign normal = refresh_state == REFRESH_IDLE;

  // pick stage
  logic [15:0]              act_ok;
  logic [15:0]              open_busy;
  logic [15:0]              wanted;
  logic [15:0]              want_pre;
  logic [CHAIN_ENTRIES-1:0] ready_op;
  logic [CHAIN_ENTRIES-1:0] want_act;
  logic                     act_allowed;

  assign act_allowed = normal && !need_prea && ref_wait == 3'd0;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      act_ok[b] = !open_q[b] && !act_wait[b];
    end
    for (int c = 0; c < CHAIN_ENTRIES; c++) begin
      ready_op[c] = normal && chain_valid[c] && chain_open[c];
      want_act[c] = act_allowed && chain_valid[c] && !chain_open[c] && act_ok[chain_bank[c]];
    end
  end

  always_comb begin
    open_busy = '0;
    wanted = '0;
    for (int c = 0; c < CHAIN_ENTRIES; c++) begin
      if (chain_valid[c] && chain_open[c]) begin
        open_busy[chain_bank[c]] = 1'b1;
      end
      if (chain_valid[c] && !chain_open[c]) begin
        wanted[chain_bank[c]] = 1'b1;
      end
    end
    for (int b = 0; b < 16; b++) begin
      want_pre[b] = normal && open_q[b] && !open_busy[b] && !wr_busy[b] && (wanted[b] || !chain_enable);
    end
  end

  // round-robin over chains for operations, lowest index for activates and precharges
  logic [INDEX_BITS-1:0]    rotate;
  logic [CHAIN_ENTRIES-1:0] ready_after;
  logic                     op_found;
  logic [INDEX_BITS-1:0]    op_pick;
  logic                     act_found;
  logic [INDEX_BITS-1:0]    act_pick;
  logic                     pre_found;
  logic [3:0]               pre_pick;

  always_comb begin
    for (int c = 0; c < CHAIN_ENTRIES; c++) begin
      ready_after[c] = ready_op[c] && INDEX_BITS'(c) >= rotate;
    end
  end

  always_comb begin
    op_found = 1'b0;
    op_pick = '0;
    for (int c = CHAIN_ENTRIES - 1; c >= 0; c--) begin
      if (ready_op[c]) begin
        op_found = 1'b1;
        op_pick = INDEX_BITS'(c);
      end
    end
    for (int c = CHAIN_ENTRIES - 1; c >= 0; c--) begin
      if (ready_after[c]) begin
        op_pick = INDEX_BITS'(c);
      end
    end
  end

  always_comb begin
    act_found = 1'b0;
    act_pick = '0;
    for (int c = CHAIN_ENTRIES - 1; c >= 0; c--) begin
      if (want_act[c]) begin
        act_found = 1'b1;
        act_pick = INDEX_BITS'(c);
      end
    end
  end

  always_comb begin
    pre_found = 1'b0;
    pre_pick = '0;
    for (int b = 15; b >= 0; b--) begin
      if (want_pre[b]) begin
        pre_found = 1'b1;
        pre_pick = 4'(b);
      end
    end
  end

  logic                  cand_op_valid;
  logic [INDEX_BITS-1:0] cand_op_chain;
  logic [5:0]            cand_op_slot;
  logic [2:0]            cand_op_kind;
  logic [3:0]            cand_op_col;
  logic [3:0]            cand_op_bank;
  logic [16:0]           cand_op_row;
  logic                  cand_act_valid;
  logic [INDEX_BITS-1:0] cand_act_chain;
  logic [3:0]            cand_act_bank;
  logic [16:0]           cand_act_row;
  logic                  cand_pre_valid;
  logic [3:0]            cand_pre_bank;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      cand_op_valid <= 1'b0;
      cand_act_valid <= 1'b0;
      cand_pre_valid <= 1'b0;
    end else if (pick_cycle) begin
      cand_op_valid <= op_found;
      cand_act_valid <= act_found;
      cand_pre_valid <= pre_found;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_cycle) begin
      cand_op_chain <= op_pick;
      cand_op_slot <= chain_head[op_pick];
      cand_op_kind <= chain_head_kind[op_pick];
      cand_op_col <= chain_head_col[op_pick];
      cand_op_bank <= chain_bank[op_pick];
      cand_op_row <= chain_row[op_pick];
      cand_act_chain <= act_pick;
      cand_act_bank <= chain_bank[act_pick];
      cand_act_row <= chain_row[act_pick];
      cand_pre_bank <= pre_pick;
    end
  end

  // issue ring, one entry per pair, read back for the write slot seven pairs later
  typedef struct packed {
    logic       valid;
    logic [2:0] kind;
    logic [5:0] slot;
    logic [3:0] bank;
    logic [3:0] col;
  } issued_t;

  issued_t    ring [8];
  logic [2:0] ring_ptr;
  issued_t    ring_old;
  logic       last_bitwrite;
  logic       fourth_read;
  logic       wr_due;

  // The ring changes only at commit edges, so the entries the commit needs are copied in the pick cycle.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ring_old.valid <= 1'b0;
      last_bitwrite <= 1'b0;
      fourth_read <= 1'b0;
    end else if (pick_cycle) begin
      ring_old <= ring[ring_ptr + 3'd1];
      last_bitwrite <= ring[ring_ptr - 3'd1].valid && ring[ring_ptr - 3'd1].kind == KIND_BITWRITE;
      fourth_read <= ring[ring_ptr - 3'd4].valid && ring[ring_ptr - 3'd4].kind == KIND_READ;
    end
  end

  assign wr_due = ring_old.valid && ring_old.kind != KIND_READ;

  // commit stage
  logic [2:0]  op_kind;
  logic [3:0]  op_col;
  logic        bitwrite_block;
  logic        op_go;
  logic        read_go;
  logic        op_writes;

  assign op_kind = cand_op_kind;
  assign op_col = cand_op_col;

  // A bit-write reads the operand SRAM twice, so none follows another in the next pair, and its first
  // read would meet the read-data write of a plain read issued four pairs earlier.
  assign bitwrite_block = op_kind == KIND_BITWRITE && (last_bitwrite || fourth_read);

  assign op_go = commit_cycle && cand_op_valid && rsp_room && !bitwrite_block && normal;
  assign read_go = op_go && op_kind != KIND_WRITE;
  assign op_writes = op_kind != KIND_READ;

  // bank management command, one per pair
  typedef enum logic [2:0] {
    MANAGE_NONE,
    MANAGE_ACT,
    MANAGE_PRE,
    MANAGE_PREA,
    MANAGE_REF
  } manage_t;

  manage_t     manage;
  logic        manage_go;
  logic        wr_any;
  logic [31:0] manage_word;

  assign wr_any = |wr_busy;

  always_comb begin
    manage = MANAGE_NONE;
    if (refresh_state == REFRESH_DRAIN) begin
      if (!wr_any) begin
        manage = MANAGE_PREA;
      end
    end else if (refresh_state == REFRESH_CLOSED) begin
      if (refresh_wait == 2'd0) begin
        manage = MANAGE_REF;
      end
    end else if (need_prea) begin
      manage = MANAGE_PREA;
    end else if (cand_pre_valid) begin
      manage = MANAGE_PRE;
    end else if (cand_act_valid) begin
      manage = MANAGE_ACT;
    end
  end

  assign manage_go = commit_cycle && manage != MANAGE_NONE && !(wr_due && read_go);

  always_comb begin
    manage_word = '0;
    case (manage)
      MANAGE_ACT: begin
        manage_word[31:29] = TSV_ACT;
        manage_word[28:25] = cand_act_bank;
        manage_word[16:0] = cand_act_row;
      end
      MANAGE_PRE: begin
        manage_word[31:29] = TSV_PRE;
        manage_word[28:25] = cand_pre_bank;
      end
      MANAGE_PREA: begin
        manage_word[31:29] = TSV_PREA;
      end
      MANAGE_REF: begin
        manage_word[31:29] = TSV_REF;
      end
      default: begin
        manage_word = '0;
      end
    endcase
  end

  // slot words: the held write goes first, the read second, and a bank command takes the free slot
  logic [31:0] write_word;
  logic [31:0] read_word;
  logic [31:0] first_word;
  logic [31:0] second_word;

  always_comb begin
    write_word = '0;
    write_word[31:29] = TSV_WR;
    write_word[28:25] = ring_old.bank;
    write_word[3:0] = ring_old.col;
    read_word = '0;
    read_word[31:29] = TSV_RD;
    read_word[28:25] = cand_op_bank;
    read_word[3:0] = op_col;
  end

  always_comb begin
    first_word = {TSV_NOP, 29'd0};
    second_word = {TSV_NOP, 29'd0};
    if (wr_due) begin
      first_word = write_word;
      if (read_go) begin
        second_word = read_word;
      end else if (manage_go) begin
        second_word = manage_word;
      end
    end else begin
      if (manage_go) begin
        first_word = manage_word;
      end
      if (read_go) begin
        second_word = read_word;
      end
    end
  end

  // command word, and the clk_d4 port register
  logic [127:0] word_q;
  logic         word_busy;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      word_q <= '0;
    end else if (commit_cycle && phase[1] == 1'b0) begin
      word_q[63:0] <= {second_word, first_word};
    end else if (commit_cycle) begin
      word_q[127:64] <= {second_word, first_word};
    end
  end

  assign word_busy = |{word_q[127:125], word_q[95:93], word_q[63:61], word_q[31:29]};

  always_ff @(posedge clk_d4) begin
    if (core_reset) begin
      tsv_cmd <= '0;
    end else begin
      tsv_cmd <= word_q;
    end
  end

  // chain and egress updates
  assign pop_valid = op_go;
  assign pop_chain = cand_op_chain;
  assign pop_slot = cand_op_slot;
  assign act_valid = manage_go && manage == MANAGE_ACT;
  assign act_chain = cand_act_chain;
  assign close_valid = manage_go && (manage == MANAGE_PRE || manage == MANAGE_PREA);
  assign close_all = manage == MANAGE_PREA;
  assign close_bank = cand_pre_bank;

  logic [24:0] op_addr;

  assign op_addr = {cand_op_row, cand_op_bank, op_col};
  assign issue_valid = op_go;
  assign issue_slot = cand_op_slot;
  assign issue_kind = op_kind;
  assign issue_index = op_addr[6:0] ^ op_addr[13:7] ^ op_addr[20:14] ^ {3'b000, op_addr[24:21]};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      rotate <= '0;
    end else if (op_go) begin
      rotate <= cand_op_chain + INDEX_BITS'(1);
    end
  end

  // bank state update
  always_ff @(posedge clk) begin
    if (core_reset) begin
      open_q <= '0;
      act_wait <= '0;
      wr_pending <= '0;
      ref_wait <= '0;
      need_prea <= 1'b1;
    end else if (commit_cycle) begin
      for (int b = 0; b < 16; b++) begin
        act_wait[b] <= 1'b0;
        if (manage_go && manage == MANAGE_ACT && cand_act_bank == 4'(b)) begin
          open_q[b] <= 1'b1;
        end
        if (manage_go && ((manage == MANAGE_PRE && cand_pre_bank == 4'(b)) || manage == MANAGE_PREA)) begin
          open_q[b] <= 1'b0;
          act_wait[b] <= 1'b1;
        end
        wr_pending[b] <= wr_pending[b] + 3'((op_go && op_writes && cand_op_bank == 4'(b)) ? 1 : 0)
                                       - 3'((wr_due && ring_old.bank == 4'(b)) ? 1 : 0);
      end
      if (manage_go && manage == MANAGE_REF) begin
        ref_wait <= 3'd4;
      end else if (ref_wait != 3'd0) begin
        ref_wait <= ref_wait - 3'd1;
      end
      if (manage_go && manage == MANAGE_PREA) begin
        need_prea <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit_cycle && manage_go && manage == MANAGE_ACT) begin
      row_q[cand_act_bank] <= cand_act_row;
    end
  end

  // refresh: drain the held writes, precharge all, refresh, and keep activates back for eight slots
  always_ff @(posedge clk) begin
    if (core_reset) begin
      refresh_state <= REFRESH_IDLE;
      refresh_wait <= '0;
      refresh_done <= 1'b0;
    end else begin
      refresh_done <= 1'b0;
      if (commit_cycle) begin
        case (refresh_state)
          REFRESH_IDLE: begin
            if (refresh_due && !need_prea) begin
              refresh_state <= REFRESH_DRAIN;
            end
          end
          REFRESH_DRAIN: begin
            if (manage_go) begin
              refresh_state <= REFRESH_CLOSED;
              refresh_wait <= 2'd1;
            end
          end
          REFRESH_CLOSED: begin
            if (manage_go) begin
              refresh_state <= REFRESH_RECOVER;
              refresh_wait <= 2'd3;
              refresh_done <= 1'b1;
            end else begin
              refresh_wait <= refresh_wait - 2'd1;
            end
          end
          default: begin
            if (refresh_wait == 2'd0) begin
              refresh_state <= REFRESH_IDLE;
            end else begin
              refresh_wait <= refresh_wait - 2'd1;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ring_ptr <= '0;
      for (int p = 0; p < 8; p++) begin
        ring[p].valid <= 1'b0;
      end
    end else if (commit_cycle) begin
      ring_ptr <= ring_ptr + 3'd1;
      ring[ring_ptr] <= '{valid: op_go, kind: op_kind, slot: cand_op_slot, bank: cand_op_bank, col: op_col};
    end
  end

  // operand feed
  // The mask entry of a bit-write is read at E-1 in the commit cycle of the pair that holds its write,
  // the data entry at E in the pick cycle after it, and the halves reach rmw_pipe at E+1 and E+2.
  logic       feed_valid;
  logic [2:0] feed_kind;
  logic [5:0] feed_slot;
  logic       mask_fetch;
  logic       data_fetch;

  assign mask_fetch = commit_cycle && ring_old.valid && ring_old.kind == KIND_BITWRITE;
  assign data_fetch = pick_cycle && feed_valid && feed_kind != KIND_READ;
  assign partner_lookup_slot = ring_old.slot[4:0];
  assign opr_rd_en = mask_fetch || data_fetch;
  assign opr_rd_slot = commit_cycle ? partner_slot : feed_slot;
  assign mask_lookup_slot = feed_slot;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      feed_valid <= 1'b0;
    end else if (commit_cycle) begin
      feed_valid <= ring_old.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_cycle) begin
      feed_kind <= ring_old.kind;
      feed_slot <= ring_old.slot;
    end
  end

  logic [255:0] bit_mask;
  logic [127:0] data_high;
  logic [15:0]  bytes_high;
  logic         add_high;

  always_ff @(posedge clk) begin
    if (pick_cycle && feed_valid && feed_kind == KIND_BITWRITE) begin
      bit_mask <= opr_rd_data;
    end
  end

  function automatic logic [127:0] expand_bytes(input logic [15:0] bytes);
    for (int i = 0; i < 16; i++) begin
      expand_bytes[8*i +: 8] = {8{bytes[i]}};
    end
  endfunction

  logic [127:0] low_mask;
  logic [127:0] high_mask;

  always_comb begin
    case (feed_kind)
      KIND_WRITE:    low_mask = '1;
      KIND_MASKED:   low_mask = expand_bytes(mask_bytes[15:0]);
      KIND_BITWRITE: low_mask = bit_mask[127:0];
      default:       low_mask = '0;
    endcase
    case (in_kind)
      KIND_WRITE:    high_mask = '1;
      KIND_MASKED:   high_mask = expand_bytes(bytes_high);
      KIND_BITWRITE: high_mask = bit_mask[255:128];
      default:       high_mask = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      in_valid <= 1'b0;
      in_half <= 1'b0;
    end else if (commit_cycle) begin
      in_valid <= feed_valid;
      in_half <= 1'b0;
    end else begin
      in_half <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_cycle) begin
      in_has_old <= feed_kind != KIND_WRITE;
      in_kind <= feed_kind;
      in_slot <= feed_slot;
      in_new <= (feed_kind == KIND_READ) ? '0 : opr_rd_data[127:0];
      data_high <= (feed_kind == KIND_READ) ? '0 : opr_rd_data[255:128];
      in_mask <= low_mask;
      bytes_high <= mask_bytes[31:16];
      add_high <= add_half;
      in_add <= feed_kind == KIND_ADD && !add_half;
    end else begin
      in_new <= data_high;
      in_mask <= high_mask;
      in_add <= in_kind == KIND_ADD && add_high;
    end
  end

  // idle once nothing has been picked, committed or fed for sixteen cycles
  logic [3:0] quiet;
  logic       active;
  logic       ring_busy;

  always_comb begin
    ring_busy = 1'b0;
    for (int p = 0; p < 8; p++) begin
      ring_busy = ring_busy || ring[p].valid;
    end
  end

  assign active = ring_busy || wr_any || !normal || need_prea || feed_valid || in_valid ||
                  cand_op_valid || cand_act_valid || cand_pre_valid || word_busy;

  always_ff @(posedge clk) begin
    if (core_reset || active) begin
      quiet <= '0;
    end else if (quiet != 4'hf) begin
      quiet <= quiet + 4'd1;
    end
  end

  assign idle = quiet == 4'hf;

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
    if (checks_armed && !core_reset && commit_cycle) begin
      assert (!op_go || open_q[cand_op_bank]);
      assert (!(manage_go && manage == MANAGE_ACT) || act_ok[cand_act_bank]);
      assert (!(manage_go && manage == MANAGE_REF) || open_q == '0);
      assert (!wr_due || open_q[ring_old.bank]);
      assert (!mask_fetch || !ring_old.slot[5]);
    end
  end

endmodule
