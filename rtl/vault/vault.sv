// One vault's read-modify-write engine, hardened once and placed eight times.
module vault #(
  parameter int CHAIN_ENTRIES = 8
) (
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // spine request lanes
  input  logic [1:0]   req_valid,
  input  logic [1:0]   req_sop,
  input  logic [255:0] req_data,
  output logic [1:0]   req_credit,

  // spine response lanes
  output logic [1:0]   rsp_valid,
  output logic [1:0]   rsp_sop,
  output logic [3:0]   rsp_link,
  output logic [255:0] rsp_data,
  input  logic [1:0]   rsp_credit,

  // TSV
  output logic         tsv_clk_d2,
  output logic         tsv_clk_d4,
  input  logic         tsv_rd_valid,
  input  logic [287:0] tsv_rd_data,
  output logic         tsv_wr_valid,
  output logic [287:0] tsv_wr_data,
  output logic [127:0] tsv_cmd,

  // register ring
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data
);
  localparam int CHAIN_INDEX_BITS = $clog2(CHAIN_ENTRIES);

  assign scan_out = '0;

  // clocks, resets and configuration
  logic        clk_free;
  logic        clk_gated;
  logic        clk_d2;
  logic        clk_d4;
  logic        core_reset;
  logic        reset_sync_n;
  logic [1:0]  phase;
  logic        refresh_due;
  logic        refresh_done;
  logic        wake;
  logic        busy;
  logic        chain_enable;
  logic        refresh_enable;
  logic [15:0] refresh_interval;
  logic [15:0] corrected_gray0;
  logic [15:0] corrected_gray1;
  logic [15:0] uncorrect_gray0;
  logic [15:0] uncorrect_gray1;

  vault_clocks u_clocks (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .test_mode        (test_mode),
    .wake             (wake),
    .busy             (busy),
    .refresh_done     (refresh_done),
    .refresh_enable   (refresh_enable),
    .refresh_interval (refresh_interval),
    .clk_free         (clk_free),
    .clk_gated        (clk_gated),
    .clk_d2           (clk_d2),
    .clk_d4           (clk_d4),
    .tsv_clk_d2       (tsv_clk_d2),
    .tsv_clk_d4       (tsv_clk_d4),
    .core_reset       (core_reset),
    .reset_sync_n     (reset_sync_n),
    .phase            (phase),
    .refresh_due      (refresh_due)
  );

  vault_ring u_ring (
    .clk_ring         (clk_ring),
    .rst_ring_n       (rst_ring_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .clk_core_free    (clk_free),
    .chain_enable     (chain_enable),
    .refresh_enable   (refresh_enable),
    .refresh_interval (refresh_interval),
    .corrected_gray0  (corrected_gray0),
    .corrected_gray1  (corrected_gray1),
    .uncorrect_gray0  (uncorrect_gray0),
    .uncorrect_gray1  (uncorrect_gray1)
  );

  // ingress
  logic         ingress_wake;
  logic         ingress_idle;
  logic         acq_valid;
  logic [5:0]   acq_slot;
  logic [24:0]  acq_addr;
  logic [2:0]   acq_kind;
  logic         acq_ready;
  logic         hdr_rd_en;
  logic         hdr_wr_busy;
  logic [5:0]   hdr_rd_slot;
  logic [27:0]  hdr_rd_data;
  logic         sched_rd_en;
  logic [5:0]   sched_rd_slot;
  logic         rsp_wr_en;
  logic [5:0]   rsp_wr_slot;
  logic [255:0] rsp_wr_data;
  logic         egress_rd_req;
  logic [5:0]   egress_rd_slot;
  logic         egress_rd_grant;
  logic [255:0] opr_rd_data;
  logic [4:0]   partner_lookup_slot;
  logic [5:0]   partner_slot;
  logic [5:0]   mask_lookup_slot;
  logic [31:0]  mask_bytes;
  logic         add_half;
  logic [5:0]   tag_lookup_slot;
  logic [7:0]   slot_tag;
  logic [1:0]   slot_link;
  logic         free_valid;
  logic [5:0]   free_slot;
  logic         free_pair;

  vault_ingress u_ingress (
    .clk_free            (clk_free),
    .clk_gated           (clk_gated),
    .core_reset          (core_reset),
    .reset_sync_n        (reset_sync_n),
    .test_mode           (test_mode),
    .req_valid           (req_valid),
    .req_sop             (req_sop),
    .req_data            (req_data),
    .req_credit          (req_credit),
    .wake                (ingress_wake),
    .idle                (ingress_idle),
    .acq_valid           (acq_valid),
    .acq_slot            (acq_slot),
    .acq_addr            (acq_addr),
    .acq_kind            (acq_kind),
    .acq_ready           (acq_ready),
    .hdr_rd_en           (hdr_rd_en),
    .hdr_wr_busy         (hdr_wr_busy),
    .hdr_rd_slot         (hdr_rd_slot),
    .hdr_rd_data         (hdr_rd_data),
    .sched_rd_en         (sched_rd_en),
    .sched_rd_slot       (sched_rd_slot),
    .rsp_wr_en           (rsp_wr_en),
    .rsp_wr_slot         (rsp_wr_slot),
    .rsp_wr_data         (rsp_wr_data),
    .egress_rd_req       (egress_rd_req),
    .egress_rd_slot      (egress_rd_slot),
    .egress_rd_grant     (egress_rd_grant),
    .opr_rd_data         (opr_rd_data),
    .partner_lookup_slot (partner_lookup_slot),
    .partner_slot        (partner_slot),
    .mask_lookup_slot    (mask_lookup_slot),
    .mask_bytes          (mask_bytes),
    .add_half            (add_half),
    .tag_lookup_slot     (tag_lookup_slot),
    .tag                 (slot_tag),
    .link                (slot_link),
    .free_valid          (free_valid),
    .free_slot           (free_slot),
    .free_pair           (free_pair)
  );

  // lock table
  logic       lock_idle;
  logic       rel_valid;
  logic [5:0] rel_slot;
  logic [6:0] rel_index;
  logic       rel_ready;
  logic        direct_valid;
  logic [5:0]  direct_slot;
  logic [24:0] direct_addr;
  logic [2:0]  direct_kind;
  logic        direct_ready;
  logic        grant_valid;
  logic [5:0]  grant_slot;

  lock_table u_lock (
    .clk          (clk_gated),
    .core_reset   (core_reset),
    .acq_valid    (acq_valid),
    .acq_slot     (acq_slot),
    .acq_addr     (acq_addr),
    .acq_kind     (acq_kind),
    .acq_ready    (acq_ready),
    .rel_valid    (rel_valid),
    .rel_slot     (rel_slot),
    .rel_index    (rel_index),
    .rel_ready    (rel_ready),
    .direct_valid (direct_valid),
    .direct_slot  (direct_slot),
    .direct_addr  (direct_addr),
    .direct_kind  (direct_kind),
    .direct_ready (direct_ready),
    .grant_valid  (grant_valid),
    .grant_slot   (grant_slot),
    .idle         (lock_idle)
  );

  // row chains
  logic                                   chain_idle;
  logic [CHAIN_ENTRIES-1:0]               chain_valid;
  logic [CHAIN_ENTRIES-1:0]               chain_open;
  logic [CHAIN_ENTRIES-1:0][3:0]          chain_bank;
  logic [CHAIN_ENTRIES-1:0][16:0]         chain_row;
  logic [CHAIN_ENTRIES-1:0][5:0]          chain_head;
  logic [CHAIN_ENTRIES-1:0][2:0]          chain_head_kind;
  logic [CHAIN_ENTRIES-1:0][3:0]          chain_head_col;
  logic                                   pop_valid;
  logic [CHAIN_INDEX_BITS-1:0]            pop_chain;
  logic [5:0]                             pop_slot;
  logic                                   act_valid;
  logic [CHAIN_INDEX_BITS-1:0]            act_chain;
  logic                                   close_valid;
  logic                                   close_all;
  logic [3:0]                             close_bank;
  logic [15:0]                            bank_open;
  logic [15:0][16:0]                      bank_row;

  row_chain #(
    .CHAIN_ENTRIES (CHAIN_ENTRIES)
  ) u_chain (
    .clk             (clk_gated),
    .core_reset      (core_reset),
    .chain_enable    (chain_enable),
    .direct_valid    (direct_valid),
    .direct_slot     (direct_slot),
    .direct_addr     (direct_addr),
    .direct_kind     (direct_kind),
    .direct_ready    (direct_ready),
    .grant_valid     (grant_valid),
    .grant_slot      (grant_slot),
    .hdr_wr_busy     (hdr_wr_busy),
    .hdr_rd_en       (hdr_rd_en),
    .hdr_rd_slot     (hdr_rd_slot),
    .hdr_rd_data     (hdr_rd_data),
    .chain_valid     (chain_valid),
    .chain_open      (chain_open),
    .chain_bank      (chain_bank),
    .chain_row       (chain_row),
    .chain_head      (chain_head),
    .chain_head_kind (chain_head_kind),
    .chain_head_col  (chain_head_col),
    .pop_valid       (pop_valid),
    .pop_chain       (pop_chain),
    .pop_slot        (pop_slot),
    .act_valid       (act_valid),
    .act_chain       (act_chain),
    .close_valid     (close_valid),
    .close_all       (close_all),
    .close_bank      (close_bank),
    .bank_open       (bank_open),
    .bank_row        (bank_row),
    .idle            (chain_idle)
  );

  // scheduler
  logic         sched_idle;
  logic         rsp_room;
  logic         issue_valid;
  logic [5:0]   issue_slot;
  logic [2:0]   issue_kind;
  logic [6:0]   issue_index;
  logic         in_valid;
  logic         in_half;
  logic         in_has_old;
  logic [2:0]   in_kind;
  logic [127:0] in_new;
  logic [127:0] in_mask;
  logic         in_add;
  logic [5:0]   in_slot;

  cmd_sched #(
    .CHAIN_ENTRIES (CHAIN_ENTRIES)
  ) u_sched (
    .clk                 (clk_gated),
    .clk_d4              (clk_d4),
    .core_reset          (core_reset),
    .phase               (phase),
    .chain_enable        (chain_enable),
    .refresh_due         (refresh_due),
    .refresh_done        (refresh_done),
    .chain_valid         (chain_valid),
    .chain_open          (chain_open),
    .chain_bank          (chain_bank),
    .chain_row           (chain_row),
    .chain_head          (chain_head),
    .chain_head_kind     (chain_head_kind),
    .chain_head_col      (chain_head_col),
    .pop_valid           (pop_valid),
    .pop_chain           (pop_chain),
    .pop_slot            (pop_slot),
    .act_valid           (act_valid),
    .act_chain           (act_chain),
    .close_valid         (close_valid),
    .close_all           (close_all),
    .close_bank          (close_bank),
    .bank_open           (bank_open),
    .bank_row            (bank_row),
    .rsp_room            (rsp_room),
    .issue_valid         (issue_valid),
    .issue_slot          (issue_slot),
    .issue_kind          (issue_kind),
    .issue_index         (issue_index),
    .opr_rd_en           (sched_rd_en),
    .opr_rd_slot         (sched_rd_slot),
    .opr_rd_data         (opr_rd_data),
    .partner_lookup_slot (partner_lookup_slot),
    .partner_slot        (partner_slot),
    .mask_lookup_slot    (mask_lookup_slot),
    .mask_bytes          (mask_bytes),
    .add_half            (add_half),
    .in_valid            (in_valid),
    .in_half             (in_half),
    .in_has_old          (in_has_old),
    .in_kind             (in_kind),
    .in_new              (in_new),
    .in_mask             (in_mask),
    .in_add              (in_add),
    .in_slot             (in_slot),
    .tsv_cmd             (tsv_cmd),
    .idle                (sched_idle)
  );

  // read-modify-write data path
  logic         rd_half_valid;
  logic         rd_half_index;
  logic [143:0] rd_half_code;
  logic         out_valid;
  logic         out_half;
  logic [5:0]   out_slot;
  logic [2:0]   out_kind;
  logic [143:0] out_code;
  logic [143:0] out_orig;
  logic [127:0] out_read;
  logic [1:0]   out_corrected;
  logic [1:0]   out_uncorrect;
  logic [1:0]   out_covered;
  logic         out_missing;
  logic         beat_done;
  logic [5:0]   beat_slot;
  logic [2:0]   beat_kind;
  logic         beat_cancelled;
  logic         beat_corrected;
  logic         beat_uncorrect;

  rd_convert u_rd_convert (
    .clk_core      (clk_gated),
    .clk_d2        (clk_d2),
    .core_reset    (core_reset),
    .tsv_rd_valid  (tsv_rd_valid),
    .tsv_rd_data   (tsv_rd_data),
    .rd_half_valid (rd_half_valid),
    .rd_half_index (rd_half_index),
    .rd_half_code  (rd_half_code)
  );

  rmw_pipe u_pipe (
    .clk_core        (clk_gated),
    .core_reset      (core_reset),
    .in_valid        (in_valid),
    .in_half         (in_half),
    .in_has_old      (in_has_old),
    .in_code_valid   (rd_half_valid),
    .in_code         (rd_half_code),
    .in_kind         (in_kind),
    .in_new          (in_new),
    .in_mask         (in_mask),
    .in_add          (in_add),
    .in_slot         (in_slot),
    .out_valid       (out_valid),
    .out_half        (out_half),
    .out_slot        (out_slot),
    .out_kind        (out_kind),
    .out_code        (out_code),
    .out_orig        (out_orig),
    .out_read        (out_read),
    .out_corrected   (out_corrected),
    .out_uncorrect   (out_uncorrect),
    .out_covered     (out_covered),
    .out_missing     (out_missing),
    .corrected_gray0 (corrected_gray0),
    .corrected_gray1 (corrected_gray1),
    .uncorrect_gray0 (uncorrect_gray0),
    .uncorrect_gray1 (uncorrect_gray1)
  );

  wr_convert u_wr_convert (
    .clk_core       (clk_gated),
    .clk_d2         (clk_d2),
    .core_reset     (core_reset),
    .out_valid      (out_valid),
    .out_half       (out_half),
    .out_slot       (out_slot),
    .out_kind       (out_kind),
    .out_code       (out_code),
    .out_orig       (out_orig),
    .out_corrected  (out_corrected),
    .out_uncorrect  (out_uncorrect),
    .out_covered    (out_covered),
    .out_missing    (out_missing),
    .tsv_wr_valid   (tsv_wr_valid),
    .tsv_wr_data    (tsv_wr_data),
    .beat_done      (beat_done),
    .beat_slot      (beat_slot),
    .beat_kind      (beat_kind),
    .beat_cancelled (beat_cancelled),
    .beat_corrected (beat_corrected),
    .beat_uncorrect (beat_uncorrect)
  );

  // egress
  logic egress_idle;
  logic credit_arrived;

  vault_egress u_egress (
    .clk_free        (clk_free),
    .clk_gated       (clk_gated),
    .core_reset      (core_reset),
    .reset_sync_n    (reset_sync_n),
    .rsp_valid       (rsp_valid),
    .rsp_sop         (rsp_sop),
    .rsp_link        (rsp_link),
    .rsp_data        (rsp_data),
    .rsp_credit      (rsp_credit),
    .credit_arrived  (credit_arrived),
    .rsp_room        (rsp_room),
    .issue_valid     (issue_valid),
    .issue_slot      (issue_slot),
    .issue_kind      (issue_kind),
    .issue_index     (issue_index),
    .out_valid       (out_valid),
    .out_half        (out_half),
    .out_kind        (out_kind),
    .out_slot        (out_slot),
    .out_read        (out_read),
    .out_corrected   (out_corrected),
    .out_uncorrect   (out_uncorrect),
    .beat_done       (beat_done),
    .beat_slot       (beat_slot),
    .beat_kind       (beat_kind),
    .beat_cancelled  (beat_cancelled),
    .beat_corrected  (beat_corrected),
    .beat_uncorrect  (beat_uncorrect),
    .rsp_wr_en       (rsp_wr_en),
    .rsp_wr_slot     (rsp_wr_slot),
    .rsp_wr_data     (rsp_wr_data),
    .egress_rd_req   (egress_rd_req),
    .egress_rd_slot  (egress_rd_slot),
    .egress_rd_grant (egress_rd_grant),
    .opr_rd_data     (opr_rd_data),
    .tag_lookup_slot (tag_lookup_slot),
    .tag             (slot_tag),
    .link            (slot_link),
    .rel_valid       (rel_valid),
    .rel_slot        (rel_slot),
    .rel_index       (rel_index),
    .rel_ready       (rel_ready),
    .free_valid      (free_valid),
    .free_slot       (free_slot),
    .free_pair       (free_pair),
    .idle            (egress_idle)
  );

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

  // rmw_pipe halves line up with the beat halves
  always_ff @(posedge clk_gated) begin
    if (checks_armed && !core_reset && in_valid) begin
      assert (in_half == rd_half_index);
    end
  end

  // idle detect
  assign wake = ingress_wake || credit_arrived;
  assign busy = !(ingress_idle && lock_idle && chain_idle && sched_idle && egress_idle);

endmodule
