// Shared encodings and sizes
package honeybee_pkg;

  // request commands (header bits 3:0)
  localparam logic [3:0] CMD_READ      = 4'd0;
  localparam logic [3:0] CMD_WRITE     = 4'd1;
  localparam logic [3:0] CMD_MASKED    = 4'd2;
  localparam logic [3:0] CMD_BITWRITE  = 4'd3;
  localparam logic [3:0] CMD_ADD       = 4'd4;

  // response kinds (header bits 3:0)
  localparam logic [3:0] RSP_READ_DATA  = 4'd8;
  localparam logic [3:0] RSP_COMPLETION = 4'd9;

  // response status (header bits 17:16)
  localparam logic [1:0] STATUS_OK        = 2'd0;
  localparam logic [1:0] STATUS_CORRECTED = 2'd1;
  localparam logic [1:0] STATUS_UNCORRECT = 2'd2;

  // header fields
  localparam int HDR_CMD_LSB   = 0;
  localparam int HDR_TAG_LSB   = 4;
  localparam int HDR_LINK_LSB  = 12;
  localparam int HDR_HALF_BIT  = 16;
  localparam int HDR_ADDR_LSB  = 20;
  localparam int HDR_MASK_LSB  = 48;
  localparam int RSP_STATUS_LSB = 16;
  localparam int RSP_VAULT_LSB  = 20;

  // block address: vault 2:0, column 6:3, bank 10:7, row 27:11
  localparam int ADDR_BITS   = 28;
  localparam int LOCAL_BITS  = 25;
  localparam int COL_BITS    = 4;
  localparam int BANK_BITS   = 4;
  localparam int ROW_BITS    = 17;

  // TSV command slot opcodes (slot bits 31:29)
  localparam logic [2:0] TSV_NOP  = 3'd0;
  localparam logic [2:0] TSV_ACT  = 3'd1;
  localparam logic [2:0] TSV_RD   = 3'd2;
  localparam logic [2:0] TSV_WR   = 3'd3;
  localparam logic [2:0] TSV_PRE  = 3'd4;
  localparam logic [2:0] TSV_PREA = 3'd5;
  localparam logic [2:0] TSV_REF  = 3'd6;

  // DRAM latencies in clk_d2 cycles
  localparam int TSV_READ_LATENCY  = 4;
  localparam int TSV_WRITE_LATENCY = 2;

  // flow control between spine and vault
  localparam int REQ_LANE_DEPTH = 12;
  localparam int RSP_LANE_DEPTH = 4;

  // ring frame kinds (header word bits 15:14)
  localparam logic [1:0] RING_WRITE = 2'd1;
  localparam logic [1:0] RING_READ  = 2'd2;
  localparam logic [1:0] RING_REPLY = 2'd3;

endpackage
