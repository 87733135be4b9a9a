// Honeybee-RMW top level: link ports, request buffers, spine crossbars and eight vaults.
module honeybee (
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         link0_rx_valid,
  output logic         link0_rx_ready,
  input  logic [127:0] link0_rx_data,
  output logic         link0_tx_valid,
  input  logic         link0_tx_ready,
  output logic [127:0] link0_tx_data,
  input  logic         link1_rx_valid,
  output logic         link1_rx_ready,
  input  logic [127:0] link1_rx_data,
  output logic         link1_tx_valid,
  input  logic         link1_tx_ready,
  output logic [127:0] link1_tx_data,
  input  logic         link2_rx_valid,
  output logic         link2_rx_ready,
  input  logic [127:0] link2_rx_data,
  output logic         link2_tx_valid,
  input  logic         link2_tx_ready,
  output logic [127:0] link2_tx_data,
  input  logic         link3_rx_valid,
  output logic         link3_rx_ready,
  input  logic [127:0] link3_rx_data,
  output logic         link3_tx_valid,
  input  logic         link3_tx_ready,
  output logic [127:0] link3_tx_data,
  output logic         tsv0_clk_d2,
  output logic         tsv0_clk_d4,
  input  logic         tsv0_rd_valid,
  input  logic [287:0] tsv0_rd_data,
  output logic         tsv0_wr_valid,
  output logic [287:0] tsv0_wr_data,
  output logic [127:0] tsv0_cmd,
  output logic         tsv1_clk_d2,
  output logic         tsv1_clk_d4,
  input  logic         tsv1_rd_valid,
  input  logic [287:0] tsv1_rd_data,
  output logic         tsv1_wr_valid,
  output logic [287:0] tsv1_wr_data,
  output logic [127:0] tsv1_cmd,
  output logic         tsv2_clk_d2,
  output logic         tsv2_clk_d4,
  input  logic         tsv2_rd_valid,
  input  logic [287:0] tsv2_rd_data,
  output logic         tsv2_wr_valid,
  output logic [287:0] tsv2_wr_data,
  output logic [127:0] tsv2_cmd,
  output logic         tsv3_clk_d2,
  output logic         tsv3_clk_d4,
  input  logic         tsv3_rd_valid,
  input  logic [287:0] tsv3_rd_data,
  output logic         tsv3_wr_valid,
  output logic [287:0] tsv3_wr_data,
  output logic [127:0] tsv3_cmd,
  output logic         tsv4_clk_d2,
  output logic         tsv4_clk_d4,
  input  logic         tsv4_rd_valid,
  input  logic [287:0] tsv4_rd_data,
  output logic         tsv4_wr_valid,
  output logic [287:0] tsv4_wr_data,
  output logic [127:0] tsv4_cmd,
  output logic         tsv5_clk_d2,
  output logic         tsv5_clk_d4,
  input  logic         tsv5_rd_valid,
  input  logic [287:0] tsv5_rd_data,
  output logic         tsv5_wr_valid,
  output logic [287:0] tsv5_wr_data,
  output logic [127:0] tsv5_cmd,
  output logic         tsv6_clk_d2,
  output logic         tsv6_clk_d4,
  input  logic         tsv6_rd_valid,
  input  logic [287:0] tsv6_rd_data,
  output logic         tsv6_wr_valid,
  output logic [287:0] tsv6_wr_data,
  output logic [127:0] tsv6_cmd,
  output logic         tsv7_clk_d2,
  output logic         tsv7_clk_d4,
  input  logic         tsv7_rd_valid,
  input  logic [287:0] tsv7_rd_data,
  output logic         tsv7_wr_valid,
  output logic [287:0] tsv7_wr_data,
  output logic [127:0] tsv7_cmd,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data
);

  // A landing slot is held for four cycles from the pop to the flit's move into the port
  // register, so a link needs 7 slots to take reads (3-flit packets) at one flit a cycle.
  localparam int TX_DEPTH = 7;

  // clocks and resets
  logic       core_reset;
  logic       reset_sync_n;
  logic [3:0] clk_link;
  logic [3:0] link_active;

  top_clock_reset u_clock_reset (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .test_mode    (test_mode),
    .link_active  (link_active),
    .core_reset   (core_reset),
    .reset_sync_n (reset_sync_n),
    .clk_link     (clk_link)
  );

  // ring node
  logic             ring_top_valid;
  logic [15:0]      ring_top_data;
  logic [3:0]       link_enable;
  logic [3:0][15:0] discard_gray;

  ring_top u_ring (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .clk_core       (clk_core),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_top_valid),
    .ring_out_data  (ring_top_data),
    .link_enable    (link_enable),
    .discard_gray0  (discard_gray[0]),
    .discard_gray1  (discard_gray[1]),
    .discard_gray2  (discard_gray[2]),
    .discard_gray3  (discard_gray[3])
  );

  // link ports
  logic [3:0]        rx_valid;
  logic [3:0]        rx_ready;
  logic [3:0][127:0] rx_data;
  logic [3:0]        tx_valid;
  logic [3:0]        tx_ready;
  logic [3:0][127:0] tx_data;

  assign rx_valid = {link3_rx_valid, link2_rx_valid, link1_rx_valid, link0_rx_valid};
  assign rx_data = {link3_rx_data, link2_rx_data, link1_rx_data, link0_rx_data};
  assign tx_ready = {link3_tx_ready, link2_tx_ready, link1_tx_ready, link0_tx_ready};
  assign {link3_rx_ready, link2_rx_ready, link1_rx_ready, link0_rx_ready} = rx_ready;
  assign {link3_tx_valid, link2_tx_valid, link1_tx_valid, link0_tx_valid} = tx_valid;
  assign {link3_tx_data, link2_tx_data, link1_tx_data, link0_tx_data} = tx_data;

  // head of the spine
  logic [3:0]        head_valid;
  logic [3:0][7:0]   head_vault;
  logic [3:0][2:0]   head_length;
  logic [3:0][127:0] head_flit;
  logic [3:0]        head_staged;
  logic [3:0]        take;
  logic [3:0]        send_sop;
  logic [3:0][2:0]   send_vault;
  logic [3:0]        send_lane;
  logic [15:0]       credit_return;
  logic [15:0]       notify_valid;
  logic [15:0]       notify_sop;
  logic [15:0][1:0]  notify_link;
  logic [15:0]       notify_long;
  logic [3:0]        pop_valid;
  logic [3:0][3:0]   pop_lane;
  logic [3:0]        arrive;
  logic [3:0][127:0] arrive_flit;
  logic [3:0]        tx_release;
  logic [3:0]        rx_busy;
  logic [3:0]        tx_busy;

  link_rx #(
    .LINK (2'd0)
  ) u_link_rx0 (
    .clk          (clk_link[0]),
    .clk_free     (clk_core),
    .core_reset   (core_reset),
    .reset_sync_n (reset_sync_n),
    .link_enable  (link_enable[0]),
    .rx_valid     (rx_valid[0]),
    .rx_ready     (rx_ready[0]),
    .rx_data      (rx_data[0]),
    .head_valid   (head_valid[0]),
    .head_vault   (head_vault[0]),
    .head_length  (head_length[0]),
    .head_flit    (head_flit[0]),
    .head_staged  (head_staged[0]),
    .take         (take[0]),
    .discard_gray (discard_gray[0]),
    .busy         (rx_busy[0])
  );

  link_rx #(
    .LINK (2'd1)
  ) u_link_rx1 (
    .clk          (clk_link[1]),
    .clk_free     (clk_core),
    .core_reset   (core_reset),
    .reset_sync_n (reset_sync_n),
    .link_enable  (link_enable[1]),
    .rx_valid     (rx_valid[1]),
    .rx_ready     (rx_ready[1]),
    .rx_data      (rx_data[1]),
    .head_valid   (head_valid[1]),
    .head_vault   (head_vault[1]),
    .head_length  (head_length[1]),
    .head_flit    (head_flit[1]),
    .head_staged  (head_staged[1]),
    .take         (take[1]),
    .discard_gray (discard_gray[1]),
    .busy         (rx_busy[1])
  );

  link_rx #(
    .LINK (2'd2)
  ) u_link_rx2 (
    .clk          (clk_link[2]),
    .clk_free     (clk_core),
    .core_reset   (core_reset),
    .reset_sync_n (reset_sync_n),
    .link_enable  (link_enable[2]),
    .rx_valid     (rx_valid[2]),
    .rx_ready     (rx_ready[2]),
    .rx_data      (rx_data[2]),
    .head_valid   (head_valid[2]),
    .head_vault   (head_vault[2]),
    .head_length  (head_length[2]),
    .head_flit    (head_flit[2]),
    .head_staged  (head_staged[2]),
    .take         (take[2]),
    .discard_gray (discard_gray[2]),
    .busy         (rx_busy[2])
  );

  link_rx #(
    .LINK (2'd3)
  ) u_link_rx3 (
    .clk          (clk_link[3]),
    .clk_free     (clk_core),
    .core_reset   (core_reset),
    .reset_sync_n (reset_sync_n),
    .link_enable  (link_enable[3]),
    .rx_valid     (rx_valid[3]),
    .rx_ready     (rx_ready[3]),
    .rx_data      (rx_data[3]),
    .head_valid   (head_valid[3]),
    .head_vault   (head_vault[3]),
    .head_length  (head_length[3]),
    .head_flit    (head_flit[3]),
    .head_staged  (head_staged[3]),
    .take         (take[3]),
    .discard_gray (discard_gray[3]),
    .busy         (rx_busy[3])
  );

  req_xbar u_req_xbar (
    .clk           (clk_core),
    .core_reset    (core_reset),
    .head_valid    (head_valid),
    .head_vault    (head_vault),
    .head_length   (head_length),
    .take          (take),
    .send_sop      (send_sop),
    .send_vault    (send_vault),
    .send_lane     (send_lane),
    .credit_return (credit_return)
  );

  rsp_xbar #(
    .TX_DEPTH (TX_DEPTH)
  ) u_rsp_xbar (
    .clk          (clk_core),
    .core_reset   (core_reset),
    .notify_valid (notify_valid),
    .notify_sop   (notify_sop),
    .notify_link  (notify_link),
    .notify_long  (notify_long),
    .pop_valid    (pop_valid),
    .pop_lane     (pop_lane),
    .tx_release   (tx_release)
  );

  link_tx #(
    .DEPTH (TX_DEPTH)
  ) u_link_tx0 (
    .clk          (clk_link[0]),
    .core_reset   (core_reset),
    .reset_sync_n (reset_sync_n),
    .arrive       (arrive[0]),
    .arrive_flit  (arrive_flit[0]),
    .slot_release (tx_release[0]),
    .tx_valid     (tx_valid[0]),
    .tx_ready     (tx_ready[0]),
    .tx_data      (tx_data[0]),
    .busy         (tx_busy[0])
  );

  link_tx #(
    .DEPTH (TX_DEPTH)
  ) u_link_tx1 (
    .clk          (clk_link[1]),
    .core_reset   (core_reset),
    .reset_sync_n (reset_sync_n),
    .arrive       (arrive[1]),
    .arrive_flit  (arrive_flit[1]),
    .slot_release (tx_release[1]),
    .tx_valid     (tx_valid[1]),
    .tx_ready     (tx_ready[1]),
    .tx_data      (tx_data[1]),
    .busy         (tx_busy[1])
  );

  link_tx #(
    .DEPTH (TX_DEPTH)
  ) u_link_tx2 (
    .clk          (clk_link[2]),
    .core_reset   (core_reset),
    .reset_sync_n (reset_sync_n),
    .arrive       (arrive[2]),
    .arrive_flit  (arrive_flit[2]),
    .slot_release (tx_release[2]),
    .tx_valid     (tx_valid[2]),
    .tx_ready     (tx_ready[2]),
    .tx_data      (tx_data[2]),
    .busy         (tx_busy[2])
  );

  link_tx #(
    .DEPTH (TX_DEPTH)
  ) u_link_tx3 (
    .clk          (clk_link[3]),
    .core_reset   (core_reset),
    .reset_sync_n (reset_sync_n),
    .arrive       (arrive[3]),
    .arrive_flit  (arrive_flit[3]),
    .slot_release (tx_release[3]),
    .tx_valid     (tx_valid[3]),
    .tx_ready     (tx_ready[3]),
    .tx_data      (tx_data[3]),
    .busy         (tx_busy[3])
  );

  // link slice clocks
  // A slice runs while it holds or expects a flit. Its port register runs on clk_core and
  // takes a flit that reaches a stopped slice, so every term comes from a register. The
  // gate's clock comes about 350 ps ahead of the mean arrival that the link pins are
  // budgeted from, too early for rx_valid.
  assign link_active = rx_busy | tx_busy | arrive;

  // spine
  logic [7:0][1:0]   vault_req_valid;
  logic [7:0][1:0]   vault_req_sop;
  logic [7:0][255:0] vault_req_data;
  logic [7:0][1:0]   vault_req_credit;
  logic [7:0][1:0]   vault_rsp_valid;
  logic [7:0][1:0]   vault_rsp_sop;
  logic [7:0][3:0]   vault_rsp_link;
  logic [7:0][255:0] vault_rsp_data;
  logic [7:0][1:0]   vault_rsp_credit;

  spine_stage u_spine (
    .clk              (clk_core),
    .core_reset       (core_reset),
    .reset_sync_n     (reset_sync_n),
    .test_mode        (test_mode),
    .send             (take),
    .send_sop         (send_sop),
    .send_vault       (send_vault),
    .send_lane        (send_lane),
    .send_flit        (head_flit),
    .send_staged      (head_staged),
    .credit_return    (credit_return),
    .vault_req_valid  (vault_req_valid),
    .vault_req_sop    (vault_req_sop),
    .vault_req_data   (vault_req_data),
    .vault_req_credit (vault_req_credit),
    .vault_rsp_valid  (vault_rsp_valid),
    .vault_rsp_sop    (vault_rsp_sop),
    .vault_rsp_link   (vault_rsp_link),
    .vault_rsp_data   (vault_rsp_data),
    .vault_rsp_credit (vault_rsp_credit),
    .notify_valid     (notify_valid),
    .notify_sop       (notify_sop),
    .notify_link      (notify_link),
    .notify_long      (notify_long),
    .pop_valid        (pop_valid),
    .pop_lane         (pop_lane),
    .arrive           (arrive),
    .arrive_flit      (arrive_flit)
  );

  // vaults
  // Ring order is top node, then vault 0 to 7. Scan chain K runs from scan_in[K] through the
  // top's own segment, inserted when the chains are stitched, then chain K of vault 0 to 7.
  logic [8:0]       ring_valid;
  logic [8:0][15:0] ring_data;
  logic [8:0][7:0]  scan_chain;

  assign ring_valid[0] = ring_top_valid;
  assign ring_data[0] = ring_top_data;
  assign ring_out_valid = ring_valid[8];
  assign ring_out_data = ring_data[8];
  assign scan_chain[0] = scan_in;
  assign scan_out = scan_chain[8];

  vault u_vault0 (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[0]),
    .scan_out       (scan_chain[1]),
    .req_valid      (vault_req_valid[0]),
    .req_sop        (vault_req_sop[0]),
    .req_data       (vault_req_data[0]),
    .req_credit     (vault_req_credit[0]),
    .rsp_valid      (vault_rsp_valid[0]),
    .rsp_sop        (vault_rsp_sop[0]),
    .rsp_link       (vault_rsp_link[0]),
    .rsp_data       (vault_rsp_data[0]),
    .rsp_credit     (vault_rsp_credit[0]),
    .tsv_clk_d2     (tsv0_clk_d2),
    .tsv_clk_d4     (tsv0_clk_d4),
    .tsv_rd_valid   (tsv0_rd_valid),
    .tsv_rd_data    (tsv0_rd_data),
    .tsv_wr_valid   (tsv0_wr_valid),
    .tsv_wr_data    (tsv0_wr_data),
    .tsv_cmd        (tsv0_cmd),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1])
  );

  vault u_vault1 (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[1]),
    .scan_out       (scan_chain[2]),
    .req_valid      (vault_req_valid[1]),
    .req_sop        (vault_req_sop[1]),
    .req_data       (vault_req_data[1]),
    .req_credit     (vault_req_credit[1]),
    .rsp_valid      (vault_rsp_valid[1]),
    .rsp_sop        (vault_rsp_sop[1]),
    .rsp_link       (vault_rsp_link[1]),
    .rsp_data       (vault_rsp_data[1]),
    .rsp_credit     (vault_rsp_credit[1]),
    .tsv_clk_d2     (tsv1_clk_d2),
    .tsv_clk_d4     (tsv1_clk_d4),
    .tsv_rd_valid   (tsv1_rd_valid),
    .tsv_rd_data    (tsv1_rd_data),
    .tsv_wr_valid   (tsv1_wr_valid),
    .tsv_wr_data    (tsv1_wr_data),
    .tsv_cmd        (tsv1_cmd),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2])
  );

  vault u_vault2 (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[2]),
    .scan_out       (scan_chain[3]),
    .req_valid      (vault_req_valid[2]),
    .req_sop        (vault_req_sop[2]),
    .req_data       (vault_req_data[2]),
    .req_credit     (vault_req_credit[2]),
    .rsp_valid      (vault_rsp_valid[2]),
    .rsp_sop        (vault_rsp_sop[2]),
    .rsp_link       (vault_rsp_link[2]),
    .rsp_data       (vault_rsp_data[2]),
    .rsp_credit     (vault_rsp_credit[2]),
    .tsv_clk_d2     (tsv2_clk_d2),
    .tsv_clk_d4     (tsv2_clk_d4),
    .tsv_rd_valid   (tsv2_rd_valid),
    .tsv_rd_data    (tsv2_rd_data),
    .tsv_wr_valid   (tsv2_wr_valid),
    .tsv_wr_data    (tsv2_wr_data),
    .tsv_cmd        (tsv2_cmd),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3])
  );

  vault u_vault3 (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[3]),
    .scan_out       (scan_chain[4]),
    .req_valid      (vault_req_valid[3]),
    .req_sop        (vault_req_sop[3]),
    .req_data       (vault_req_data[3]),
    .req_credit     (vault_req_credit[3]),
    .rsp_valid      (vault_rsp_valid[3]),
    .rsp_sop        (vault_rsp_sop[3]),
    .rsp_link       (vault_rsp_link[3]),
    .rsp_data       (vault_rsp_data[3]),
    .rsp_credit     (vault_rsp_credit[3]),
    .tsv_clk_d2     (tsv3_clk_d2),
    .tsv_clk_d4     (tsv3_clk_d4),
    .tsv_rd_valid   (tsv3_rd_valid),
    .tsv_rd_data    (tsv3_rd_data),
    .tsv_wr_valid   (tsv3_wr_valid),
    .tsv_wr_data    (tsv3_wr_data),
    .tsv_cmd        (tsv3_cmd),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4])
  );

  vault u_vault4 (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[4]),
    .scan_out       (scan_chain[5]),
    .req_valid      (vault_req_valid[4]),
    .req_sop        (vault_req_sop[4]),
    .req_data       (vault_req_data[4]),
    .req_credit     (vault_req_credit[4]),
    .rsp_valid      (vault_rsp_valid[4]),
    .rsp_sop        (vault_rsp_sop[4]),
    .rsp_link       (vault_rsp_link[4]),
    .rsp_data       (vault_rsp_data[4]),
    .rsp_credit     (vault_rsp_credit[4]),
    .tsv_clk_d2     (tsv4_clk_d2),
    .tsv_clk_d4     (tsv4_clk_d4),
    .tsv_rd_valid   (tsv4_rd_valid),
    .tsv_rd_data    (tsv4_rd_data),
    .tsv_wr_valid   (tsv4_wr_valid),
    .tsv_wr_data    (tsv4_wr_data),
    .tsv_cmd        (tsv4_cmd),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_data   (ring_data[4]),
    .ring_out_valid (ring_valid[5]),
    .ring_out_data  (ring_data[5])
  );

  vault u_vault5 (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[5]),
    .scan_out       (scan_chain[6]),
    .req_valid      (vault_req_valid[5]),
    .req_sop        (vault_req_sop[5]),
    .req_data       (vault_req_data[5]),
    .req_credit     (vault_req_credit[5]),
    .rsp_valid      (vault_rsp_valid[5]),
    .rsp_sop        (vault_rsp_sop[5]),
    .rsp_link       (vault_rsp_link[5]),
    .rsp_data       (vault_rsp_data[5]),
    .rsp_credit     (vault_rsp_credit[5]),
    .tsv_clk_d2     (tsv5_clk_d2),
    .tsv_clk_d4     (tsv5_clk_d4),
    .tsv_rd_valid   (tsv5_rd_valid),
    .tsv_rd_data    (tsv5_rd_data),
    .tsv_wr_valid   (tsv5_wr_valid),
    .tsv_wr_data    (tsv5_wr_data),
    .tsv_cmd        (tsv5_cmd),
    .ring_in_valid  (ring_valid[5]),
    .ring_in_data   (ring_data[5]),
    .ring_out_valid (ring_valid[6]),
    .ring_out_data  (ring_data[6])
  );

  vault u_vault6 (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[6]),
    .scan_out       (scan_chain[7]),
    .req_valid      (vault_req_valid[6]),
    .req_sop        (vault_req_sop[6]),
    .req_data       (vault_req_data[6]),
    .req_credit     (vault_req_credit[6]),
    .rsp_valid      (vault_rsp_valid[6]),
    .rsp_sop        (vault_rsp_sop[6]),
    .rsp_link       (vault_rsp_link[6]),
    .rsp_data       (vault_rsp_data[6]),
    .rsp_credit     (vault_rsp_credit[6]),
    .tsv_clk_d2     (tsv6_clk_d2),
    .tsv_clk_d4     (tsv6_clk_d4),
    .tsv_rd_valid   (tsv6_rd_valid),
    .tsv_rd_data    (tsv6_rd_data),
    .tsv_wr_valid   (tsv6_wr_valid),
    .tsv_wr_data    (tsv6_wr_data),
    .tsv_cmd        (tsv6_cmd),
    .ring_in_valid  (ring_valid[6]),
    .ring_in_data   (ring_data[6]),
    .ring_out_valid (ring_valid[7]),
    .ring_out_data  (ring_data[7])
  );

  vault u_vault7 (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[7]),
    .scan_out       (scan_chain[8]),
    .req_valid      (vault_req_valid[7]),
    .req_sop        (vault_req_sop[7]),
    .req_data       (vault_req_data[7]),
    .req_credit     (vault_req_credit[7]),
    .rsp_valid      (vault_rsp_valid[7]),
    .rsp_sop        (vault_rsp_sop[7]),
    .rsp_link       (vault_rsp_link[7]),
    .rsp_data       (vault_rsp_data[7]),
    .rsp_credit     (vault_rsp_credit[7]),
    .tsv_clk_d2     (tsv7_clk_d2),
    .tsv_clk_d4     (tsv7_clk_d4),
    .tsv_rd_valid   (tsv7_rd_valid),
    .tsv_rd_data    (tsv7_rd_data),
    .tsv_wr_valid   (tsv7_wr_valid),
    .tsv_wr_data    (tsv7_wr_data),
    .tsv_cmd        (tsv7_cmd),
    .ring_in_valid  (ring_valid[7]),
    .ring_in_data   (ring_data[7]),
    .ring_out_valid (ring_valid[8]),
    .ring_out_data  (ring_data[8])
  );

endmodule
