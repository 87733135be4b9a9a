// Vault clock entry: entry clock gate, in-phase dividers, scan bypass, core reset and refresh timer.
//
// The clock pin feeds an ungated branch (clk_free) and the entry clock gate. A free-running phase
// counter on clk_free sets the divide-by-2 and divide-by-4 registers behind the gate, and the gate's
// enable changes only when the counter wraps, so the dividers stop after a clk_d4 rising edge and
// restart in phase. When the pin reset ends we close the gate once to load the phase counter, then
// hold core_reset for eight gated cycles and release it in a phase-0 cycle.
module vault_clocks (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        test_mode,
  input  logic        wake,
  input  logic        busy,
  input  logic        refresh_done,
  input  logic        refresh_enable,
  input  logic [15:0] refresh_interval,
  output logic        clk_free,
  output logic        clk_gated,
  output logic        clk_d2,
  output logic        clk_d4,
  output logic        tsv_clk_d2,
  output logic        tsv_clk_d4,
  output logic        core_reset,
  output logic        reset_sync_n,
  output logic [1:0]  phase,
  output logic        refresh_due
);

  localparam logic [4:0]  LOAD_STEP      = 5'd4;
  localparam logic [4:0]  RELEASE_STEP   = 5'd16;
  localparam logic [15:0] REFRESH_MIN    = 16'd64;

  // ungated branch
  assign clk_free = clk_core;

  // pin reset, asserted and released on clk_free edges
  // The synchronizer's output goes to the port handshake registers as well: it asserts with the
  // pin, two edges ahead of core_reset.
  logic pin_reset;

  reset_sync u_reset_sync (
    .clk       (clk_free),
    .rst_in_n  (rst_core_n),
    .rst_out_n (reset_sync_n)
  );

  always_ff @(posedge clk_free) begin
    pin_reset <= ~reset_sync_n;
  end

  // reset sequence after the pin reset
  // Steps 0 to 4 close the gate (it closes at the first wrap, by step 3) and load the phase
  // counter at the end of step 4 while no gated edge passes. The gate reopens at the wrap that
  // ends step 8, and the gated edges that end steps 9 to 16 all see core_reset.
  logic [4:0] reset_step;
  logic       parking;

  always_ff @(posedge clk_free) begin
    if (pin_reset) begin
      reset_step <= '0;
    end else if (reset_step != RELEASE_STEP) begin
      reset_step <= reset_step + 5'd1;
    end
  end

  assign parking = !pin_reset && reset_step <= LOAD_STEP;

  always_ff @(posedge clk_free) begin
    core_reset <= pin_reset || reset_step < RELEASE_STEP;
  end

  // phase counter
  // The single load gives simulation a known phase. It happens with the gate closed, so no
  // divided clock sees the jump.
  logic [1:0] free_phase;

  always_ff @(posedge clk_free) begin
    if (parking && reset_step == LOAD_STEP) begin
      free_phase <= 2'd0;
    end else begin
      free_phase <= free_phase + 2'd1;
    end
  end

  // phase for the gated logic
  // A copy on clk_gated takes the next phase, so it equals free_phase in every cycle that ends
  // on a gated edge. The gate closes and opens only at the wrap, so a stopped copy holds 0 and
  // its wide fanout stays still.
  always_ff @(posedge clk_gated) begin
    phase <= free_phase + 2'd1;
  end

  // idle detect and entry gate
  logic gate_request;
  logic gate_enable;

  assign gate_request = !parking && (pin_reset || core_reset || wake || busy || refresh_due);

  always_ff @(posedge clk_free) begin
    if (free_phase == 2'd3) begin
      gate_enable <= gate_request;
    end
  end

  clock_gate u_entry_gate (
    .clk     (clk_free),
    .en      (gate_enable),
    .test_en (test_mode),
    .gclk    (clk_gated)
  );

  // dividers
  // Each register takes the divided clocks' value for the phase that follows, so clk_d2 and
  // clk_d4 rise together at the wrap and clk_d2 rises again at the 1 to 2 step.
  logic divide2;
  logic divide4;

  always_ff @(posedge clk_gated) begin
    divide2 <= free_phase[0];
    divide4 <= free_phase[1] ~^ free_phase[0];
  end

  // scan bypass
  clock_mux u_d2_mux (
    .clk0    (divide2),
    .clk1    (clk_gated),
    .sel     (test_mode),
    .clk_out (clk_d2)
  );

  clock_mux u_d4_mux (
    .clk0    (divide4),
    .clk1    (clk_gated),
    .sel     (test_mode),
    .clk_out (clk_d4)
  );

  // exported clocks
  clock_buffer u_d2_export (
    .clk_in  (clk_d2),
    .clk_out (tsv_clk_d2)
  );

  clock_buffer u_d4_export (
    .clk_in  (clk_d4),
    .clk_out (tsv_clk_d4)
  );

  // refresh timer
  logic [15:0] refresh_period;
  logic [15:0] refresh_count;
  logic        refresh_expired;

  assign refresh_period = refresh_interval < REFRESH_MIN ? REFRESH_MIN : refresh_interval;
  assign refresh_expired = refresh_count == 16'd0;

  always_ff @(posedge clk_free) begin
    if (core_reset || !refresh_enable || refresh_expired) begin
      refresh_count <= refresh_period - 16'd1;
    end else begin
      refresh_count <= refresh_count - 16'd1;
    end
  end

  // A new expiry wins over a clear on the same edge, so a refresh can be doubled but never lost.
  // refresh_done cannot be left high by a stopped gate: refresh_due keeps the gate open until the
  // edge after the pulse.
  always_ff @(posedge clk_free) begin
    if (core_reset) begin
      refresh_due <= 1'b0;
    end else if (refresh_enable && refresh_expired) begin
      refresh_due <= 1'b1;
    end else if (refresh_done) begin
      refresh_due <= 1'b0;
    end
  end

endmodule
