// Single-port 64x256 SRAM: one read or one write a cycle, read data the cycle after.
module sram_1rw_64x256 (
  input  logic           clk,
  input  logic           en,
  input  logic           wr,
  input  logic [5:0]     addr,
  input  logic [255:0]  wr_data,
  output logic [255:0]  rd_data
);

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (en),
    .we_in   (wr),
    .addr_in (addr),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

endmodule
