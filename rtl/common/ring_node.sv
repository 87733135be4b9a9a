// Register ring node, shared by the top and the vaults.
//
// Every valid word leaves one clk_ring cycle after it arrived, header and data word alternating
// from reset. A write or read frame whose hops field is 0 is served through the register port
// and leaves as a reply; other write and read frames leave with hops lowered by 1, and every other
// header passes unchanged. The parent decodes reg_address, writes on reg_write and returns
// reg_read_data (0 for an unused address) in the same cycle.
module ring_node
  import honeybee_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_sync_n,
  input  logic        in_valid,
  input  logic [15:0] in_data,
  output logic        out_valid,
  output logic [15:0] out_data,
  output logic [7:0]  reg_address,
  output logic        reg_write,
  output logic [15:0] reg_write_data,
  input  logic [15:0] reg_read_data
);

  // header fields
  logic [1:0] kind;
  logic [3:0] hops;
  logic       request;
  logic       addressed;

  assign kind = in_data[15:14];
  assign hops = in_data[13:10];
  assign request = kind == RING_WRITE || kind == RING_READ;
  assign addressed = request && hops == 4'd0;

  // outgoing words
  logic        expect_data;
  logic        take;
  logic        take_read;
  logic [15:0] header_out;
  logic [15:0] data_out;

  always_comb begin
    header_out = in_data;
    if (addressed) begin
      header_out[15:14] = RING_REPLY;
    end else if (request) begin
      header_out[13:10] = hops - 4'd1;
    end
  end

  assign data_out = take && take_read ? reg_read_data : in_data;

  // register port
  assign reg_write = in_valid && expect_data && take && !take_read;
  assign reg_write_data = in_data;

  // frame state and output register
  // out_valid also clears on the synchronizer's output, so no word leaves at the edge at which the
  // node first takes the reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      expect_data <= 1'b0;
      take <= 1'b0;
      take_read <= 1'b0;
      reg_address <= '0;
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= in_valid && reset_sync_n;
      if (in_valid) begin
        expect_data <= !expect_data;
        if (expect_data) begin
          out_data <= data_out;
        end else begin
          take <= addressed;
          take_read <= kind == RING_READ;
          reg_address <= in_data[7:0];
          out_data <= header_out;
        end
      end
    end
  end

endmodule
