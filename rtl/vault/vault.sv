// One vault's read-modify-write engine, hardened once and placed eight times.
module vault (
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // spine request lanes
  input  logic [1:0]   req_valid,
  input  logic [1:0]   req_sop,
  input  logic [255:0] req_data,
  output logic [1:0]   req_credit,

  // spine response lanes
  output logic [1:0]   rsp_valid,
  output logic [1:0]   rsp_sop,
  output logic [3:0]   rsp_link,
  output logic [255:0] rsp_data,
  input  logic [1:0]   rsp_credit,

  // TSV
  output logic         tsv_clk_d2,
  output logic         tsv_clk_d4,
  input  logic         tsv_rd_valid,
  input  logic [287:0] tsv_rd_data,
  output logic         tsv_wr_valid,
  output logic [287:0] tsv_wr_data,
  output logic [127:0] tsv_cmd,

  // register ring
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data
);
endmodule
