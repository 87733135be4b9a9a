// Top-level testbench of honeybee: eight DRAM models, four links, the ring host and the runs
module honeybee_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import honeybee_pkg::*;
  import honeybee_tb_pkg::*;
  import reference_model_pkg::*;

  localparam realtime RING_HALF_PERIOD = 5.001;
  localparam realtime WATCHDOG_NS = 400000.0;
  localparam int QUIET_TIMEOUT = 6000;

  // shortest first core reset after power-up, in rising clk_core edges with rst_core_n low
  localparam int FIRST_RESET_EDGES = 9;

  real period_ns = 1.0;
  string test_name = "directed";
  int seed = 1;
  bit verbose = 0;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  logic         link_rx_valid [4];
  logic         link_rx_ready [4];
  logic [127:0] link_rx_data [4];
  logic         link_tx_valid [4];
  logic         link_tx_ready [4];
  logic [127:0] link_tx_data [4];

  logic         tsv_clk_d2 [8];
  logic         tsv_clk_d4 [8];
  logic         tsv_rd_valid [8];
  logic [287:0] tsv_rd_data [8];
  logic         tsv_wr_valid [8];
  logic [287:0] tsv_wr_data [8];
  logic [127:0] tsv_cmd [8];

  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;

  bit background_stop = 0;
  bit core_released = 0;
  logic [27:0] pool [16];
  realtime last_d4 [8];
  longint d2_edges [8];
  longint ring_edges = 0;

  honeybee dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .link0_rx_valid(link_rx_valid[0]),
    .link0_rx_ready(link_rx_ready[0]),
    .link0_rx_data(link_rx_data[0]),
    .link0_tx_valid(link_tx_valid[0]),
    .link0_tx_ready(link_tx_ready[0]),
    .link0_tx_data(link_tx_data[0]),
    .link1_rx_valid(link_rx_valid[1]),
    .link1_rx_ready(link_rx_ready[1]),
    .link1_rx_data(link_rx_data[1]),
    .link1_tx_valid(link_tx_valid[1]),
    .link1_tx_ready(link_tx_ready[1]),
    .link1_tx_data(link_tx_data[1]),
    .link2_rx_valid(link_rx_valid[2]),
    .link2_rx_ready(link_rx_ready[2]),
    .link2_rx_data(link_rx_data[2]),
    .link2_tx_valid(link_tx_valid[2]),
    .link2_tx_ready(link_tx_ready[2]),
    .link2_tx_data(link_tx_data[2]),
    .link3_rx_valid(link_rx_valid[3]),
    .link3_rx_ready(link_rx_ready[3]),
    .link3_rx_data(link_rx_data[3]),
    .link3_tx_valid(link_tx_valid[3]),
    .link3_tx_ready(link_tx_ready[3]),
    .link3_tx_data(link_tx_data[3]),
    .tsv0_clk_d2(tsv_clk_d2[0]),
    .tsv0_clk_d4(tsv_clk_d4[0]),
    .tsv0_rd_valid(tsv_rd_valid[0]),
    .tsv0_rd_data(tsv_rd_data[0]),
    .tsv0_wr_valid(tsv_wr_valid[0]),
    .tsv0_wr_data(tsv_wr_data[0]),
    .tsv0_cmd(tsv_cmd[0]),
    .tsv1_clk_d2(tsv_clk_d2[1]),
    .tsv1_clk_d4(tsv_clk_d4[1]),
    .tsv1_rd_valid(tsv_rd_valid[1]),
    .tsv1_rd_data(tsv_rd_data[1]),
    .tsv1_wr_valid(tsv_wr_valid[1]),
    .tsv1_wr_data(tsv_wr_data[1]),
    .tsv1_cmd(tsv_cmd[1]),
    .tsv2_clk_d2(tsv_clk_d2[2]),
    .tsv2_clk_d4(tsv_clk_d4[2]),
    .tsv2_rd_valid(tsv_rd_valid[2]),
    .tsv2_rd_data(tsv_rd_data[2]),
    .tsv2_wr_valid(tsv_wr_valid[2]),
    .tsv2_wr_data(tsv_wr_data[2]),
    .tsv2_cmd(tsv_cmd[2]),
    .tsv3_clk_d2(tsv_clk_d2[3]),
    .tsv3_clk_d4(tsv_clk_d4[3]),
    .tsv3_rd_valid(tsv_rd_valid[3]),
    .tsv3_rd_data(tsv_rd_data[3]),
    .tsv3_wr_valid(tsv_wr_valid[3]),
    .tsv3_wr_data(tsv_wr_data[3]),
    .tsv3_cmd(tsv_cmd[3]),
    .tsv4_clk_d2(tsv_clk_d2[4]),
    .tsv4_clk_d4(tsv_clk_d4[4]),
    .tsv4_rd_valid(tsv_rd_valid[4]),
    .tsv4_rd_data(tsv_rd_data[4]),
    .tsv4_wr_valid(tsv_wr_valid[4]),
    .tsv4_wr_data(tsv_wr_data[4]),
    .tsv4_cmd(tsv_cmd[4]),
    .tsv5_clk_d2(tsv_clk_d2[5]),
    .tsv5_clk_d4(tsv_clk_d4[5]),
    .tsv5_rd_valid(tsv_rd_valid[5]),
    .tsv5_rd_data(tsv_rd_data[5]),
    .tsv5_wr_valid(tsv_wr_valid[5]),
    .tsv5_wr_data(tsv_wr_data[5]),
    .tsv5_cmd(tsv_cmd[5]),
    .tsv6_clk_d2(tsv_clk_d2[6]),
    .tsv6_clk_d4(tsv_clk_d4[6]),
    .tsv6_rd_valid(tsv_rd_valid[6]),
    .tsv6_rd_data(tsv_rd_data[6]),
    .tsv6_wr_valid(tsv_wr_valid[6]),
    .tsv6_wr_data(tsv_wr_data[6]),
    .tsv6_cmd(tsv_cmd[6]),
    .tsv7_clk_d2(tsv_clk_d2[7]),
    .tsv7_clk_d4(tsv_clk_d4[7]),
    .tsv7_rd_valid(tsv_rd_valid[7]),
    .tsv7_rd_data(tsv_rd_data[7]),
    .tsv7_wr_valid(tsv_wr_valid[7]),
    .tsv7_wr_data(tsv_wr_data[7]),
    .tsv7_cmd(tsv_cmd[7]),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)

  );

  // models around the block
  for (genvar v = 0; v < 8; v++) begin : gen_vault
    dram_model #(
      .VAULT(v)
    ) u_dram (
      .clk_core(clk_core),
      .rst_core_n(rst_core_n),
      .test_mode(test_mode),
      .clk_d2(tsv_clk_d2[v]),
      .clk_d4(tsv_clk_d4[v]),
      .cmd(tsv_cmd[v]),
      .wr_valid(tsv_wr_valid[v]),
      .wr_data(tsv_wr_data[v]),
      .rd_valid(tsv_rd_valid[v]),
      .rd_data(tsv_rd_data[v])
    );

    always @(posedge tsv_clk_d4[v]) begin
      last_d4[v] = $realtime;
    end

    always @(posedge tsv_clk_d2[v]) begin
      d2_edges[v]++;
    end
  end

  for (genvar l = 0; l < 4; l++) begin : gen_link
    link_agent #(
      .LINK(l)
    ) u_link (
      .clk(clk_core),
      .rst_core_n(rst_core_n),
      .rx_valid(link_rx_valid[l]),
      .rx_ready(link_rx_ready[l]),
      .rx_data(link_rx_data[l]),
      .tx_valid(link_tx_valid[l]),
      .tx_ready(link_tx_ready[l]),
      .tx_data(link_tx_data[l])
    );
  end

  ring_host u_ring_host (
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // clk_ring keeps its own phase, set by the seed
  initial begin
    int phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #(real'((phase_seed * 7919) % 9973) / 1000.0 + 0.137);
    forever begin
      #(RING_HALF_PERIOD);
      clk_ring = ~clk_ring;
    end
  end

  initial begin
    for (int v = 0; v < 8; v++) begin
      last_d4[v] = 0.0;
      d2_edges[v] = 0;
    end
  end

  always @(posedge clk_core) begin
    if (model != null) begin
      model.cycle++;
    end
  end

  always @(posedge clk_ring) begin
    ring_edges++;
  end

  // scan chains are stitched after synthesis, so the RTL drives scan_out low
  always @(posedge clk_core) begin
    if (rst_core_n && core_released && model.cycle > 64 && scan_out !== 8'h00) begin
      model.fail($sformatf("scan_out is %b", scan_out));
    end
  end

  initial begin
    #(WATCHDOG_NS);
    model.fail("watchdog: the run did not finish");
    $finish;
  end

  // common steps
  function automatic request make(input int link, input logic [3:0] command, input logic [27:0] address);
    return model.make(link, command, address);
  endfunction

  function automatic request issue(input int link, input logic [3:0] command, input logic [27:0] address);
    request r;
    r = model.make(link, command, address);
    model.issue(r);
    return r;
  endfunction

  task automatic cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // The link agents count transfers at the rising edge and choose flits at the falling one, so the
  // runs read what the agents count a quarter cycle after the rising edge.
  task automatic tick();
    @(posedge clk_core);
    #(0.25 * period_ns);
  endtask

  task automatic set_traffic(input int ready_percent, input int gap_percent);
    for (int link = 0; link < 4; link++) begin
      model.tx_ready_percent[link] = ready_percent;
      model.tx_pause_max[link] = 0;
      model.rx_gap_percent[link] = gap_percent;
      model.packet_gap[link] = 0;
      model.flit_gap[link] = 0;
    end
  endtask

  // Wait until every request has its response, failing when nothing moves for a while.
  task automatic wait_quiet();
    int progress;
    longint still;
    progress = -1;
    still = 0;
    while (model.outstanding_count() != 0) begin
      tick();
      if (model.sent_count + model.response_count != progress) begin
        progress = model.sent_count + model.response_count;
        still = 0;
      end else begin
        still++;
      end
      if (still > QUIET_TIMEOUT) begin
        report_outstanding();
        model.fail($sformatf("no request or response moved for %0d cycles, %0d open", QUIET_TIMEOUT,
                             model.outstanding_count()));
        return;
      end
    end
    // late write beats of completed operations
    cycles(40);
  endtask

  function automatic void report_outstanding();
    for (int link = 0; link < 4; link++) begin
      if (model.send_queue[link].size() != 0 || model.agent_holding[link]) begin
        $display("  link %0d: %0d packets not yet sent, rx_ready %b", link,
                 model.send_queue[link].size() + int'(model.agent_holding[link]), link_rx_ready[link]);
      end
      for (int tag = 0; tag < 256; tag++) begin
        if (model.outstanding[link][tag] != null) begin
          $display("  waiting: %s", model.outstanding[link][tag].describe());
        end
      end
    end
  endfunction

  task automatic wait_links_ready(input int limit);
    for (int waited = 0; waited < limit; waited++) begin
      bit all_ready;
      @(posedge clk_core);
      all_ready = 1;
      for (int link = 0; link < 4; link++) begin
        if (model.link_enable[link] && link_rx_ready[link] !== 1'b1) begin
          all_ready = 0;
        end
      end
      if (all_ready) begin
        return;
      end
    end
    model.fail($sformatf("links not ready %0d cycles after reset: rx_ready %b%b%b%b (links 3 to 0), LINK_ENABLE 0x%04h",
                         limit, link_rx_ready[3], link_rx_ready[2], link_rx_ready[1], link_rx_ready[0],
                         model.link_enable));
  endtask

  task automatic wait_link_takes(input int link, input int limit);
    int start;
    start = model.link_headers[link];
    for (int waited = 0; waited < limit; waited++) begin
      tick();
      if (model.link_headers[link] != start) begin
        return;
      end
    end
    model.fail($sformatf("link %0d took no request in %0d cycles", link, limit));
  endtask

  // ring access
  task automatic ring_wait(input ring_frame frame);
    int waited;
    waited = 0;
    while (!frame.done) begin
      @(negedge clk_ring);
      waited++;
      if (waited > 200) begin
        model.fail($sformatf("ring frame %04h %04h never left the ring", frame.header(), frame.data));
        return;
      end
    end
  endtask

  task automatic ring_read(input int hops, input int register_address, output logic [15:0] value);
    ring_frame frame;
    frame = new(RING_READ, hops, register_address, 16'h0000);
    model.ring_queue.push_back(frame);
    ring_wait(frame);
    value = frame.reply_data;
  endtask

  task automatic ring_write(input int hops, input int register_address, input logic [15:0] value);
    ring_frame frame;
    frame = new(RING_WRITE, hops, register_address, value);
    model.ring_queue.push_back(frame);
    ring_wait(frame);
  endtask

  function automatic ring_frame ring_post(input logic [1:0] kind, input int hops, input int register_address,
                                          input logic [15:0] value);
    ring_frame frame;
    frame = new(kind, hops, register_address, value);
    model.ring_queue.push_back(frame);
    return frame;
  endfunction

  // Core-side copies of ring registers settle within 4 clk_ring and 6 clk_core cycles.
  task automatic ring_settle();
    repeat (6) @(posedge clk_ring);
    cycles(8);
  endtask

  // every counter of every vault, exact once the block is quiet
  task automatic read_all_counters();
    ring_frame frames [$];
    for (int hops = 1; hops <= 8; hops++) begin
      for (int register_address = 2; register_address <= 5; register_address++) begin
        frames.push_back(ring_post(RING_READ, hops, register_address, 16'h0000));
      end
    end
    for (int register_address = 1; register_address <= 4; register_address++) begin
      frames.push_back(ring_post(RING_READ, 0, register_address, 16'h0000));
    end
    foreach (frames[i]) begin
      ring_wait(frames[i]);
    end
  endtask

  // resets
  task automatic core_reset(input realtime length);
    if (verbose) begin
      $display("%0.3f ns: core reset for %0.3f ns", $realtime, length);
    end
    rst_core_n = 1'b0;
    model.core_reset_fall();
    #(length);
    rst_core_n = 1'b1;
    model.core_reset_rise();
  endtask

  task automatic ring_reset(input realtime length);
    if (verbose) begin
      $display("%0.3f ns: ring reset for %0.3f ns", $realtime, length);
    end
    rst_ring_n = 1'b0;
    model.ring_reset();
    #(length);
    rst_ring_n = 1'b1;
  endtask

  // Power-up: both pins fall before the first clk_core edge, so the asynchronous assertion sees a fall
  // whatever state the block starts in. The first core reset lasts exactly its minimum and ends
  // before the ring reset does.
  task automatic start_up();
    #(0.1 * period_ns + real'(model.rng.below(300)) / 1000.0 * period_ns);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    model.core_reset_fall();
    model.ring_reset();
    repeat (FIRST_RESET_EDGES) @(posedge clk_core);
    #(0.05 * period_ns + real'(model.rng.below(900)) / 1000.0 * period_ns);
    rst_core_n = 1'b1;
    model.core_reset_rise();
    core_released = 1;
    repeat (6) @(posedge clk_ring);
    #(0.3 * period_ns);
    rst_ring_n = 1'b1;
    wait_links_ready(400);
    repeat (4) @(posedge clk_ring);
  endtask

  // clk_core position within vault's clk_d4 cycle, 0 where clk_d4 rises
  function automatic int phase_at(input int vault, input realtime when);
    int whole;
    whole = int'((when - last_d4[vault]) / period_ns);
    return ((whole % 4) + 4) % 4;
  endfunction

  function automatic bit clock_stopped(input int vault);
    return $realtime - last_d4[vault] > 6.0 * period_ns;
  endfunction

  // at a clk_core falling edge, with the next-but-one rising edge at the given position
  task automatic align_to_phase(input int vault, input int position);
    for (int tries = 0; tries < 8; tries++) begin
      @(negedge clk_core);
      if (phase_at(vault, $realtime + 1.5 * period_ns) == position) begin
        return;
      end
    end
    model.fail($sformatf("could not find clk_d4 position %0d of vault %0d", position, vault));
  endtask

  task automatic inject(input int vault, input logic [24:0] local_address, input beat_t flips);
    case (vault)
      0: gen_vault[0].u_dram.flip_stored(local_address, flips);
      1: gen_vault[1].u_dram.flip_stored(local_address, flips);
      2: gen_vault[2].u_dram.flip_stored(local_address, flips);
      3: gen_vault[3].u_dram.flip_stored(local_address, flips);
      4: gen_vault[4].u_dram.flip_stored(local_address, flips);
      5: gen_vault[5].u_dram.flip_stored(local_address, flips);
      6: gen_vault[6].u_dram.flip_stored(local_address, flips);
      default: gen_vault[7].u_dram.flip_stored(local_address, flips);
    endcase
  endtask

  function automatic beat_t data_flip(input int codeword, input int position);
    beat_t flips;
    flips = '0;
    flips[72 * codeword + position] = 1'b1;
    return flips;
  endfunction

  function automatic beat_t check_flip(input int codeword, input int position);
    return data_flip(codeword, 64 + position);
  endfunction

  function automatic void expect_status(input request r, input logic [1:0] status, input string what);
    if (!r.responded) begin
      model.fail($sformatf("%s: %s got no response", what, r.describe()));
    end else if (r.response_status != status) begin
      model.fail($sformatf("%s: %s returned status %0d, the case needs %0d", what, r.describe(), r.response_status,
                           status));
    end
  endfunction

  function automatic logic [3:0] random_command(input int reads_percent);
    int pick;
    if (model.rng.percent(reads_percent)) begin
      return CMD_READ;
    end
    pick = model.rng.below(4);
    return 4'(pick + 1);
  endfunction

  task automatic first_cycle_check(input string what);
    longint ready [4];
    longint transfer [4];
    cycles(2);
    ready[0] = gen_link[0].u_link.first_ready_cycle;
    ready[1] = gen_link[1].u_link.first_ready_cycle;
    ready[2] = gen_link[2].u_link.first_ready_cycle;
    ready[3] = gen_link[3].u_link.first_ready_cycle;
    transfer[0] = gen_link[0].u_link.first_transfer_cycle;
    transfer[1] = gen_link[1].u_link.first_transfer_cycle;
    transfer[2] = gen_link[2].u_link.first_transfer_cycle;
    transfer[3] = gen_link[3].u_link.first_transfer_cycle;
    for (int link = 0; link < 4; link++) begin
      if (model.link_enable[link] && transfer[link] != ready[link]) begin
        model.fail($sformatf("%s: link %0d took no header in its first ready cycle", what, link));
      end
    end
  endtask

  // Every packet kind on every link and every vault, then the discard counters.
  task automatic test_directed();
    request r;
    logic [15:0] value;
    set_traffic(80, 10);
    for (int link = 0; link < 4; link++) begin
      for (int vault = 0; vault < 8; vault++) begin
        logic [27:0] address;
        address = block_address(vault, 4 * link + 1, 'h100 + link, (2 * vault + link) % 16);
        void'(issue(link, CMD_WRITE, address));
        void'(issue(link, CMD_READ, address));
        void'(issue(link, CMD_MASKED, address));
        void'(issue(link, CMD_READ, address));
        r = make(link, CMD_MASKED, address);
        r.byte_mask = '0;
        model.issue(r);
        r = make(link, CMD_MASKED, address);
        r.byte_mask = '1;
        model.issue(r);
        void'(issue(link, CMD_READ, address));
        void'(issue(link, CMD_BITWRITE, address));
        void'(issue(link, CMD_READ, address));
        r = make(link, CMD_ADD, address);
        r.half = 1'b0;
        model.issue(r);
        r = make(link, CMD_ADD, address);
        r.half = 1'b1;
        r.addend_a = '1;
        r.addend_b = 64'd1;
        model.issue(r);
        void'(issue(link, CMD_READ, address));
        r = make(link, CMD_BITWRITE, address);
        r.bit_mask[vault % 4] = '1;
        model.issue(r);
        void'(issue(link, CMD_READ, address));
      end
      for (int command = 5; command < 16; command++) begin
        void'(issue(link, 4'(command), block_address(link, 0, 0, 0)));
      end
    end
    wait_quiet();
    for (int link = 0; link < 4; link++) begin
      ring_read(0, 1 + link, value);
      if (value != 16'd11) begin
        model.fail($sformatf("DISCARD_COUNT%0d is %0d after 11 reserved packets", link, value));
      end
    end

    // Long runs of reserved packets, read at 1011 and near 2111, which set every Gray bit up to bit 11.
    set_traffic(100, 0);
    for (int run = 0; run < 2; run++) begin
      for (int link = 0; link < 4; link++) begin
        for (int i = 0; i < ((run == 0) ? 1000 : 1100 + 7 * link); i++) begin
          void'(issue(link, 4'(5 + (i + link) % 11), block_address(link, 0, 0, 0)));
        end
      end
      wait_quiet();
      for (int link = 0; link < 4; link++) begin
        int expected;
        expected = (run == 0) ? 1011 : 2111 + 7 * link;
        ring_read(0, 1 + link, value);
        if (value != 16'(expected)) begin
          model.fail($sformatf("DISCARD_COUNT%0d is %0d after %0d reserved packets", link, value, expected));
        end
      end
    end
    read_all_counters();
  endtask

  function automatic void zero_block(input int link, input logic [27:0] address);
    request r;
    r = make(link, CMD_WRITE, address);
    for (int w = 0; w < 4; w++) begin
      r.data[w] = '0;
    end
    model.issue(r);
  endfunction

  function automatic logic [255:0] after_add(input logic [255:0] block, input request r);
    logic [3:0][63:0] words;
    words = block;
    words[2 * int'(r.half)] += r.addend_a;
    words[2 * int'(r.half) + 1] += r.addend_b;
    return words;
  endfunction

  // a read of a quiet block must return exactly this
  task automatic check_block(input int link, input logic [27:0] address, input logic [255:0] expected,
                             input string what);
    request read;
    read = issue(link, CMD_READ, address);
    wait_quiet();
    if (!read.responded || read.response_data != expected) begin
      model.fail($sformatf("%s: %s returned %h, expected %h", what, read.describe(), read.response_data, expected));
    end
  endtask

  task automatic add_stream(input int link, input logic [27:0] address, input int count);
    for (int i = 0; i < count; i++) begin
      void'(issue(link, CMD_ADD, address));
    end
  endtask

  // Adds meeting on one address at spacings of zero to three cycles, hash collisions, and a read
  // behind a write while the other lane is busy.
  task automatic test_conflicts();
    logic [27:0] address;
    logic [24:0] local_x;
    logic [24:0] local_y;
    logic [24:0] local_z;
    logic [27:0] mixed [6];
    request write;
    request read;
    set_traffic(100, 0);

    // spacing 2 and 3 on one link, 0 and 1 across two links
    address = block_address(1, 2, 'h40, 3);
    write = issue(0, CMD_WRITE, address);
    wait_quiet();
    for (int gap = 0; gap < 2; gap++) begin
      model.packet_gap[0] = gap;
      @(negedge clk_core);
      add_stream(0, address, 12);
      wait_quiet();
    end
    for (int offset = 0; offset < 4; offset++) begin
      model.packet_gap[0] = offset / 2;
      model.packet_gap[1] = offset / 2;
      @(negedge clk_core);
      add_stream(0, address, 10);
      repeat (offset % 2) @(negedge clk_core);
      add_stream(1, address, 10);
      wait_quiet();
    end
    model.packet_gap[0] = 0;
    model.packet_gap[1] = 0;
    @(negedge clk_core);
    add_stream(0, address, 8);
    add_stream(1, address, 8);
    add_stream(2, address, 8);
    add_stream(3, address, 8);
    wait_quiet();
    read = issue(2, CMD_READ, address);
    wait_quiet();

    // three addresses on one lock entry
    address = block_address(2, 5, 'h123, 9);
    local_x = address[27:3];
    local_y = local_x ^ 25'h000_0081;
    local_z = local_x ^ 25'h000_4001;
    if (lock_hash(local_x) != lock_hash(local_y) || lock_hash(local_x) != lock_hash(local_z)) begin
      model.fail("hash collision addresses do not collide");
    end
    set_traffic(90, 10);
    for (int i = 0; i < 10; i++) begin
      void'(issue(2, CMD_ADD, {local_x, 3'd2}));
      void'(issue(3, CMD_ADD, {local_y, 3'd2}));
      void'(issue(1, CMD_ADD, {local_x, 3'd2}));
      void'(issue(0, random_command(30), {local_z, 3'd2}));
    end
    void'(issue(0, CMD_READ, {local_x, 3'd2}));
    void'(issue(0, CMD_READ, {local_y, 3'd2}));
    void'(issue(0, CMD_READ, {local_z, 3'd2}));
    wait_quiet();

    // Link 0 writes and reads one block while link 1 keeps the vault's lanes busy with bit-writes.
    // The write's flits come with pauses between them, so the read may overtake it on the other lane.
    set_traffic(100, 0);
    for (int round = 0; round < 12; round++) begin
      address = block_address(5, 3, 'h77, round);
      for (int i = 0; i < 12; i++) begin
        void'(issue(1, CMD_BITWRITE, block_address(5, 6, 'h78, 8 + (i % 8))));
      end
      model.flit_gap[0] = round % 4;
      repeat (round % 5 + 1) @(negedge clk_core);
      write = issue(0, CMD_WRITE, address);
      read = issue(0, CMD_READ, address);
      wait_quiet();
      if (read.response_data != {write.data[3], write.data[2], write.data[1], write.data[0]}) begin
        model.fail($sformatf("read behind a write on link 0 returned %h", read.response_data));
      end
    end
    model.flit_gap[0] = 0;

    // dual adds to one block and to a colliding one (vault-local 0x000 and 0x081), the second link's
    // headers one to three cycles behind the first's
    for (int spacing = 1; spacing <= 3; spacing++) begin
      for (int pair = 0; pair < 2; pair++) begin
        logic [27:0] targets [2];
        logic [255:0] sums [2];
        targets[0] = {25'h000_0000, 3'(spacing)};
        targets[1] = (pair == 0) ? targets[0] : {25'h000_0081, 3'(spacing)};
        zero_block(2, targets[0]);
        zero_block(3, targets[1]);
        wait_quiet();
        sums[0] = '0;
        sums[1] = '0;
        @(negedge clk_core);
        for (int i = 0; i < 5; i++) begin
          sums[0] = after_add(sums[0], issue(0, CMD_ADD, targets[0]));
        end
        repeat (spacing) @(negedge clk_core);
        for (int i = 0; i < 5; i++) begin
          sums[pair] = after_add(sums[pair], issue(1, CMD_ADD, targets[1]));
        end
        wait_quiet();
        check_block(2, targets[0], sums[0], $sformatf("adds %0d cycles apart", spacing));
        check_block(3, targets[1], sums[pair], $sformatf("adds %0d cycles apart", spacing));
      end
    end

    // an add to one lock entry, then an acquire of another entry at each cycle around the first's release
    for (int delay = 0; delay < 16; delay++) begin
      zero_block(2, block_address(4, 2, 'h31, delay));
      zero_block(3, block_address(4, 5, 'h31, delay));
    end
    wait_quiet();
    for (int delay = 0; delay < 16; delay++) begin
      logic [27:0] first_entry;
      logic [27:0] second_entry;
      logic [255:0] first_sum;
      logic [255:0] second_sum;
      first_entry = block_address(4, 2, 'h31, delay);
      second_entry = block_address(4, 5, 'h31, delay);
      if (lock_hash(first_entry[27:3]) == lock_hash(second_entry[27:3])) begin
        model.fail("release sweep addresses share a lock entry");
      end
      @(negedge clk_core);
      first_sum = after_add('0, issue(0, CMD_ADD, first_entry));
      repeat (delay) @(negedge clk_core);
      second_sum = after_add('0, issue(1, CMD_ADD, second_entry));
      first_sum = after_add(first_sum, issue(2, CMD_ADD, first_entry));
      second_sum = after_add(second_sum, issue(3, CMD_ADD, second_entry));
      wait_quiet();
      check_block(0, first_entry, first_sum, $sformatf("add released with another entry acquired %0d later", delay));
      check_block(1, second_entry, second_sum, $sformatf("add acquired %0d cycles after another", delay));
    end

    // mixed traffic on a few addresses from every link
    mixed[0] = {local_x, 3'd6};
    mixed[1] = {local_y, 3'd6};
    mixed[2] = {local_z, 3'd6};
    mixed[3] = block_address(1, 1, 'h9, 0);
    mixed[4] = block_address(1, 1, 'h9, 1);
    mixed[5] = block_address(1, 9, 'h1009, 0);
    set_traffic(70, 20);
    for (int i = 0; i < 300; i++) begin
      int link;
      logic [3:0] command;
      link = model.rng.below(4);
      command = random_command(25);
      void'(issue(link, command, mixed[model.rng.below(6)]));
    end
    wait_quiet();
  endtask

  // Operand entries under a busy port: links 0 and 1 into one vault, so both of its request lanes run
  // nearly out of credits and most operation slots are held, with masked writes, bit-writes and dual
  // adds among plain reads on row hits, and each response flit taken with tx_ready low for up to one
  // cycle after it. Each operation must merge its own operands. A round starts from a core reset, so
  // its timing depends on its seed alone; the seeds pick the vault and the traffic.
  task automatic operand_stress(input int stress_seed, input int operations);
    random_source choices;
    int vault;
    choices = new(64'(stress_seed) * 64'h9E37_79B9_7F4A_7C15 + 64'd7);
    vault = choices.below(8);
    @(posedge clk_core);
    #(0.2 * period_ns);
    core_reset(8.0 * period_ns);
    wait_links_ready(300);
    cycles(40);
    set_traffic(100, 0);
    for (int link = 0; link < 4; link++) begin
      model.tx_pause_max[link] = 1;
    end
    for (int i = 0; i < operations; i++) begin
      int pick;
      int bank;
      int link;
      logic [3:0] command;
      pick = choices.below(100);
      command = (pick < 40) ? CMD_READ : (pick < 60) ? CMD_MASKED : (pick < 75) ? CMD_BITWRITE :
                (pick < 90) ? CMD_ADD : CMD_WRITE;
      bank = choices.below(16);
      link = choices.below(2);
      void'(issue(link, command, block_address(vault, bank, 'h3A0 + bank, choices.below(16))));
    end
    wait_quiet();
    set_traffic(100, 0);
  endtask

  // A deep queue on one lock entry, every operation slot and operand entry taken, and every credit used.
  task automatic test_full();
    logic [27:0] address;
    int stress_seeds [9];
    stress_seeds = '{5, 38, 64, 88, 115, 135, 137, 157, 199};
    foreach (stress_seeds[i]) begin
      operand_stress(stress_seeds[i], 600);
    end

    set_traffic(30, 0);
    address = block_address(2, 0, 'h10, 0);
    for (int link = 0; link < 4; link++) begin
      add_stream(link, address, 24);
    end
    void'(issue(0, CMD_READ, address));
    wait_quiet();

    set_traffic(0, 0);
    for (int i = 0; i < 40; i++) begin
      void'(issue(0, CMD_BITWRITE, block_address(6, 1, 'h20 + i / 16, i % 16)));
      void'(issue(1, CMD_BITWRITE, block_address(6, 2, 'h20 + i / 16, i % 16)));
      void'(issue(2, CMD_MASKED, block_address(6, 3, 'h20 + i / 16, i % 16)));
      void'(issue(3, CMD_READ, block_address(6, 4, 'h20 + i / 16, i % 16)));
    end
    cycles(400);
    set_traffic(100, 0);
    wait_quiet();

    set_traffic(0, 0);
    for (int index = 0; index < 128; index++) begin
      void'(issue(index % 4, (index % 3 == 0) ? CMD_READ : CMD_ADD,
                  block_address(0, index / 16, 'h55, index % 16)));
    end
    cycles(300);
    set_traffic(60, 0);
    wait_quiet();

    set_traffic(20, 0);
    for (int link = 0; link < 4; link++) begin
      for (int i = 0; i < 30; i++) begin
        void'(issue(link, CMD_WRITE, block_address(4, link, 'h31, i % 16)));
      end
    end
    wait_quiet();
    set_traffic(100, 0);
    for (int link = 0; link < 4; link++) begin
      for (int i = 0; i < 16; i++) begin
        void'(issue(link, CMD_READ, block_address(4, link, 'h31, i)));
      end
    end
    wait_quiet();
  endtask

  // Read streams while links hold their transmit ready low for long stretches.
  task automatic test_backpressure();
    bit done;
    set_traffic(100, 0);
    for (int link = 0; link < 4; link++) begin
      for (int i = 0; i < 160; i++) begin
        logic [3:0] command;
        int vault;
        command = random_command(70);
        vault = model.rng.below(8);
        void'(issue(link, command, block_address(vault, link, 'h300, model.rng.below(16))));
      end
    end
    done = 0;
    fork
      begin
        wait_quiet();
        done = 1;
      end
      begin
        for (int stretch = 0; stretch < 12 && !done; stretch++) begin
          for (int link = 0; link < 4; link++) begin
            if (stretch == 5) begin
              model.tx_ready_percent[link] = 0;
            end else begin
              model.tx_ready_percent[link] = ((stretch + link) % 2 == 0) ? 0 : 60;
            end
          end
          cycles(stretch == 5 ? 800 : 500);
        end
        set_traffic(100, 0);
      end
    join
  endtask

  // Requests reaching a stopped vault at each clk_core position of its clk_d4 cycle, response credits
  // coming home as it stops, and a long idle stretch.
  task automatic test_wake();
    int seen [4];
    int never_stopped;
    int refreshes [8];
    int interval [8];
    set_traffic(100, 0);
    never_stopped = 0;
    for (int position = 0; position < 4; position++) begin
      seen[position] = 0;
    end
    for (int vault = 0; vault < 8; vault++) begin
      for (int position = 0; position < 4; position++) begin
        request r;
        int link;
        int waited;
        link = (vault + position) % 4;
        waited = 0;
        while (!clock_stopped(vault) && waited < 400) begin
          @(posedge clk_core);
          waited++;
        end
        if (!clock_stopped(vault)) begin
          never_stopped++;
        end
        align_to_phase(vault, position);
        seen[phase_at(vault, $realtime + 1.5 * period_ns)]++;
        model.tx_ready_percent[link] = 0;
        r = issue(link, 4'(position), block_address(vault, position, 'h500 + vault, vault));
        cycles(30 + (4 * vault + position) % 13);
        model.tx_ready_percent[link] = 100;
        wait_quiet();
      end
    end
    for (int position = 0; position < 4; position++) begin
      if (seen[position] == 0) begin
        model.fail($sformatf("no request reached a stopped vault at clk_d4 position %0d", position));
      end
    end
    if (never_stopped != 0) begin
      model.note($sformatf("%0d of 32 requests found their vault's clock running", never_stopped));
    end

    // long idle: refresh goes on at the reset interval
    for (int vault = 0; vault < 8; vault++) begin
      refreshes[vault] = model.refresh_count[vault];
      interval[vault] = 3900;
    end
    fork
      cycles(9000);
      refresh_spacing_all(interval, 1, "idle at the reset interval");
    join
    for (int vault = 0; vault < 8; vault++) begin
      if (model.refresh_count[vault] - refreshes[vault] < 2) begin
        model.fail($sformatf("vault %0d sent %0d refreshes in 9000 idle cycles", vault,
                             model.refresh_count[vault] - refreshes[vault]));
      end
    end
    for (int vault = 0; vault < 8; vault++) begin
      void'(issue(vault % 4, CMD_ADD, block_address(vault, 0, 'h500 + vault, vault)));
      void'(issue(vault % 4, CMD_READ, block_address(vault, 0, 'h500 + vault, vault)));
    end
    wait_quiet();
  endtask

  // one operation on a quiet block, with the status that the case needs
  task automatic ecc_case(input int link, input logic [3:0] command, input logic [27:0] address, input beat_t flips,
                          input logic [31:0] byte_mask, input int full_word, input logic half,
                          input logic [1:0] status, input string what);
    request write;
    request r;
    request read;
    write = issue(link, CMD_WRITE, address);
    wait_quiet();
    inject(int'(address[2:0]), address[27:3], flips);
    r = make(link, command, address);
    r.byte_mask = byte_mask;
    r.half = half;
    if (full_word >= 0) begin
      r.bit_mask[full_word] = '1;
    end
    model.issue(r);
    wait_quiet();
    expect_status(r, status, what);
    read = issue(link, CMD_READ, address);
    wait_quiet();
  endtask

  // Single, double and stuck-lane errors under every kind of write, then reads and the counters.
  task automatic test_ecc();
    logic [27:0] address;
    beat_t double_cw0;
    beat_t double_cw1;
    beat_t double_cw2;
    beat_t double_cw3;
    request r;
    set_traffic(100, 0);
    double_cw0 = data_flip(0, 3) | data_flip(0, 40);
    double_cw1 = data_flip(1, 0) | check_flip(1, 5);
    double_cw2 = data_flip(2, 63) | data_flip(2, 62);
    double_cw3 = check_flip(3, 0) | check_flip(3, 7);

    ecc_case(0, CMD_MASKED, block_address(4, 1, 'h600, 0), data_flip(1, 17), 32'h0000_00F0, -1, 0,
             STATUS_CORRECTED, "single error under a masked write");
    ecc_case(1, CMD_ADD, block_address(5, 1, 'h600, 1), check_flip(2, 3), '0, -1, 1, STATUS_CORRECTED,
             "single check-bit error under an add");
    ecc_case(2, CMD_BITWRITE, block_address(6, 1, 'h600, 2), data_flip(3, 63), '0, -1, 0, STATUS_CORRECTED,
             "single error under a bit-write");
    ecc_case(3, CMD_MASKED, block_address(7, 1, 'h600, 3), double_cw0, 32'hFFFF_FF00, -1, 0, STATUS_UNCORRECT,
             "double error under a masked write that leaves word 0");
    ecc_case(0, CMD_MASKED, block_address(0, 1, 'h600, 4), double_cw0, 32'h0000_00FF, -1, 0, STATUS_OK,
             "double error in the word a masked write covers");
    ecc_case(1, CMD_BITWRITE, block_address(1, 1, 'h600, 5), double_cw3, '0, 3, 0, STATUS_OK,
             "double error in the word a bit-write covers");
    ecc_case(2, CMD_BITWRITE, block_address(2, 1, 'h600, 6), double_cw3, '0, 2, 0, STATUS_UNCORRECT,
             "double error beside the word a bit-write covers");
    ecc_case(3, CMD_ADD, block_address(3, 1, 'h600, 7), double_cw2, '0, -1, 1, STATUS_UNCORRECT,
             "double error under an add to its word");
    ecc_case(0, CMD_ADD, block_address(4, 1, 'h600, 8), double_cw2, '0, -1, 0, STATUS_UNCORRECT,
             "double error under an add to the other half");
    ecc_case(1, CMD_WRITE, block_address(5, 1, 'h600, 9), double_cw1, '0, -1, 0, STATUS_OK,
             "double error under a full write");
    ecc_case(2, CMD_MASKED, block_address(6, 1, 'h600, 10), double_cw1 | data_flip(0, 9), 32'h0000_FF00, -1, 0,
             STATUS_CORRECTED, "double error covered, single error beside it");
    ecc_case(3, CMD_READ, block_address(7, 1, 'h600, 11), data_flip(2, 30), '0, -1, 0, STATUS_CORRECTED,
             "single error under a read");
    ecc_case(0, CMD_READ, block_address(0, 1, 'h600, 12), double_cw3, '0, -1, 0, STATUS_UNCORRECT,
             "double error under a read");

    // a stuck lane on vault 3 and stored single errors, read at the peak rate from two links
    model.stuck_bit[3] = 72 + 17;
    for (int column = 0; column < 16; column++) begin
      for (int bank = 0; bank < 2; bank++) begin
        address = block_address(3, bank, 'h610, column);
        void'(issue(bank, CMD_WRITE, address));
      end
    end
    wait_quiet();
    for (int column = 0; column < 16; column++) begin
      for (int bank = 0; bank < 2; bank++) begin
        address = block_address(3, bank, 'h610, column);
        inject(3, address[27:3], data_flip(0, column) | data_flip(2, 2 * column + bank) | check_flip(3, bank));
      end
    end
    for (int i = 0; i < 120; i++) begin
      for (int link = 0; link < 2; link++) begin
        address = block_address(3, link, 'h610, i % 16);
        void'(issue(link, (i % 5 == 4) ? CMD_ADD : CMD_READ, address));
      end
    end
    wait_quiet();
    read_all_counters();

    // stuck lane on top of a stored single error makes a double one
    address = block_address(3, 2, 'h611, 5);
    void'(issue(2, CMD_WRITE, address));
    wait_quiet();
    inject(3, address[27:3], data_flip(1, 44));
    r = make(2, CMD_MASKED, address);
    r.byte_mask = 32'h0000_00FF;
    model.issue(r);
    wait_quiet();
    expect_status(r, STATUS_UNCORRECT, "stuck lane and stored error in one codeword");
    for (int i = 0; i < 3; i++) begin
      void'(issue(2, CMD_READ, address));
      wait_quiet();
    end
    model.stuck_bit[3] = -1;
    void'(issue(2, CMD_READ, address));
    void'(issue(2, CMD_WRITE, address));
    void'(issue(2, CMD_READ, address));
    wait_quiet();
    read_all_counters();

    // Every vault's counters past 1024, uncorrectable codewords on one lane and corrected ones on the
    // other. Columns 0 to 2 count two of each and column 3 one, and the counters are read at two
    // neighbouring values, because a counter that is wrong only at odd steps can be right at even ones.
    for (int vault = 0; vault < 8; vault++) begin
      for (int column = 0; column < 4; column++) begin
        void'(issue(vault % 4, CMD_WRITE, block_address(vault, 9, 'h620, column)));
      end
    end
    wait_quiet();
    for (int vault = 0; vault < 8; vault++) begin
      int lane;
      beat_t flips;
      lane = vault % 2;
      for (int column = 0; column < 4; column++) begin
        address = block_address(vault, 9, 'h620, column);
        flips = data_flip(lane, column) | check_flip(lane, 1 + column) | data_flip(1 - lane, 7 * column);
        if (column < 3) begin
          flips |= data_flip(lane + 2, 60 - column) | data_flip(lane + 2, 2 + column) | check_flip(3 - lane, column);
        end
        inject(vault, address[27:3], flips);
      end
    end
    for (int i = 0; i < 620; i++) begin
      for (int vault = 0; vault < 8; vault++) begin
        void'(issue((vault + i) % 4, (i % 2 == 0) ? CMD_READ : CMD_ADD, block_address(vault, 9, 'h620, i % 4)));
      end
    end
    wait_quiet();
    read_all_counters();
    for (int vault = 0; vault < 8; vault++) begin
      void'(issue(vault % 4, CMD_READ, block_address(vault, 9, 'h620, 3)));
    end
    wait_quiet();
    read_all_counters();
  endtask

  // A new interval may take effect only from the next refresh on.
  task automatic wait_refresh(input int vault, input int limit);
    int start;
    start = model.refresh_count[vault];
    for (int waited = 0; waited < limit && model.refresh_count[vault] == start; waited++) begin
      @(posedge clk_core);
    end
  endtask

  task automatic refresh_window(input int vault, input int length, output int count, output longint minimum_gap);
    int start;
    wait_refresh(vault, 4400);
    start = model.refresh_count[vault];
    model.refresh_min_gap[vault] = 64'h7FFF_FFFF;
    cycles(length);
    count = model.refresh_count[vault] - start;
    minimum_gap = model.refresh_min_gap[vault];
  endtask

  // Refreshes of an idle vault lie one interval apart, give or take the clk_d4 cycle that a command
  // waits for, and a run of them spans exactly that many intervals within the same margin. The first
  // one is taken 64 cycles or more into the idle stretch, so no drain has delayed it.
  task automatic refresh_spacing(input int vault, input int expected, input int gaps, input string what);
    longint idle_from;
    longint first;
    longint previous;
    longint gap;
    idle_from = model.cycle;
    wait_refresh(vault, 4400);
    if (model.cycle - idle_from < 64) begin
      wait_refresh(vault, 4400);
    end
    first = model.refresh_last_cycle[vault];
    previous = first;
    for (int i = 0; i < gaps; i++) begin
      wait_refresh(vault, expected + 400);
      gap = model.refresh_last_cycle[vault] - previous;
      previous = model.refresh_last_cycle[vault];
      if (verbose) begin
        $display("%0.3f ns vault %0d: refresh %0d cycles after the last, interval %0d", $realtime, vault, gap,
                 expected);
      end
      if (gap < longint'(expected) - 3 || gap > longint'(expected) + 3) begin
        model.fail($sformatf("%s: vault %0d refreshed %0d cycles apart, the interval is %0d", what, vault, gap,
                             expected));
      end
    end
    gap = previous - first;
    if (gap < longint'(gaps * expected) - 3 || gap > longint'(gaps * expected) + 3) begin
      model.fail($sformatf("%s: vault %0d made %0d refreshes in %0d cycles, the interval is %0d", what, vault, gaps,
                           gap, expected));
    end
  endtask

  task automatic refresh_spacing_all(input int expected [8], input int gaps, input string what);
    fork
      refresh_spacing(0, expected[0], gaps, what);
      refresh_spacing(1, expected[1], gaps, what);
      refresh_spacing(2, expected[2], gaps, what);
      refresh_spacing(3, expected[3], gaps, what);
      refresh_spacing(4, expected[4], gaps, what);
      refresh_spacing(5, expected[5], gaps, what);
      refresh_spacing(6, expected[6], gaps, what);
      refresh_spacing(7, expected[7], gaps, what);
    join
  endtask

  // Register reads and writes, frames that pass through, and counters read while they count.
  task automatic test_ring();
    logic [15:0] value;
    ring_frame frames [$];
    request held [$];
    int unsigned addresses [9];
    int first_interval [8];
    int written_interval [8];
    int second_interval [8];
    logic [3:0] mix [4];
    bit stop;
    addresses = '{0, 1, 2, 3, 4, 5, 6, 32, 255};
    set_traffic(100, 0);

    // reset values, unused addresses, frames that no node takes and replies that pass
    for (int hops = 0; hops <= 8; hops++) begin
      foreach (addresses[i]) begin
        frames.push_back(ring_post(RING_READ, hops, addresses[i], 16'h0000));
      end
    end
    for (int hops = 9; hops <= 15; hops++) begin
      frames.push_back(ring_post(RING_READ, hops, 1, 16'h1230 + 16'(hops)));
      frames.push_back(ring_post(RING_WRITE, hops, 0, 16'h0000));
    end
    frames.push_back(ring_post(RING_REPLY, 3, 1, 16'hBEEF));
    frames.push_back(ring_post(RING_REPLY, 12, 0, 16'h0F0F));

    // reserved kind 0 passes every node unchanged, even at hops 0
    for (int hops = 0; hops <= 8; hops++) begin
      frames.push_back(ring_post(2'd0, hops, 4, 16'h5A00 + 16'(hops)));
    end

    // two quick writes, read back at once
    frames.push_back(ring_post(RING_WRITE, 3, 1, 16'd1000));
    frames.push_back(ring_post(RING_WRITE, 4, 1, 16'd2000));
    frames.push_back(ring_post(RING_READ, 3, 1, 16'h0000));
    frames.push_back(ring_post(RING_READ, 4, 1, 16'h0000));

    // read-only and unused registers keep their values
    frames.push_back(ring_post(RING_WRITE, 2, 2, 16'h5555));
    frames.push_back(ring_post(RING_WRITE, 2, 5, 16'hAAAA));
    frames.push_back(ring_post(RING_WRITE, 0, 1, 16'h7777));
    frames.push_back(ring_post(RING_WRITE, 0, 9, 16'h0001));
    frames.push_back(ring_post(RING_READ, 2, 2, 16'h0000));
    frames.push_back(ring_post(RING_READ, 2, 5, 16'h0000));
    frames.push_back(ring_post(RING_READ, 0, 1, 16'h0000));
    frames.push_back(ring_post(RING_READ, 0, 9, 16'h0000));
    foreach (frames[i]) begin
      ring_wait(frames[i]);
    end
    ring_write(3, 1, 16'd3900);
    ring_write(4, 1, 16'd3900);

    // a disabled link takes nothing
    ring_write(0, 0, 16'h000B);
    ring_settle();
    for (int i = 0; i < 5; i++) begin
      held.push_back(issue(2, CMD_READ, block_address(1, 2, 'h800, i)));
      void'(issue(0, CMD_READ, block_address(1, 0, 'h800, i)));
    end
    for (int i = 0; i < 200; i++) begin
      @(posedge clk_core);
      if (link_rx_ready[2] !== 1'b0) begin
        model.fail("link 2 is ready while LINK_ENABLE disables it");
        break;
      end
    end
    foreach (held[i]) begin
      if (held[i].header_sent) begin
        model.fail("a disabled link took a request");
      end
    end
    ring_write(0, 0, 16'h000F);
    wait_quiet();

    // row chaining off: one operation for each activate
    ring_write(5, 0, 16'h0002);
    ring_settle();
    cycles(60);
    model.chaining_off[4] = 1;
    for (int i = 0; i < 60; i++) begin
      void'(issue(i % 2, random_command(30), block_address(4, i % 2, 'h810, i % 16)));
    end
    wait_quiet();
    model.chaining_off[4] = 0;
    ring_write(5, 0, 16'h0003);

    // short intervals on every vault, odd and even, with bit 2 set and clear
    first_interval = '{101, 115, 125, 139, 148, 161, 173, 184};
    for (int vault = 0; vault < 8; vault++) begin
      ring_write(vault + 1, 1, 16'(first_interval[vault]));
    end
    ring_settle();
    refresh_spacing_all(first_interval, 4, "short interval");

    // Row hits on all sixteen banks of one vault at a time stay queued across many refreshes, and
    // every open row must be activated again after the precharge all ahead of each refresh.
    mix = '{CMD_READ, CMD_WRITE, CMD_ADD, CMD_MASKED};
    for (int vault = 0; vault < 8; vault++) begin
      for (int i = 0; i < 48; i++) begin
        for (int link = 0; link < 4; link++) begin
          void'(issue(link, mix[(i + link + vault) % 4], block_address(vault, (i + 4 * link) % 16, 'hC00 + vault,
                                                                         (i / 16 + link) % 16)));
        end
      end
    end
    wait_quiet();

    // intervals under 64 act as 64
    written_interval = '{10, 63, 0, 64, 65, 121, 205, 200};
    for (int vault = 0; vault < 8; vault++) begin
      ring_write(vault + 1, 1, 16'(written_interval[vault]));
      second_interval[vault] = (written_interval[vault] < 64) ? 64 : written_interval[vault];
    end
    ring_settle();
    refresh_spacing_all(second_interval, 4, "interval written after a short one");

    // refresh disabled
    ring_write(6, 0, 16'h0001);
    ring_settle();
    cycles(300);
    model.refresh_off[5] = 1;
    cycles(1200);
    model.refresh_off[5] = 0;
    ring_write(6, 0, 16'h0003);
    for (int vault = 0; vault < 8; vault++) begin
      ring_write(vault + 1, 1, 16'd3900);
    end

    // counters read while they count
    model.stuck_bit[7] = 5;
    for (int i = 0; i < 150; i++) begin
      void'(issue(2, CMD_READ, block_address(7, 0, 'h820, i % 16)));
      void'(issue(3, (i % 3 == 0) ? CMD_ADD : CMD_READ, block_address(7, 1, 'h820, i % 16)));
    end
    for (int i = 0; i < 60; i++) begin
      void'(issue(1, 4'(5 + i % 11), block_address(0, 0, 0, 0)));
    end
    model.rx_gap_percent[1] = 60;
    stop = 0;
    fork
      begin
        wait_quiet();
        stop = 1;
      end
      begin
        while (!stop) begin
          ring_read(8, 2 + model.rng.below(4), value);
          ring_read(0, 2, value);
        end
      end
    join
    model.stuck_bit[7] = -1;
    read_all_counters();
  endtask

  // background traffic for the reset runs: a few requests open at a time on every link
  task automatic background_traffic();
    while (!background_stop) begin
      tick();
      for (int link = 0; link < 4; link++) begin
        if (model.send_queue[link].size() < 2 && model.open_count[link] < 12) begin
          logic [3:0] command;
          command = random_command(30);
          void'(issue(link, command, pool[model.rng.below(16)]));
        end
      end
    end
  endtask

  function automatic void make_pool();
    for (int i = 0; i < 16; i++) begin
      pool[i] = block_address(i % 8, i / 8, 'h900, i % 3);
    end
    pool[15] = {pool[0][27:3] ^ 25'h000_0081, pool[0][2:0]};
  endfunction

  // The core reset alone in mid-traffic, at its minimum length in each divider phase.
  task automatic test_reset_core();
    logic [15:0] value;
    make_pool();
    set_traffic(80, 0);
    ring_write(3, 1, 16'd2500);
    ring_settle();
    model.stuck_bit[1] = 200;
    for (int phase = 0; phase < 4; phase++) begin
      realtime length;
      background_stop = 0;
      fork
        background_traffic();
        begin
          cycles(150 + model.rng.below(200));
          align_to_phase(0, phase);
          #(real'(model.rng.below(1000)) / 1000.0 * period_ns);
          length = 8.0 * period_ns;
          if (phase % 2 == 1) begin
            length += real'(model.rng.below(10000)) / 1000.0 * period_ns;
          end
          fork
            core_reset(length);
            begin
              cycles(4);
              for (int link = 0; link < 4; link++) begin
                void'(issue(link, CMD_READ, pool[link]));
              end
            end
          join
          wait_links_ready(300);
          first_cycle_check("core reset");
          cycles(200);
          background_stop = 1;
        end
      join
      wait_quiet();
      ring_read(3, 1, value);
      read_all_counters();
      for (int i = 0; i < 32; i++) begin
        void'(issue(i % 4, random_command(30), pool[i % 16]));
      end
      wait_quiet();
    end
    model.stuck_bit[1] = -1;

    // A core reset while an add owns a lock entry and others wait for it. Adds to that block and to
    // a colliding one wait for the first ready cycle after it.
    for (int round = 0; round < 4; round++) begin
      logic [27:0] owned;
      logic [27:0] colliding;
      owned = block_address(5, round, 'h910, 2 * round);
      colliding = {owned[27:3] ^ 25'h000_0081, owned[2:0]};
      add_stream(0, owned, 6);
      add_stream(1, owned, 6);
      void'(issue(2, CMD_ADD, colliding));
      while (model.send_queue[0].size() + model.send_queue[1].size() != 0 || model.agent_holding[0] ||
             model.agent_holding[1]) begin
        @(posedge clk_core);
      end
      cycles(4 + 9 * round + model.rng.below(8));
      #(real'(model.rng.below(1000)) / 1000.0 * period_ns);
      fork
        core_reset(8.0 * period_ns + real'(round / 2) * real'(model.rng.below(5000)) / 1000.0 * period_ns);
        begin
          cycles(4);
          void'(issue(0, CMD_ADD, owned));
          void'(issue(1, CMD_ADD, colliding));
          void'(issue(2, CMD_ADD, owned));
          void'(issue(3, CMD_ADD, colliding));
        end
      join
      wait_links_ready(300);
      first_cycle_check("core reset with a lock entry owned");
      wait_quiet();
      void'(issue(2, CMD_READ, owned));
      void'(issue(3, CMD_READ, colliding));
      wait_quiet();
    end
    reset_with_ports_open();
    test_mode_check();
  endtask

  // A core reset that falls just after an edge at which every link is ready for a request and offers a
  // response flit. The link agents check that both are low from the second edge on.
  task automatic reset_with_ports_open();
    for (int round = 0; round < 4; round++) begin
      bit open;
      background_stop = 0;
      set_traffic(100, 0);
      for (int link = 0; link < 4; link++) begin
        model.tx_ready_percent[link] = 0;
      end
      fork
        background_traffic();
        begin
          cycles(20);
          open = 0;
          for (int waited = 0; waited < 300 && !open; waited++) begin
            @(posedge clk_core);
            #((0.05 + 0.1 * real'(round)) * period_ns);
            open = 1;
            for (int link = 0; link < 4; link++) begin
              if (link_rx_ready[link] !== 1'b1 || link_tx_valid[link] !== 1'b1) begin
                open = 0;
              end
            end
          end
          if (!open) begin
            model.fail("no clk_core edge found with every link ready and offering a response");
          end
          core_reset(8.0 * period_ns + real'(round % 2) * real'(model.rng.below(4000)) / 1000.0 * period_ns);
          set_traffic(100, 0);
          wait_links_ready(300);
          cycles(50);
          background_stop = 1;
        end
      join
      wait_quiet();
    end
  endtask

  // Scan test mode runs the divided clocks at the clk_core rate; a core reset brings the block back.
  task automatic test_mode_check();
    longint edges [8];
    wait_quiet();
    model.clock_checks_off = 1;
    test_mode = 1'b1;
    cycles(8);
    for (int vault = 0; vault < 8; vault++) begin
      edges[vault] = d2_edges[vault];
    end
    cycles(32);
    for (int vault = 0; vault < 8; vault++) begin
      if (d2_edges[vault] - edges[vault] < 31) begin
        model.fail($sformatf("vault %0d clk_d2 made %0d edges in 32 test-mode cycles", vault,
                             d2_edges[vault] - edges[vault]));
      end
    end
    #(0.3 * period_ns);
    test_mode = 1'b0;
    rst_core_n = 1'b0;
    model.core_reset_fall();
    cycles(16);
    rst_core_n = 1'b1;
    model.core_reset_rise();
    wait_links_ready(300);
    cycles(100);
    model.clock_checks_off = 0;
    for (int vault = 0; vault < 8; vault++) begin
      void'(issue(vault % 4, CMD_ADD, block_address(vault, 7, 'hA00, vault)));
      void'(issue(vault % 4, CMD_READ, block_address(vault, 7, 'hA00, vault)));
    end
    wait_quiet();
  endtask

  // The ring reset alone, both resets together in each divider phase, and resets while a register
  // write crosses into clk_core.
  task automatic test_reset_ring();
    logic [15:0] value;
    ring_frame first;
    ring_frame frame;
    longint release_edge;
    int count;
    longint gap;
    make_pool();
    set_traffic(90, 0);
    model.stuck_bit[3] = 100;

    // ring reset alone, link traffic and counters carry on
    for (int round = 0; round < 4; round++) begin
      background_stop = 0;
      fork
        background_traffic();
        begin
          ring_write(0, 0, 16'h000E);
          ring_write(4, 1, 16'd200);
          for (int i = 0; i < 4; i++) begin
            void'(ring_post(RING_READ, 4, 2 + i, 16'h0000));
          end
          while (model.ring_queue.size() != 0) begin
            @(negedge clk_ring);
          end
          repeat (model.rng.below(8)) @(posedge clk_ring);
          #(real'(model.rng.below(1000)) / 100.0);
          fork
            ring_reset((round < 2) ? 4.0 * 2.0 * RING_HALF_PERIOD :
                       (4.0 + real'(model.rng.below(6000)) / 1000.0) * 2.0 * RING_HALF_PERIOD);
            begin
              #(1.0);
              first = ring_post(RING_READ, 4, 1, 16'h0000);
            end
          join
          release_edge = ring_edges;
          ring_wait(first);
          if (first.lost || first.input_edge != release_edge + 5) begin
            model.fail($sformatf("the first frame after a ring reset went in at edge %0d, the fifth is %0d",
                                 first.input_edge, release_edge + 5));
          end
          wait_link_takes(0, 300);
          ring_read(0, 0, value);
          cycles(100);
          background_stop = 1;
        end
      join
      wait_quiet();
      read_all_counters();
    end

    // both resets at their minimum length, in each divider phase
    for (int phase = 0; phase < 4; phase++) begin
      background_stop = 0;
      fork
        background_traffic();
        begin
          cycles(100 + model.rng.below(100));
          align_to_phase(0, phase);
          #(real'(model.rng.below(1000)) / 1000.0 * period_ns);
          fork
            core_reset(8.0 * period_ns);
            begin
              #(real'(model.rng.below(6000)) / 1000.0 * period_ns);
              ring_reset(4.0 * 2.0 * RING_HALF_PERIOD);
            end
            begin
              cycles(4);
              for (int link = 0; link < 4; link++) begin
                void'(issue(link, CMD_READ, pool[4 + link]));
              end
            end
          join
          wait_links_ready(300);
          first_cycle_check("both resets");
          ring_read(1, 1, value);
          cycles(100);
          background_stop = 1;
        end
      join
      wait_quiet();
      read_all_counters();
    end
    model.stuck_bit[3] = -1;

    // a core reset while a REFRESH_INTERVAL write crosses to clk_core: the core still takes it
    for (int delay = 0; delay < 4; delay++) begin
      frame = ring_post(RING_WRITE, 2, 1, 16'(300 + delay));
      while (frame.input_edge == 0) begin
        @(negedge clk_ring);
      end
      repeat (2 + delay) @(posedge clk_ring);
      core_reset(8.0 * period_ns);
      wait_links_ready(300);
      cycles(400);
      refresh_window(1, 1300, count, gap);
      if (count < 3 || gap < 296) begin
        model.fail($sformatf("REFRESH_INTERVAL %0d written across a core reset: %0d refreshes, least gap %0d",
                             300 + delay, count, gap));
      end
    end

    // a ring reset while the write crosses: the core goes back to the reset value
    for (int delay = 0; delay < 3; delay++) begin
      frame = ring_post(RING_WRITE, 2, 1, 16'd150);
      while (frame.input_edge == 0) begin
        @(negedge clk_ring);
      end
      repeat (1 + delay) @(posedge clk_ring);
      ring_reset(4.0 * 2.0 * RING_HALF_PERIOD);
      cycles(300);
      refresh_window(1, 1200, count, gap);
      if (count > 1) begin
        model.fail($sformatf("after a ring reset vault 0 still refreshes at the interval written before it: %0d",
                             count));
      end
    end
    ring_read(2, 1, value);
  endtask

  // operations retired per 1000 cycles, from the vault's first to its last retire in the window
  function automatic real retire_rate(input int vault, input string what);
    real rate;
    rate = 1000.0 * real'(model.retired[vault] - 1) / real'(model.last_retire[vault] - model.first_retire[vault]);
    $display("vault %0d: %0d %s retired in %0d cycles, %0.1f per 1000 cycles", vault, model.retired[vault], what,
             model.last_retire[vault] - model.first_retire[vault], rate);
    return rate;
  endfunction

  // steady-state measure
  localparam int WARM_UP_CYCLES = 800;
  localparam int WINDOW_CYCLES = 3000;

  bit feed_stop = 0;

  // Keeps a link's queue topped up with row hits into one vault, kinds in random order. The link
  // takes its own banks (from first_bank, banks of them) of one row, so every block it touches has a
  // lock entry of its own and is revisited only after all the others.
  task automatic feed(input int link, input int vault, input int first_bank, input int banks,
                      input logic [3:0] kinds [$]);
    int next;
    next = 0;
    while (!feed_stop) begin
      if (model.send_queue[link].size() < 4) begin
        void'(issue(link, kinds[model.rng.below(kinds.size())],
                    block_address(vault, first_bank + next % banks, 'h700, (next / banks) % 16)));
        next++;
      end else begin
        tick();
      end
    end
  endtask

  // Operations that each vault retires in a window after the warm-up, per 1000 cycles. Link l feeds
  // vault targets[l] from banks first_bank[l] to first_bank[l] + banks - 1. A response that comes a
  // cycle early or late can fall on either side of the window's edges, which moves the count by one
  // (a third of an operation per 1000 cycles), so the rate is rounded to whole operations.
  task automatic measure(input int targets [4], input int first_bank [4], input int banks, input logic [3:0] kinds [$],
                         output int rate [8]);
    feed_stop = 0;
    fork
      feed(0, targets[0], first_bank[0], banks, kinds);
      feed(1, targets[1], first_bank[1], banks, kinds);
      feed(2, targets[2], first_bank[2], banks, kinds);
      feed(3, targets[3], first_bank[3], banks, kinds);
      begin
        cycles(WARM_UP_CYCLES);
        tick();
        for (int vault = 0; vault < 8; vault++) begin
          model.retired[vault] = 0;
        end
        model.measuring = 1;
        cycles(WINDOW_CYCLES);
        tick();
        model.measuring = 0;
        feed_stop = 1;
      end
    join
    wait_quiet();
    for (int vault = 0; vault < 8; vault++) begin
      rate[vault] = int'(1000.0 * real'(model.retired[vault]) / real'(WINDOW_CYCLES));
    end
  endtask

  // Refresh closes every row, so it is off while the row-hit rates are measured.
  task automatic refresh_all(input bit enable);
    if (!enable) begin
      for (int vault = 0; vault < 8; vault++) begin
        ring_write(vault + 1, 0, 16'h0001);
      end
      ring_settle();
      cycles(300);
    end
    for (int vault = 0; vault < 8; vault++) begin
      model.refresh_off[vault] = !enable;
    end
    if (enable) begin
      for (int vault = 0; vault < 8; vault++) begin
        ring_write(vault + 1, 0, 16'h0003);
      end
    end
  endtask

  // The sustained workload: reads, full writes, masked writes and dual adds on row hits, in random
  // order on each link, two links into each vault of a pair, the pairs in turn through all eight.
  // Then the rates that the response path must carry: writes of three kinds from all four links into
  // one vault, and plain reads from two links into each of two vaults, which the four response credits
  // of a lane hold to one flit in six cycles in columns 0 and 1 and in seven in columns 2 and 3.
  task automatic test_workload();
    int pairs [4][2];
    int targets [4];
    int first_bank [4];
    int rate [8];
    int slowest;
    int slowest_vault;
    real slowest_bitwrite;
    logic [3:0] mix [$];
    logic [3:0] writes [$];
    logic [3:0] reads [$];
    pairs = '{'{0, 4}, '{1, 5}, '{2, 6}, '{3, 7}};
    mix = '{CMD_READ, CMD_WRITE, CMD_MASKED, CMD_ADD};
    writes = '{CMD_WRITE, CMD_MASKED, CMD_ADD};
    reads = '{CMD_READ};
    set_traffic(100, 0);
    refresh_all(0);

    slowest = 1000;
    slowest_vault = 0;
    first_bank = '{0, 4, 0, 4};
    for (int pair = 0; pair < 4; pair++) begin
      targets = '{pairs[pair][0], pairs[pair][0], pairs[pair][1], pairs[pair][1]};
      measure(targets, first_bank, 4, mix, rate);
      for (int side = 0; side < 2; side++) begin
        int vault;
        vault = pairs[pair][side];
        $display("vault %0d: %0d operations of the mix in %0d cycles, %0d per 1000 cycles", vault,
                 model.retired[vault], WINDOW_CYCLES, rate[vault]);
        if (rate[vault] < slowest) begin
          slowest = rate[vault];
          slowest_vault = vault;
        end
      end
    end
    $display("FIGURE vault_ops_per_kcycle %0d", slowest);
    if (slowest < 500) begin
      model.fail($sformatf("vault %0d retired %0d operations of the mix per 1000 cycles, the target is 500",
                           slowest_vault, slowest));
    end

    targets = '{6, 6, 6, 6};
    first_bank = '{0, 2, 4, 6};
    measure(targets, first_bank, 2, writes, rate);
    $display("vault 6: %0d writes from four links in %0d cycles, %0d per 1000 cycles", model.retired[6],
             WINDOW_CYCLES, rate[6]);
    if (rate[6] < 500) begin
      model.fail($sformatf("vault 6 retired %0d writes from four links per 1000 cycles, the target is 500", rate[6]));
    end

    targets = '{1, 1, 6, 6};
    first_bank = '{0, 4, 0, 4};
    measure(targets, first_bank, 4, reads, rate);
    foreach (targets[link]) begin
      int vault;
      int floor;
      vault = targets[link];
      floor = (vault % 4 < 2) ? 440 : 377;
      if (link % 2 == 0) begin
        $display("vault %0d: %0d plain reads in %0d cycles, %0d per 1000 cycles", vault, model.retired[vault],
                 WINDOW_CYCLES, rate[vault]);
        if (rate[vault] < floor) begin
          model.fail($sformatf("vault %0d retired %0d plain reads per 1000 cycles, the response credits allow %0d",
                               vault, rate[vault], floor));
        end
      end
    end
    refresh_all(1);

    slowest_bitwrite = 1.0e9;
    for (int vault = 0; vault < 8; vault++) begin
      model.retired[vault] = 0;
    end
    model.measuring = 1;
    for (int i = 0; i < 50; i++) begin
      for (int link = 0; link < 4; link++) begin
        void'(issue(link, CMD_BITWRITE, block_address((link < 2) ? 3 : 7, link % 2, 'h701, i % 16)));
      end
    end
    wait_quiet();
    model.measuring = 0;
    for (int side = 0; side < 2; side++) begin
      int vault;
      real rate_bitwrite;
      vault = (side == 0) ? 3 : 7;
      rate_bitwrite = retire_rate(vault, "bit-writes");
      if (rate_bitwrite < slowest_bitwrite) begin
        slowest_bitwrite = rate_bitwrite;
      end
    end
    $display("FIGURE bitwrite_ops_per_kcycle %0.1f", slowest_bitwrite);
    if (slowest_bitwrite < 250.0) begin
      model.note($sformatf("slowest vault retired %0.1f bit-writes per 1000 cycles, the target is 250",
                           slowest_bitwrite));
    end
  endtask

  // Random traffic: every kind, conflicts, collisions, reserved commands and back-pressure.
  task automatic test_random();
    logic [27:0] choices [48];
    logic [15:0] value;
    bit stop;
    for (int vault = 0; vault < 8; vault++) begin
      logic [27:0] base;
      int bank;
      int row;
      bank = model.rng.below(16);
      row = model.rng.below(131072);
      base = block_address(vault, bank, row, model.rng.below(16));
      choices[6 * vault] = base;
      choices[6 * vault + 1] = {base[27:3] ^ 25'h000_0081, base[2:0]};
      choices[6 * vault + 2] = {base[27:3] ^ 25'h000_4001, base[2:0]};
      choices[6 * vault + 3] = {base[27:7], base[6:3] ^ 4'h1, base[2:0]};
      choices[6 * vault + 4] = {base[27:7], base[6:3] ^ 4'h2, base[2:0]};
      choices[6 * vault + 5] = {base[27:11] ^ 17'h1, base[10:0]};
    end
    for (int link = 0; link < 4; link++) begin
      model.tx_ready_percent[link] = 50 + model.rng.below(51);
      model.rx_gap_percent[link] = model.rng.below(30);
    end
    for (int i = 0; i < 1200; i++) begin
      logic [27:0] address;
      logic [3:0] command;
      address = model.rng.percent(70) ? choices[model.rng.below(48)] : 28'(model.rng.next64());
      command = model.rng.percent(2) ? 4'(5 + model.rng.below(11)) : random_command(30);
      void'(issue(model.rng.below(4), command, address));
    end
    stop = 0;
    fork
      begin
        wait_quiet();
        stop = 1;
      end
      begin
        while (!stop) begin
          int hops;
          hops = model.rng.below(9);
          ring_read(hops, model.rng.below(7), value);
        end
      end
    join
    read_all_counters();
  endtask

  // run
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    verbose = $test$plusargs("verbose");
    model = new(64'(seed) * 64'h2545_F491_4F6C_DD1D + 64'd1);
    model.verbose = verbose;
    model.core_period = period_ns;
    model.ring_period = 2.0 * RING_HALF_PERIOD;
    $display("honeybee_tb: test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns);
    start_up();
    case (test_name)
      "directed":     test_directed();
      "conflicts":    test_conflicts();
      "full":         test_full();
      "backpressure": test_backpressure();
      "wake":         test_wake();
      "ecc":          test_ecc();
      "ring":         test_ring();
      "reset_core":   test_reset_core();
      "reset_ring":   test_reset_ring();
      "workload":     test_workload();
      "random":       test_random();
      default:        model.fail($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet();
    repeat (30) @(posedge clk_ring);
    model.final_checks();
    $display("%0d requests, %0d responses, %0d DRAM reads, %0d DRAM writes, %0d notes", model.sent_count,
             model.response_count, model.dram_reads, model.dram_writes, model.notes);
    $display("FIGURE cycles %0d", model.cycle);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", model.errors);
      $error("%0d errors", model.errors);
    end
    $finish;
  end

endmodule
