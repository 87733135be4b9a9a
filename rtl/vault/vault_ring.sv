// Vault ring node: configuration registers and the error counts.
//
// VAULT_CONTROL and REFRESH_INTERVAL live on clk_ring. Every write to them flips a toggle, and the
// clk_free side reloads its copies when the synchronized toggle changes. The error counters stay
// on clk_core as Gray code, and each bit is synchronized here and converted back for a read.
module vault_ring (
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        clk_core_free,
  output logic        chain_enable,
  output logic        refresh_enable,
  output logic [15:0] refresh_interval,
  input  logic [15:0] corrected_gray0,
  input  logic [15:0] corrected_gray1,
  input  logic [15:0] uncorrect_gray0,
  input  logic [15:0] uncorrect_gray1
);

  localparam logic [1:0]  CONTROL_RESET  = 2'b11;
  localparam logic [15:0] INTERVAL_RESET = 16'd3900;

  // ring reset
  logic ring_reset_n;
  logic ring_reset;

  reset_sync u_reset_sync (
    .clk       (clk_ring),
    .rst_in_n  (rst_ring_n),
    .rst_out_n (ring_reset_n)
  );

  always_ff @(posedge clk_ring) begin
    ring_reset <= ~ring_reset_n;
  end

  // frame handling
  logic [7:0]  reg_address;
  logic        reg_write;
  logic [15:0] reg_write_data;
  logic [15:0] reg_read_data;

  ring_node u_node (
    .clk            (clk_ring),
    .reset          (ring_reset),
    .in_valid       (ring_in_valid),
    .in_data        (ring_in_data),
    .out_valid      (ring_out_valid),
    .out_data       (ring_out_data),
    .reg_address    (reg_address),
    .reg_write      (reg_write),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data)
  );

  // configuration registers
  logic [1:0]  vault_control;
  logic [15:0] interval_ring;
  logic        config_toggle;

  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      vault_control <= CONTROL_RESET;
      interval_ring <= INTERVAL_RESET;
      config_toggle <= 1'b0;
    end else if (reg_write) begin
      if (reg_address == 8'h00) begin
        vault_control <= reg_write_data[1:0];
        config_toggle <= !config_toggle;
      end
      if (reg_address == 8'h01) begin
        interval_ring <= reg_write_data;
        config_toggle <= !config_toggle;
      end
    end
  end

  // error counts into clk_ring
  // Between core resets the counters step at most once per clk_core cycle and change one bit a
  // step, so a clk_ring edge sees each bit either before or after its change and the word is a
  // count that was held. A core reset clears several bits at once, so a read across it is undefined.
  logic [3:0][15:0] count_gray;
  logic [3:0][15:0] count_gray_ring;
  logic [3:0][15:0] count_ring;

  assign count_gray = {uncorrect_gray1, uncorrect_gray0, corrected_gray1, corrected_gray0};

  for (genvar counter = 0; counter < 4; counter++) begin : g_counter
    for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_bit
      sync_2ff u_sync (
        .clk (clk_ring),
        .d   (count_gray[counter][bit_index]),
        .q   (count_gray_ring[counter][bit_index])
      );
    end

    always_comb begin
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        count_ring[counter][bit_index] = ^(count_gray_ring[counter] >> bit_index);
      end
    end
  end

  // register reads
  always_comb begin
    case (reg_address)
      8'h00:   reg_read_data = {14'd0, vault_control};
      8'h01:   reg_read_data = interval_ring;
      8'h02:   reg_read_data = count_ring[0];
      8'h03:   reg_read_data = count_ring[1];
      8'h04:   reg_read_data = count_ring[2];
      8'h05:   reg_read_data = count_ring[3];
      default: reg_read_data = 16'd0;
    endcase
  end

  // configuration into clk_core
  // Writes reach the node at least two clk_ring cycles (20 ns) apart, and the receiver runs on the
  // ungated clock, which no core reset or idle gate stops. Every toggle level therefore lasts for
  // many clk_core cycles and is seen, so a write needs no acknowledge. The copies are not cleared
  // by the core reset and keep tracking through it, so the core logic finds the current values
  // when its reset ends. During a ring reset they take the reset values directly, to avoid
  // sampling the registers while they change.
  logic toggle_core;
  logic toggle_seen;
  logic ring_reset_core;

  sync_2ff u_toggle_sync (
    .clk (clk_core_free),
    .d   (config_toggle),
    .q   (toggle_core)
  );

  sync_2ff u_ring_reset_sync (
    .clk (clk_core_free),
    .d   (ring_reset),
    .q   (ring_reset_core)
  );

  always_ff @(posedge clk_core_free) begin
    toggle_seen <= toggle_core;
    if (ring_reset_core) begin
      chain_enable <= CONTROL_RESET[0];
      refresh_enable <= CONTROL_RESET[1];
      refresh_interval <= INTERVAL_RESET;
    end else if (toggle_core != toggle_seen) begin
      chain_enable <= vault_control[0];
      refresh_enable <= vault_control[1];
      refresh_interval <= interval_ring;
    end
  end

endmodule
