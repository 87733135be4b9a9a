// Link receive slice: port registers, packet decode and the link's request buffer.
// Every accepted flit is decoded in the port register and written to the buffer the next cycle,
// except a header with a reserved command, which is counted and dropped. The read side only
// reaches flits of complete packets. It keeps one flit staged, with the header's vault and length
// in registers, and the low half of the next flit read ahead, so the request crossbar can take
// one flit a cycle, one-flit packets included. The port registers run on the free clock, so a
// flit that reaches a stopped slice is taken on its edge and wakes the slice for the next one.
module link_rx
  import honeybee_pkg::*;
#(
  parameter logic [1:0] LINK = 2'd0
) (
  input  logic         clk,
  input  logic         clk_free,
  input  logic         core_reset,
  input  logic         reset_sync_n,
  input  logic         link_enable,

  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [127:0] rx_data,

  output logic         head_valid,
  output logic [7:0]   head_vault,
  output logic [2:0]   head_length,
  output logic [127:0] head_flit,
  output logic         head_staged,
  input  logic         take,

  output logic [15:0]  discard_gray,
  output logic         busy
);

  localparam int BUFFER_FLITS = 128;

  function automatic logic [2:0] packet_length(input logic [3:0] command);
    case (command)
      CMD_READ:     packet_length = 3'd1;
      CMD_WRITE:    packet_length = 3'd3;
      CMD_MASKED:   packet_length = 3'd3;
      CMD_BITWRITE: packet_length = 3'd5;
      CMD_ADD:      packet_length = 3'd2;
      default:      packet_length = 3'd0;
    endcase
  endfunction

  // port registers
  logic         port_valid;
  logic [127:0] port_data;
  logic         accept;

  assign accept = rx_valid & rx_ready;

  always_ff @(posedge clk_free) begin
    if (core_reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
  end

  always_ff @(posedge clk_free) begin
    if (accept) begin
      port_data <= rx_data;
    end
  end

  // packet decode
  logic [2:0]   write_left;
  logic         at_header;
  logic [2:0]   port_length;
  logic         discard;
  logic         write;
  logic         packet_end;
  logic [127:0] write_data;

  assign at_header = (write_left == 3'd0);
  assign port_length = packet_length(port_data[3:0]);
  assign discard = port_valid & at_header & (port_length == 3'd0);
  assign write = port_valid & ~discard;
  assign packet_end = write & (at_header ? (port_length == 3'd1) : (write_left == 3'd1));
  assign write_data = at_header ? {port_data[127:HDR_LINK_LSB+2], LINK, port_data[HDR_LINK_LSB-1:0]} : port_data;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_left <= 3'd0;
    end else if (write) begin
      write_left <= at_header ? port_length - 3'd1 : write_left - 3'd1;
    end
  end

  // discard counter
  logic [15:0] discard_count;
  logic [15:0] discard_count_next;

  assign discard_count_next = discard_count + 16'd1;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      discard_count <= 16'd0;
      discard_gray <= 16'd0;
    end else if (discard) begin
      discard_count <= discard_count_next;
      discard_gray <= discard_count_next ^ (discard_count_next >> 1);
    end
  end

  // buffer pointers
  // The low half is read one flit ahead of the high half, so the read pointer leads the free
  // pointer by one while a flit waits in the low register file's output.
  logic [7:0] write_pointer;
  logic [7:0] complete_pointer;
  logic [7:0] read_pointer;
  logic [7:0] free_pointer;
  logic       read_ahead;
  logic       advance;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= 8'd0;
      complete_pointer <= 8'd0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (packet_end) begin
        complete_pointer <= write_pointer + 8'd1;
      end
    end
  end

  // request buffer
  logic [63:0] ahead_low;
  logic [63:0] staged_high;

  sram_1r1w_128x64 u_buffer_lo (
    .clk     (clk),
    .rd_en   (read_ahead),
    .rd_addr (read_pointer[6:0]),
    .rd_data (ahead_low),
    .wr_en   (write),
    .wr_addr (write_pointer[6:0]),
    .wr_data (write_data[63:0])
  );

  sram_1r1w_128x64 u_buffer_hi (
    .clk     (clk),
    .rd_en   (advance),
    .rd_addr (free_pointer[6:0]),
    .rd_data (staged_high),
    .wr_en   (write),
    .wr_addr (write_pointer[6:0]),
    .wr_data (write_data[127:64])
  );

  // staged flit
  // The next flit's low half waits in the low register file's output, and its header fields are
  // decoded from there into registers as the flit advances, so the arbiters start from registers
  // and not from the register file's slow output. The staged flit is its low half register and
  // the high register file's output, which is read in the same cycle. Reading ahead lets a
  // one-flit packet advance in the cycle that the one before it is taken.
  logic        ahead_valid;
  logic        staged_valid;
  logic [63:0] staged_low;
  logic [2:0]  ahead_length;
  logic [2:0]  body_left;

  assign ahead_length = packet_length(ahead_low[3:0]);
  assign advance = ahead_valid & (~staged_valid | take);
  assign read_ahead = (~ahead_valid | advance) & (read_pointer != complete_pointer);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ahead_valid <= 1'b0;
      staged_valid <= 1'b0;
      head_valid <= 1'b0;
      read_pointer <= 8'd0;
      free_pointer <= 8'd0;
      body_left <= 3'd0;
    end else begin
      ahead_valid <= read_ahead | (ahead_valid & ~advance);
      staged_valid <= advance | (staged_valid & ~take);
      head_valid <= advance ? (body_left == 3'd0) : (head_valid & ~take);
      if (read_ahead) begin
        read_pointer <= read_pointer + 8'd1;
      end
      if (advance) begin
        free_pointer <= free_pointer + 8'd1;
        body_left <= (body_left == 3'd0) ? ahead_length - 3'd1 : body_left - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      staged_low <= ahead_low;
      head_vault <= 8'd1 << ahead_low[HDR_ADDR_LSB+2:HDR_ADDR_LSB];
      head_length <= ahead_length;
    end
  end

  assign head_flit = {staged_high, staged_low};
  assign head_staged = staged_valid;

  // checks armed
  // The assertions wait until core_reset has been high at eight edges. In a
  // gate-level run beside this RTL every register starts from any state, and
  // core_reset itself can be high by chance at its first edges.
  logic [3:0] reset_edges = '0;
  logic       checks_armed;

  always_ff @(posedge clk) begin
    if (core_reset && !checks_armed) begin
      reset_edges <= reset_edges + 4'd1;
    end
  end

  assign checks_armed = reset_edges[3];

  always_ff @(posedge clk) begin
    if (checks_armed && !core_reset) begin
      assert (!(take && !staged_valid));
    end
  end

  // receive ready
  // Room is counted for the flit in the port register and for one that may be taken at this
  // edge, so the ready register never depends on the rx_valid pin. The synchronizer's output
  // clears it an edge ahead of core_reset, so no flit is taken at the edge that clears the port
  // register.
  logic [8:0] committed;
  logic       ready_next;

  assign committed = {1'b0, write_pointer - free_pointer} + {8'd0, port_valid} + {8'd0, rx_ready};
  assign ready_next = reset_sync_n & ~core_reset & link_enable & (committed < 9'(BUFFER_FLITS));

  always_ff @(posedge clk) begin
    rx_ready <= ready_next;
  end

  // slice clock request
  // The rx_valid pin joins the request at the top, in the last gate ahead of the clock gate.
  assign busy = port_valid | ahead_valid | staged_valid | (read_pointer != complete_pointer) | (ready_next != rx_ready);

endmodule
