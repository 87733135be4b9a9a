// Top clock and reset: core reset synchronizer and the clock gates of the link slices.
module top_clock_reset (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       test_mode,
  input  logic [3:0] link_active,
  output logic       core_reset,
  output logic       reset_sync_n,
  output logic [3:0] clk_link
);

  // core reset, asserted and released on clk_core edges
  // The synchronizer's output is also passed on: it asserts with the pin, an edge ahead of
  // core_reset, so the port handshake registers can close at the edge at which the logic behind
  // them first takes the reset.
  reset_sync u_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (reset_sync_n)
  );

  always_ff @(posedge clk_core) begin
    core_reset <= ~reset_sync_n;
  end

  // link slice gates
  // The gates stay open during the core reset, so every slice register sees it.
  logic [3:0] link_gate_enable;

  assign link_gate_enable = link_active | {4{core_reset}};

  clock_gate u_link_gate0 (
    .clk     (clk_core),
    .en      (link_gate_enable[0]),
    .test_en (test_mode),
    .gclk    (clk_link[0])
  );

  clock_gate u_link_gate1 (
    .clk     (clk_core),
    .en      (link_gate_enable[1]),
    .test_en (test_mode),
    .gclk    (clk_link[1])
  );

  clock_gate u_link_gate2 (
    .clk     (clk_core),
    .en      (link_gate_enable[2]),
    .test_en (test_mode),
    .gclk    (clk_link[2])
  );

  clock_gate u_link_gate3 (
    .clk     (clk_core),
    .en      (link_gate_enable[3]),
    .test_en (test_mode),
    .gclk    (clk_link[3])
  );

endmodule
