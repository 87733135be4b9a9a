// Four-state run of the top netlist from a random start: outputs known, TSV ports idle after reset
`timescale 1ns / 1ps

module tb;

  localparam int CORE_RESET_CYCLES = 8;
  // shortest first core reset after power-up, in rising clk_core edges with rst_core_n low
  localparam int FIRST_RESET_EDGES = 9;
  localparam time RING_RESET_TIME = 40ns;
  // A vault's core reset ends about 20 clk_core cycles after rst_core_n rises
  // (17 or 18 after the top's), so the outputs are checked from cycle 24 on.
  localparam int KNOWN_FROM = 24;
  localparam int RESET_GAP = 100;
  localparam int LATER_RESETS = 4;
  localparam int REPORTED_ERRORS = 10;

  // Functional clocks, asynchronous to each other
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;

  always #0.5ns clk_core = ~clk_core;

  initial begin
    #0.3ns;
    forever #5ns clk_ring = ~clk_ring;
  end

  logic rst_core_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic [3:0][127:0] link_rx_data;
  logic [7:0][287:0] tsv_rd_data;
  logic [15:0]       ring_in_data;
  logic [7:0]        scan_in;

  logic [3:0]        link_rx_ready;
  logic [3:0]        link_tx_valid;
  logic [7:0]        tsv_clk_d2;
  logic [7:0]        tsv_clk_d4;
  logic [7:0]        tsv_wr_valid;
  logic [7:0][127:0] tsv_cmd;
  logic              ring_out_valid;

  honeybee u_honeybee (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (scan_in),
    .scan_out       (),
    .link0_rx_valid (1'b0),
    .link0_rx_ready (link_rx_ready[0]),
    .link0_rx_data  (link_rx_data[0]),
    .link0_tx_valid (link_tx_valid[0]),
    .link0_tx_ready (1'b1),
    .link0_tx_data  (),
    .link1_rx_valid (1'b0),
    .link1_rx_ready (link_rx_ready[1]),
    .link1_rx_data  (link_rx_data[1]),
    .link1_tx_valid (link_tx_valid[1]),
    .link1_tx_ready (1'b1),
    .link1_tx_data  (),
    .link2_rx_valid (1'b0),
    .link2_rx_ready (link_rx_ready[2]),
    .link2_rx_data  (link_rx_data[2]),
    .link2_tx_valid (link_tx_valid[2]),
    .link2_tx_ready (1'b1),
    .link2_tx_data  (),
    .link3_rx_valid (1'b0),
    .link3_rx_ready (link_rx_ready[3]),
    .link3_rx_data  (link_rx_data[3]),
    .link3_tx_valid (link_tx_valid[3]),
    .link3_tx_ready (1'b1),
    .link3_tx_data  (),
    .tsv0_clk_d2    (tsv_clk_d2[0]),
    .tsv0_clk_d4    (tsv_clk_d4[0]),
    .tsv0_rd_valid  (1'b0),
    .tsv0_rd_data   (tsv_rd_data[0]),
    .tsv0_wr_valid  (tsv_wr_valid[0]),
    .tsv0_wr_data   (),
    .tsv0_cmd       (tsv_cmd[0]),
    .tsv1_clk_d2    (tsv_clk_d2[1]),
    .tsv1_clk_d4    (tsv_clk_d4[1]),
    .tsv1_rd_valid  (1'b0),
    .tsv1_rd_data   (tsv_rd_data[1]),
    .tsv1_wr_valid  (tsv_wr_valid[1]),
    .tsv1_wr_data   (),
    .tsv1_cmd       (tsv_cmd[1]),
    .tsv2_clk_d2    (tsv_clk_d2[2]),
    .tsv2_clk_d4    (tsv_clk_d4[2]),
    .tsv2_rd_valid  (1'b0),
    .tsv2_rd_data   (tsv_rd_data[2]),
    .tsv2_wr_valid  (tsv_wr_valid[2]),
    .tsv2_wr_data   (),
    .tsv2_cmd       (tsv_cmd[2]),
    .tsv3_clk_d2    (tsv_clk_d2[3]),
    .tsv3_clk_d4    (tsv_clk_d4[3]),
    .tsv3_rd_valid  (1'b0),
    .tsv3_rd_data   (tsv_rd_data[3]),
    .tsv3_wr_valid  (tsv_wr_valid[3]),
    .tsv3_wr_data   (),
    .tsv3_cmd       (tsv_cmd[3]),
    .tsv4_clk_d2    (tsv_clk_d2[4]),
    .tsv4_clk_d4    (tsv_clk_d4[4]),
    .tsv4_rd_valid  (1'b0),
    .tsv4_rd_data   (tsv_rd_data[4]),
    .tsv4_wr_valid  (tsv_wr_valid[4]),
    .tsv4_wr_data   (),
    .tsv4_cmd       (tsv_cmd[4]),
    .tsv5_clk_d2    (tsv_clk_d2[5]),
    .tsv5_clk_d4    (tsv_clk_d4[5]),
    .tsv5_rd_valid  (1'b0),
    .tsv5_rd_data   (tsv_rd_data[5]),
    .tsv5_wr_valid  (tsv_wr_valid[5]),
    .tsv5_wr_data   (),
    .tsv5_cmd       (tsv_cmd[5]),
    .tsv6_clk_d2    (tsv_clk_d2[6]),
    .tsv6_clk_d4    (tsv_clk_d4[6]),
    .tsv6_rd_valid  (1'b0),
    .tsv6_rd_data   (tsv_rd_data[6]),
    .tsv6_wr_valid  (tsv_wr_valid[6]),
    .tsv6_wr_data   (),
    .tsv6_cmd       (tsv_cmd[6]),
    .tsv7_clk_d2    (tsv_clk_d2[7]),
    .tsv7_clk_d4    (tsv_clk_d4[7]),
    .tsv7_rd_valid  (1'b0),
    .tsv7_rd_data   (tsv_rd_data[7]),
    .tsv7_wr_valid  (tsv_wr_valid[7]),
    .tsv7_wr_data   (),
    .tsv7_cmd       (tsv_cmd[7]),
    .ring_in_valid  (1'b0),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  ()
  );

  int judged_words [8];
  int judged_precharges [8];
  int judged_errors [8];

  for (genvar n = 0; n < 8; n++) begin : g_judge
    tsv_judge #(
      .VAULT(n)
    ) u_judge (
      .rst_core_n (rst_core_n),
      .clk_d2     (tsv_clk_d2[n]),
      .clk_d4     (tsv_clk_d4[n]),
      .cmd        (tsv_cmd[n]),
      .wr_valid   (tsv_wr_valid[n]),
      .words      (judged_words[n]),
      .precharges (judged_precharges[n]),
      .errors     (judged_errors[n])
    );
  end

  // Data inputs change every cycle, valids stay low
  always @(negedge clk_core) begin
    for (int n = 0; n < 4; n++) begin
      link_rx_data[n] <= {4{$urandom}};
    end
    for (int n = 0; n < 8; n++) begin
      tsv_rd_data[n] <= {9{$urandom}};
    end
    ring_in_data <= 16'($urandom);
    scan_in <= 8'($urandom);
  end

  // Progress and results
  int  since_release = -1;
  int  errors = 0;
  int  last_unknown [string];
  int  unknown_samples [string];
  int  d2_rises [8];
  int  d4_rises [8];
  bit  checking = 1'b0;

  // Both pins fall together, just after a clk_core falling edge so that no
  // check or register samples them in the same step. The task returns when
  // rst_core_n rises, before rst_ring_n does. The first reset falls just
  // after a rising edge instead and spans exactly its minimum of rising
  // edges.
  task automatic core_and_ring_reset(bit first);
    if (first) begin
      @(posedge clk_core);
    end else begin
      @(negedge clk_core);
    end
    #0.1ns;
    fork
      begin
        rst_ring_n = 1'b0;
        #RING_RESET_TIME;
        rst_ring_n = 1'b1;
      end
    join_none
    rst_core_n = 1'b0;
    if (first) begin
      repeat (FIRST_RESET_EDGES) @(posedge clk_core);
    end else begin
      repeat (CORE_RESET_CYCLES) @(negedge clk_core);
    end
    #0.1ns;
    rst_core_n = 1'b1;
    since_release = 0;
    d2_rises = '{default: 0};
    d4_rises = '{default: 0};
  endtask

  for (genvar n = 0; n < 8; n++) begin : g_vault_clocks
    always @(posedge tsv_clk_d2[n]) d2_rises[n]++;
    always @(posedge tsv_clk_d4[n]) d4_rises[n]++;
  end

  // Known-value check
  task automatic expect_known(string name, bit unknown);
    if (!last_unknown.exists(name)) begin
      last_unknown[name] = -1;
      unknown_samples[name] = 0;
    end
    if (unknown) begin
      if (!checking && since_release < KNOWN_FROM) begin
        last_unknown[name] = since_release;
      end else begin
        unknown_samples[name]++;
        errors++;
        if (errors <= REPORTED_ERRORS) begin
          $error("%s unknown at clk_core cycle %0d after reset", name, since_release);
        end
      end
    end
  endtask

  always @(negedge clk_core) begin
    if (since_release >= 0) begin
      since_release++;
      for (int n = 0; n < 8; n++) begin
        expect_known($sformatf("tsv%0d_cmd", n), $isunknown(tsv_cmd[n]));
      end
      expect_known("tsvN_wr_valid", $isunknown(tsv_wr_valid));
      expect_known("tsvN_clk_d2", $isunknown(tsv_clk_d2));
      expect_known("tsvN_clk_d4", $isunknown(tsv_clk_d4));
      expect_known("linkN_tx_valid", $isunknown(link_tx_valid));
      expect_known("linkN_rx_ready", $isunknown(link_rx_ready));
    end
  end

  always @(negedge clk_ring) begin
    if (since_release >= 0 && rst_ring_n) begin
      expect_known("ring_out_valid", $isunknown(ring_out_valid));
    end
  end

  // Exported clocks run through the end of the core reset: eight gated edges, two of them clk_d4 edges
  task automatic expect_clocks(int reset_number);
    for (int n = 0; n < 8; n++) begin
      if (d2_rises[n] < 4 || d4_rises[n] < 2) begin
        errors++;
        $error("reset %0d: tsv%0d_clk_d2 rose %0d times and tsv%0d_clk_d4 %0d times in %0d cycles after release",
               reset_number, n, d2_rises[n], n, d4_rises[n], KNOWN_FROM);
      end
    end
  endtask

  initial begin
    // Start from a random state with the clocks running and the resets idle
    repeat (4) @(negedge clk_core);
    if ($isunknown(tsv_cmd)) begin
      $error("tsv_cmd is unknown before any reset, so the run did not start from a random state");
      errors++;
    end

    // First reset at minimum length
    core_and_ring_reset(1'b1);
    wait (since_release == KNOWN_FROM);
    expect_clocks(0);
    checking = 1'b1;

    // Later resets, one in each phase of the dividers
    for (int p = 0; p < LATER_RESETS; p++) begin
      wait (since_release == RESET_GAP + p);
      core_and_ring_reset(1'b0);
      wait (since_release == KNOWN_FROM);
      expect_clocks(p + 1);
    end
    wait (since_release == RESET_GAP);

    // TSV ports from the first release
    begin
      int words;
      int precharges;
      int judge_errors;
      words = judged_words.sum();
      precharges = judged_precharges.sum();
      judge_errors = judged_errors.sum();
      $display("TSV ports from the first release: %0d command words, %0d precharge-all slots, %0d errors",
               words, precharges, judge_errors);
      errors += judge_errors;
    end

    // Summary by output
    $display("%16s %18s %16s", "output", "last X, 1st reset", "X samples later");
    foreach (last_unknown[name]) begin
      $display("%16s %18d %16d", name, last_unknown[name], unknown_samples[name]);
    end

    if (errors != 0) begin
      $error("four-state check failed: %0d errors", errors);
    end else begin
      $display("four-state check passed: control outputs known from clk_core cycle %0d after each of %0d resets",
               KNOWN_FROM, LATER_RESETS + 1);
    end
    $finish;
  end

  initial begin
    #20us;
    $fatal(1, "four-state check did not finish in 20 us");
  end

endmodule
