// TSV read beat to two clk_core halves.
// The beat is sampled by clk_d2 port registers at edge E, taken whole into clk_core registers at E+1,
// and presented as half 0 in the next cycle and half 1 in the one after.
module rd_convert (
  input  logic         clk_core,
  input  logic         clk_d2,
  input  logic         core_reset,
  input  logic         tsv_rd_valid,
  input  logic [287:0] tsv_rd_data,
  output logic         rd_half_valid,
  output logic         rd_half_index,
  output logic [143:0] rd_half_code
);

  logic         port_valid;
  logic [287:0] port_data;
  logic         d2_toggle;
  logic         core_toggle;
  logic         d2_first;
  logic         beat_valid;
  logic [287:0] beat_data;
  logic         half_index;

  // clk_d2 port registers
  always_ff @(posedge clk_d2) begin
    if (core_reset) begin
      port_valid <= 1'b0;
      d2_toggle <= 1'b0;
    end else begin
      port_valid <= tsv_rd_valid;
      d2_toggle <= ~d2_toggle;
    end
  end

  always_ff @(posedge clk_d2) begin
    port_data <= tsv_rd_data;
  end

  // clk_d2 phase on clk_core
  // core_toggle samples d2_toggle also at the edge where it changes, so this one bit relies on the
  // same-edge hold check of the crossing. Every other crossing register captures a stable source.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      core_toggle <= 1'b0;
    end else begin
      core_toggle <= d2_toggle;
    end
  end

  assign d2_first = d2_toggle ^ core_toggle;

  // beat capture at E+1
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      beat_valid <= 1'b0;
    end else if (d2_first) begin
      beat_valid <= port_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (d2_first && port_valid) begin
      beat_data <= port_data;
    end
  end

  // half select
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      half_index <= 1'b0;
    end else begin
      half_index <= ~d2_first;
    end
  end

  assign rd_half_valid = beat_valid;
  assign rd_half_index = half_index;
  assign rd_half_code = half_index ? beat_data[287:144] : beat_data[143:0];

endmodule
