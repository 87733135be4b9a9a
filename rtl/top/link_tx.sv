// Link transmit slice: landing buffer for the response bus and the transmit port registers.
// The response crossbar reserves a slot here for every flit before popping it, so flits still
// on the bus when the link stops taking them always find room. A slot is released when its flit
// moves into the port register.
module link_tx #(
  parameter int DEPTH = 6
) (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         reset_sync_n,

  input  logic         arrive,
  input  logic [127:0] arrive_flit,
  output logic         slot_release,

  output logic         tx_valid,
  input  logic         tx_ready,
  output logic [127:0] tx_data,

  output logic         busy
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  // landing buffer
  logic [127:0]          slots [DEPTH];
  logic [DEPTH-1:0]      write_enable;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS:0]   count;
  logic                  move;

  assign move = (count != '0) & (~tx_valid | tx_ready);

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    assign write_enable[slot] = arrive && write_index == INDEX_BITS'(slot);

    always_ff @(posedge clk) begin
      if (write_enable[slot]) begin
        slots[slot] <= arrive_flit;
      end
    end
  end

  // linkN_tx_ready comes late in the cycle, so it only selects between counts
  // formed ahead of it.
  logic [INDEX_BITS:0] count_kept;
  logic [INDEX_BITS:0] count_moved;

  assign count_kept = count + (INDEX_BITS+1)'(arrive);
  assign count_moved = count_kept - (INDEX_BITS+1)'(1);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (arrive) begin
        write_index <= (write_index == INDEX_BITS'(DEPTH - 1)) ? '0 : write_index + INDEX_BITS'(1);
      end
      if (move) begin
        read_index <= (read_index == INDEX_BITS'(DEPTH - 1)) ? '0 : read_index + INDEX_BITS'(1);
      end
      count <= move ? count_moved : count_kept;
    end
  end

  // port registers
  // tx_valid also clears on the synchronizer's output, so no flit leaves at the edge at which
  // the slice first takes the reset.
  always_ff @(posedge clk) begin
    if (core_reset || !reset_sync_n) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= move | (tx_valid & ~tx_ready);
    end
  end

  logic [127:0] oldest;

  always_comb begin
    oldest = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      oldest |= {128{read_index == INDEX_BITS'(slot)}} & slots[slot];
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      tx_data <= oldest;
    end
  end

  assign slot_release = move;

  // slice clock request
  // The request leaves out tx_ready, which reaches the gate's enable too late:
  // a flit waiting in the buffer or at the port keeps the clock running.
  assign busy = (count != '0) | tx_valid;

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
      assert (!(arrive && count == (INDEX_BITS+1)'(DEPTH) && !move));
    end
  end

endmodule
