// Four-state run of the vault netlist from a random start: outputs known, TSV port idle after reset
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

  logic         rst_core_n = 1'b1;
  logic         rst_ring_n = 1'b1;
  logic [255:0] req_data;
  logic [287:0] tsv_rd_data;
  logic [15:0]  ring_in_data;
  logic [7:0]   scan_in;

  logic [1:0]   req_credit;
  logic [1:0]   rsp_valid;
  logic [1:0]   rsp_sop;
  logic [3:0]   rsp_link;
  logic         tsv_clk_d2;
  logic         tsv_clk_d4;
  logic         tsv_wr_valid;
  logic [127:0] tsv_cmd;
  logic         ring_out_valid;

  vault u_vault (
    .clk_core      (clk_core),
    .clk_ring      (clk_ring),
    .rst_core_n    (rst_core_n),
    .rst_ring_n    (rst_ring_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      (),
    .req_valid     (2'b0),
    .req_sop       (2'b0),
    .req_data      (req_data),
    .req_credit    (req_credit),
    .rsp_valid     (rsp_valid),
    .rsp_sop       (rsp_sop),
    .rsp_link      (rsp_link),
    .rsp_data      (),
    .rsp_credit    (2'b0),
    .tsv_clk_d2    (tsv_clk_d2),
    .tsv_clk_d4    (tsv_clk_d4),
    .tsv_rd_valid  (1'b0),
    .tsv_rd_data   (tsv_rd_data),
    .tsv_wr_valid  (tsv_wr_valid),
    .tsv_wr_data   (),
    .tsv_cmd       (tsv_cmd),
    .ring_in_valid (1'b0),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data ()
  );

  tsv_judge u_judge (
    .rst_core_n (rst_core_n),
    .clk_d2     (tsv_clk_d2),
    .clk_d4     (tsv_clk_d4),
    .cmd        (tsv_cmd),
    .wr_valid   (tsv_wr_valid)
  );

  // Data inputs change every cycle, valids stay low
  always @(negedge clk_core) begin
    req_data <= {8{$urandom}};
    tsv_rd_data <= {9{$urandom}};
    ring_in_data <= 16'($urandom);
    scan_in <= 8'($urandom);
  end

  // Progress and results
  int  since_release = -1;
  int  errors = 0;
  int  last_unknown [string];
  int  unknown_samples [string];
  int  d2_rises;
  int  d4_rises;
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
    d2_rises = 0;
    d4_rises = 0;
  endtask

  always @(posedge tsv_clk_d2) d2_rises++;
  always @(posedge tsv_clk_d4) d4_rises++;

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
      expect_known("tsv_cmd", $isunknown(tsv_cmd));
      expect_known("tsv_wr_valid", $isunknown(tsv_wr_valid));
      expect_known("tsv_clk_d2", $isunknown(tsv_clk_d2));
      expect_known("tsv_clk_d4", $isunknown(tsv_clk_d4));
      expect_known("req_credit", $isunknown(req_credit));
      expect_known("rsp_valid", $isunknown(rsp_valid));
      expect_known("rsp_sop", $isunknown(rsp_sop));
      // rsp_link is valid with a flit only, like the flit's data
      expect_known("rsp_link", $isunknown(rsp_link & {{2{rsp_valid[1]}}, {2{rsp_valid[0]}}}));
    end
  end

  always @(negedge clk_ring) begin
    if (since_release >= 0 && rst_ring_n) begin
      expect_known("ring_out_valid", $isunknown(ring_out_valid));
    end
  end

  // Exported clocks run through the end of the core reset: eight gated edges, two of them clk_d4 edges
  task automatic expect_clocks(int reset_number);
    if (d2_rises < 4 || d4_rises < 2) begin
      errors++;
      $error("reset %0d: tsv_clk_d2 rose %0d times and tsv_clk_d4 %0d times in %0d cycles after release",
             reset_number, d2_rises, d4_rises, KNOWN_FROM);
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

    // TSV port from the first release
    $display("TSV port from the first release: %0d command words, %0d precharge-all slots, %0d errors",
             u_judge.words, u_judge.precharges, u_judge.errors);
    errors += u_judge.errors;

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
