// Read-modify-write data path, one half beat (two codewords) a cycle with a fixed latency of four cycles.
// Stage 1 registers the half and its operands, stage 2 corrects both codewords and applies the bit mask,
// stage 3 runs the two 64-bit adds of a dual add, and stage 4 re-encodes. The codewords as read travel
// alongside, so that a cancelled write can put them back. The error counters are kept per lane in Gray code.
module rmw_pipe (
  input  logic         clk_core,
  input  logic         core_reset,

  input  logic         in_valid,
  input  logic         in_half,
  input  logic         in_has_old,
  input  logic         in_code_valid,
  input  logic [143:0] in_code,
  input  logic [2:0]   in_kind,
  input  logic [127:0] in_new,
  input  logic [127:0] in_mask,
  input  logic         in_add,
  input  logic [5:0]   in_slot,

  output logic         out_valid,
  output logic         out_half,
  output logic [5:0]   out_slot,
  output logic [2:0]   out_kind,
  output logic [143:0] out_code,
  output logic [143:0] out_orig,
  output logic [127:0] out_read,
  output logic [1:0]   out_corrected,
  output logic [1:0]   out_uncorrect,
  output logic [1:0]   out_covered,
  output logic         out_missing,

  output logic [15:0]  corrected_gray0,
  output logic [15:0]  corrected_gray1,
  output logic [15:0]  uncorrect_gray0,
  output logic [15:0]  uncorrect_gray1
);

  // stage 1: input registers
  logic         s1_valid;
  logic         s1_half;
  logic         s1_has_old;
  logic         s1_missing;
  logic [2:0]   s1_kind;
  logic         s1_add;
  logic [5:0]   s1_slot;
  logic [143:0] s1_code;
  logic [127:0] s1_new;
  logic [127:0] s1_mask;
  logic [1:0]   s1_covered;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    s1_half <= in_half;
    s1_has_old <= in_has_old;
    s1_missing <= in_has_old && !in_code_valid;
    s1_kind <= in_kind;
    s1_add <= in_add;
    s1_slot <= in_slot;
    s1_code <= in_code;
    s1_new <= in_new;
    s1_mask <= in_mask;
    s1_covered[0] <= &in_mask[63:0];
    s1_covered[1] <= &in_mask[127:64];
  end

  // stage 2: correct and merge
  logic [127:0] corrected_data;
  logic [1:0]   decode_corrected;
  logic [1:0]   decode_uncorrectable;
  logic [127:0] merged;

  secded_decode u_decode0 (
    .code          (s1_code[71:0]),
    .data          (corrected_data[63:0]),
    .corrected     (decode_corrected[0]),
    .uncorrectable (decode_uncorrectable[0])
  );

  secded_decode u_decode1 (
    .code          (s1_code[143:72]),
    .data          (corrected_data[127:64]),
    .corrected     (decode_corrected[1]),
    .uncorrectable (decode_uncorrectable[1])
  );

  assign merged = (corrected_data & ~s1_mask) | (s1_new & s1_mask);

  logic         s2_valid;
  logic         s2_half;
  logic         s2_missing;
  logic [2:0]   s2_kind;
  logic         s2_add;
  logic [5:0]   s2_slot;
  logic [143:0] s2_orig;
  logic [127:0] s2_read;
  logic [127:0] s2_operand;
  logic [1:0]   s2_corrected;
  logic [1:0]   s2_uncorrect;
  logic [1:0]   s2_covered;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  // A missing read beat marks both codewords uncorrectable, and the full write's
  // unread codewords carry no flags.
  always_ff @(posedge clk_core) begin
    s2_half <= s1_half;
    s2_missing <= s1_missing;
    s2_kind <= s1_kind;
    s2_add <= s1_add;
    s2_slot <= s1_slot;
    s2_orig <= s1_code;
    s2_read <= corrected_data;
    s2_operand <= s1_add ? s1_new : merged;
    s2_corrected <= (s1_has_old && !s1_missing) ? decode_corrected : 2'b00;
    s2_uncorrect <= s1_missing ? 2'b11 : (s1_has_old ? decode_uncorrectable : 2'b00);
    s2_covered <= s1_covered;
  end

  // error counters, lane 0 for the first codeword of a half
  gray_counter #(.WIDTH(16)) u_corrected_count0 (
    .clk   (clk_core),
    .reset (core_reset),
    .step  (s2_valid && s2_corrected[0]),
    .gray  (corrected_gray0)
  );

  gray_counter #(.WIDTH(16)) u_corrected_count1 (
    .clk   (clk_core),
    .reset (core_reset),
    .step  (s2_valid && s2_corrected[1]),
    .gray  (corrected_gray1)
  );

  gray_counter #(.WIDTH(16)) u_uncorrect_count0 (
    .clk   (clk_core),
    .reset (core_reset),
    .step  (s2_valid && s2_uncorrect[0]),
    .gray  (uncorrect_gray0)
  );

  gray_counter #(.WIDTH(16)) u_uncorrect_count1 (
    .clk   (clk_core),
    .reset (core_reset),
    .step  (s2_valid && s2_uncorrect[1]),
    .gray  (uncorrect_gray1)
  );

  // stage 3: two independent 64-bit adds
  logic [63:0]  sum0;
  logic [63:0]  sum1;

  assign sum0 = s2_read[63:0] + s2_operand[63:0];
  assign sum1 = s2_read[127:64] + s2_operand[127:64];

  logic         s3_valid;
  logic         s3_half;
  logic         s3_missing;
  logic [2:0]   s3_kind;
  logic [5:0]   s3_slot;
  logic [143:0] s3_orig;
  logic [127:0] s3_read;
  logic [127:0] s3_result;
  logic [1:0]   s3_corrected;
  logic [1:0]   s3_uncorrect;
  logic [1:0]   s3_covered;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    s3_half <= s2_half;
    s3_missing <= s2_missing;
    s3_kind <= s2_kind;
    s3_slot <= s2_slot;
    s3_orig <= s2_orig;
    s3_read <= s2_read;
    s3_result <= s2_add ? {sum1, sum0} : s2_operand;
    s3_corrected <= s2_corrected;
    s3_uncorrect <= s2_uncorrect;
    s3_covered <= s2_covered;
  end

  // stage 4: encode
  logic [143:0] encoded;

  secded_encode u_encode0 (
    .data (s3_result[63:0]),
    .code (encoded[71:0])
  );

  secded_encode u_encode1 (
    .data (s3_result[127:64]),
    .code (encoded[143:72])
  );

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    out_half <= s3_half;
    out_missing <= s3_missing;
    out_kind <= s3_kind;
    out_slot <= s3_slot;
    out_code <= encoded;
    out_orig <= s3_orig;
    out_read <= s3_read;
    out_corrected <= s3_corrected;
    out_uncorrect <= s3_uncorrect;
    out_covered <= s3_covered;
  end

endmodule
