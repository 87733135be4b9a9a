// One link port: sends request packets, takes response packets under random back-pressure
module link_agent #(
  parameter int LINK = 0
) (
  input  logic         clk,
  input  logic         rst_core_n,
  output logic         rx_valid,
  input  logic         rx_ready,
  output logic [127:0] rx_data,
  input  logic         tx_valid,
  output logic         tx_ready,
  input  logic [127:0] tx_data
);

  timeunit 1ns;
  timeprecision 1ps;

  import honeybee_pkg::*;
  import honeybee_tb_pkg::*;
  import reference_model_pkg::*;

  request current = null;
  int flit_index = 0;
  int gap_left = 0;
  int tx_pause_left = 0;
  bit rx_taken = 0;
  bit tx_taken = 0;

  // pauses and tx_ready of this link alone, so the agents draw in no particular order
  random_source rng = null;
  int edges_in_reset = 0;
  bit fallen_once = 0;
  bit released_once = 0;

  // response assembly
  logic [127:0] response_flits [3];
  int response_length = 0;
  int response_have = 0;

  // transmit hold check
  bit tx_stalled = 0;
  logic [127:0] tx_stalled_data = '0;

  // what a reset test reads back
  longint first_ready_cycle = -1;
  longint first_transfer_cycle = -1;
  longint cycle = 0;
  bit ready_seen = 0;

  initial begin
    rx_valid = 1'b0;
    rx_data = '0;
    tx_ready = 1'b0;
    for (int i = 0; i < 3; i++) begin
      response_flits[i] = '0;
    end
  end

  // Transfers are taken at the rising edge and the next flit and tx_ready are chosen at the falling
  // one, so what the runs do at a rising edge reaches the ports at the next one in every simulator.
  always @(posedge clk) begin
    bit rx_fire;
    bit tx_fire;
    cycle++;
    rx_fire = rx_valid === 1'b1 && rx_ready === 1'b1;
    tx_fire = tx_valid === 1'b1 && tx_ready === 1'b1;

    // reset: ports go quiet, and whatever is in flight is lost
    if (!rst_core_n) begin
      fallen_once = 1;
      edges_in_reset++;
      ready_seen = 0;
      if (edges_in_reset > PORT_OPEN_EDGES && released_once) begin
        if (rx_ready !== 1'b0) begin
          model.fail($sformatf("link%0d_rx_ready is %b at clk_core edge %0d of a core reset", LINK, rx_ready,
                               edges_in_reset));
        end
        if (tx_valid !== 1'b0) begin
          model.fail($sformatf("link%0d_tx_valid is %b at clk_core edge %0d of a core reset", LINK, tx_valid,
                               edges_in_reset));
        end
      end
      // A transfer at the first edge of a reset counts, and the reset then
      // loses it.
      if (edges_in_reset > PORT_OPEN_EDGES || !released_once) begin
        rx_fire = 0;
        tx_fire = 0;
      end
      if (edges_in_reset == PORT_OPEN_EDGES + 1) begin
        if (current != null && flit_index > 0) begin
          current = null;
          flit_index = 0;
          model.agent_holding[LINK] = 0;
        end
        model.link_reset(LINK);
        response_have = 0;
        tx_stalled = 0;
      end
    end else if (!fallen_once) begin
      // before the first core reset the ports show whatever state the block started in
      rx_fire = 0;
      tx_fire = 0;
    end else begin
      edges_in_reset = 0;
      released_once = 1;
      if ($isunknown(rx_ready) || $isunknown(tx_valid)) begin
        model.fail($sformatf("link %0d: rx_ready %b, tx_valid %b after reset", LINK, rx_ready, tx_valid));
      end
      if (rx_ready === 1'b1 && !ready_seen) begin
        ready_seen = 1;
        first_ready_cycle = cycle;
        first_transfer_cycle = rx_fire ? cycle : -1;
      end
    end

    // a response flit, once offered, stays until taken
    if (tx_stalled && edges_in_reset == 0 && (tx_valid !== 1'b1 || tx_data !== tx_stalled_data)) begin
      model.fail($sformatf("link %0d dropped or changed a response flit before it was taken", LINK));
    end
    tx_stalled = released_once && tx_valid === 1'b1 && !tx_fire && edges_in_reset == 0;
    tx_stalled_data = tx_data;

    if (rx_fire) begin
      if (flit_index == 0) begin
        model.header_sent(current);
      end
      flit_index++;
      if (flit_index == current.flit_count()) begin
        current = null;
        flit_index = 0;
        model.agent_holding[LINK] = 0;
        gap_left = model.packet_gap[LINK];
      end else begin
        gap_left = model.flit_gap[LINK];
      end
    end

    if (tx_fire) begin
      take_response_flit(tx_data);
    end
    rx_taken = rx_fire;
    tx_taken = tx_fire;
  end

  always @(negedge clk) begin
    bit present;
    logic [127:0] next_flit;
    if (rng == null) begin
      rng = new(model.seed ^ (64'(LINK + 1) * 64'h6A09_E667_F3BC_C909));
    end

    // next request flit; a flit on offer stays until taken
    present = rx_valid === 1'b1 && !rx_taken && current != null;
    if (!present && gap_left > 0) begin
      gap_left--;
    end else if (!present && rng.percent(100 - model.rx_gap_percent[LINK])) begin
      if (current == null) begin
        current = model.next_packet(LINK);
        flit_index = 0;
        model.agent_holding[LINK] = current != null;
      end
      present = current != null;
    end
    next_flit = '0;
    if (present) begin
      next_flit = current.flit(flit_index);
    end
    rx_valid <= present;
    rx_data <= next_flit;
    // a taken response flit may hold tx_ready low for a few cycles
    if (tx_taken && model.tx_pause_max[LINK] > 0) begin
      tx_pause_left = rng.below(model.tx_pause_max[LINK] + 1);
    end
    if (tx_pause_left > 0) begin
      tx_pause_left--;
      tx_ready <= 1'b0;
    end else begin
      tx_ready <= rng.percent(model.tx_ready_percent[LINK]);
    end
  end

  task automatic take_response_flit(input logic [127:0] flit);
    if (response_have == 0) begin
      case (flit[3:0])
        RSP_READ_DATA:  response_length = 3;
        RSP_COMPLETION: response_length = 1;
        default: begin
          model.fail($sformatf("link %0d response header %h has kind %0d", LINK, flit, flit[3:0]));
          return;
        end
      endcase
    end
    response_flits[response_have] = flit;
    response_have++;
    if (response_have == response_length) begin
      model.response(LINK, response_flits[0], response_flits[1], response_flits[2]);
      response_have = 0;
    end
  endtask

endmodule
