// Two clk_core halves to one TSV write beat.
// Half 0 is held for a cycle, and with half 1 the write is decided: the merged codewords, the codewords as
// read when an uncorrectable one is not wholly overwritten, or no write at all for a plain read or a missing
// read beat. The beat leaves from clk_d2 port registers one clk_core cycle later, eight cycles after the
// read beat was sampled.
module wr_convert (
  input  logic         clk_core,
  input  logic         clk_d2,
  input  logic         core_reset,

  input  logic         out_valid,
  input  logic         out_half,
  input  logic [5:0]   out_slot,
  input  logic [2:0]   out_kind,
  input  logic [143:0] out_code,
  input  logic [143:0] out_orig,
  input  logic [1:0]   out_corrected,
  input  logic [1:0]   out_uncorrect,
  input  logic [1:0]   out_covered,
  input  logic         out_missing,

  output logic         tsv_wr_valid,
  output logic [287:0] tsv_wr_data,

  output logic         beat_done,
  output logic [5:0]   beat_slot,
  output logic [2:0]   beat_kind,
  output logic         beat_cancelled,
  output logic         beat_corrected,
  output logic         beat_uncorrect
);

  logic d2_toggle;
  logic core_toggle;
  logic d2_first;

  // clk_d2 phase on clk_core
  // core_toggle samples d2_toggle also at the edge where it changes, so it relies on the
  // same-edge hold check of the crossing.
  always_ff @(posedge clk_d2) begin
    if (core_reset) begin
      d2_toggle <= 1'b0;
    end else begin
      d2_toggle <= ~d2_toggle;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      core_toggle <= 1'b0;
    end else begin
      core_toggle <= d2_toggle;
    end
  end

  assign d2_first = d2_toggle ^ core_toggle;

  // half 0 hold
  logic [143:0] low_code;
  logic [143:0] low_orig;
  logic         low_open;
  logic         low_corrected;
  logic         low_missing;

  always_ff @(posedge clk_core) begin
    if (out_valid && !out_half) begin
      low_code <= out_code;
      low_orig <= out_orig;
      low_open <= |(out_uncorrect & ~out_covered);
      low_corrected <= |out_corrected;
      low_missing <= out_missing;
    end
  end

  // write decision on half 1
  logic beat_arrive;
  logic beat_open;
  logic beat_write;
  logic write_merged;
  logic write_orig;

  assign beat_arrive = out_valid && out_half && d2_first;
  assign beat_open = low_open || (|(out_uncorrect & ~out_covered));
  assign beat_write = (out_kind != honeybee_pkg::CMD_READ[2:0]);
  assign write_merged = beat_write && !beat_open;
  assign write_orig = beat_write && beat_open && !(low_missing || out_missing);

  // launch registers
  // They change only at the edge that ends the first clk_core cycle of a clk_d2 period,
  // so they are stable across the clk_d2 edge that samples them.
  logic         launch_valid;
  logic [287:0] launch_data;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      launch_valid <= 1'b0;
    end else if (d2_first) begin
      launch_valid <= beat_arrive && (write_merged || write_orig);
    end
  end

  always_ff @(posedge clk_core) begin
    if (beat_arrive && write_merged) begin
      launch_data <= {out_code, low_code};
    end else if (beat_arrive && write_orig) begin
      launch_data <= {out_orig, low_orig};
    end
  end

  // clk_d2 port registers
  always_ff @(posedge clk_d2) begin
    if (core_reset) begin
      tsv_wr_valid <= 1'b0;
    end else begin
      tsv_wr_valid <= launch_valid;
    end
  end

  always_ff @(posedge clk_d2) begin
    tsv_wr_data <= launch_data;
  end

  // retire report at E+7
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      beat_done <= 1'b0;
    end else begin
      beat_done <= beat_arrive;
    end
  end

  always_ff @(posedge clk_core) begin
    if (beat_arrive) begin
      beat_slot <= out_slot;
      beat_kind <= out_kind;
      beat_cancelled <= beat_write && beat_open;
      beat_corrected <= low_corrected || (|out_corrected);
      beat_uncorrect <= beat_open;
    end
  end

  // checks armed
  // The assertions wait until core_reset has been high at eight edges. In a
  // gate-level run beside this RTL every register starts from any state, and
  // core_reset itself can be high by chance at its first edges.
  logic [3:0] reset_edges = '0;
  logic       checks_armed;

  always_ff @(posedge clk_core) begin
    if (core_reset && !checks_armed) begin
      reset_edges <= reset_edges + 4'd1;
    end
  end

  assign checks_armed = reset_edges[3];

  // half 1 arrives in the first cycle of a clk_d2 period, half 0 in the second
  always_ff @(posedge clk_core) begin
    if (checks_armed && !core_reset && out_valid) begin
      assert (out_half == d2_first);
    end
  end

endmodule
