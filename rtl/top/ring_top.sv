// Top ring node: LINK_ENABLE and the links' discard counts.
//
// LINK_ENABLE lives on clk_ring, and every write to it flips a toggle that the clk_core side
// synchronizes before it reloads its copy. The discard counters stay on clk_core as Gray code, and
// each bit is synchronized here and converted back for a read.
module ring_top (
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        clk_core,
  output logic [3:0]  link_enable,
  input  logic [15:0] discard_gray0,
  input  logic [15:0] discard_gray1,
  input  logic [15:0] discard_gray2,
  input  logic [15:0] discard_gray3
);

  localparam logic [3:0] LINK_ENABLE_RESET = 4'hF;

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
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] reg_write_data;
  /* verilator lint_on UNUSEDSIGNAL */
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

  // LINK_ENABLE
  logic [3:0] link_enable_ring;
  logic       config_toggle;

  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      link_enable_ring <= LINK_ENABLE_RESET;
      config_toggle <= 1'b0;
    end else if (reg_write && reg_address == 8'h00) begin
      link_enable_ring <= reg_write_data[3:0];
      config_toggle <= !config_toggle;
    end
  end

  // discard counts into clk_ring
  // Between core resets the counters step at most once per clk_core cycle and change one bit a
  // step, so a clk_ring edge sees each bit either before or after its change and the word is a
  // count that was held. A core reset clears several bits at once, so a read across it is undefined.
  logic [3:0][15:0] count_gray;
  logic [3:0][15:0] count_gray_ring;
  logic [3:0][15:0] count_ring;

  assign count_gray = {discard_gray3, discard_gray2, discard_gray1, discard_gray0};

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
      8'h00:   reg_read_data = {12'd0, link_enable_ring};
      8'h01:   reg_read_data = count_ring[0];
      8'h02:   reg_read_data = count_ring[1];
      8'h03:   reg_read_data = count_ring[2];
      8'h04:   reg_read_data = count_ring[3];
      default: reg_read_data = 16'd0;
    endcase
  end

  // LINK_ENABLE into clk_core
  // Writes reach the node at least two clk_ring cycles (20 ns) apart and the receiver's clock never
  // stops, so every toggle level is seen and a write needs no acknowledge. The copy is not cleared
  // by the core reset and keeps tracking through it. During a ring reset it takes the reset value
  // directly, to avoid sampling the register while it changes.
  logic toggle_core;
  logic toggle_seen;
  logic ring_reset_core;

  sync_2ff u_toggle_sync (
    .clk (clk_core),
    .d   (config_toggle),
    .q   (toggle_core)
  );

  sync_2ff u_ring_reset_sync (
    .clk (clk_core),
    .d   (ring_reset),
    .q   (ring_reset_core)
  );

  always_ff @(posedge clk_core) begin
    toggle_seen <= toggle_core;
    if (ring_reset_core) begin
      link_enable <= LINK_ENABLE_RESET;
    end else if (toggle_core != toggle_seen) begin
      link_enable <= link_enable_ring;
    end
  end

endmodule
