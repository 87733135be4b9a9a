// Register ring host: sends whole frames and checks what leaves the ring
module ring_host (
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  output logic        ring_in_valid,
  output logic [15:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [15:0] ring_out_data
);

  timeunit 1ns;
  timeprecision 1ps;

  import honeybee_pkg::*;
  import honeybee_tb_pkg::*;
  import reference_model_pkg::*;

  // A host sends no valid word before the fifth clk_ring edge after rst_ring_n rises.
  localparam int FIRST_EDGE = 5;

  longint edge_count = 0;
  int edges_in_reset = 0;
  int edges_since_release = 0;
  bit armed = 0;

  ring_frame sending = null;
  int word_index = 0;
  ring_frame in_flight [$];

  bit have_header = 0;
  logic [15:0] out_header = '0;
  longint out_header_edge = 0;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  always @(posedge clk_ring) begin
    bit drive;
    logic [15:0] next_word;
    edge_count++;

    // reset: frames in the ring are lost
    if (!rst_ring_n) begin
      edges_in_reset++;
      edges_since_release = 0;
      if (edges_in_reset > PORT_OPEN_EDGES && armed && ring_out_valid !== 1'b0) begin
        model.fail($sformatf("ring_out_valid is %b at clk_ring edge %0d of a ring reset", ring_out_valid,
                             edges_in_reset));
      end
      if (edges_in_reset == 1) begin
        foreach (in_flight[i]) begin
          in_flight[i].done = 1;
          in_flight[i].lost = 1;
        end
        in_flight.delete();
        if (sending != null) begin
          sending.done = 1;
          sending.lost = 1;
          sending = null;
        end
        have_header = 0;
      end
    end else begin
      edges_in_reset = 0;
      edges_since_release++;
      armed = 1;
    end

    if (model.verbose && (ring_out_valid === 1'b1 || ring_in_valid === 1'b1)) begin
      $display("%0.3f ns ring edge %0d: in %b %04h out %b %04h", $realtime, edge_count, ring_in_valid, ring_in_data,
               ring_out_valid, ring_out_data);
    end

    // what leaves the ring
    if (rst_ring_n && armed) begin
      if ($isunknown(ring_out_valid)) begin
        model.fail("ring_out_valid unknown after reset");
      end else if (ring_out_valid === 1'b1) begin
        if (!have_header) begin
          have_header = 1;
          out_header = ring_out_data;
          out_header_edge = edge_count;
        end else begin
          have_header = 0;
          take_output(out_header, ring_out_data, out_header_edge);
        end
      end else if (have_header) begin
        model.fail($sformatf("ring frame header %04h left without its data word", out_header));
        have_header = 0;
      end
    end

    // what the ring takes at this edge
    if (ring_in_valid === 1'b1 && sending != null) begin
      if (word_index == 0) begin
        sending.input_edge = edge_count;
        model.ring_sent(sending);
        word_index = 1;
      end else begin
        in_flight.push_back(sending);
        sending = null;
        word_index = 0;
      end
    end

    // next word
    // A frame posted at this very edge waits for the next one, whichever process the simulator runs
    // first.
    drive = 0;
    if (rst_ring_n && edges_since_release >= FIRST_EDGE - 1) begin
      if (sending == null && model.ring_queue.size() > 0 && model.ring_queue[0].posted < $realtime) begin
        sending = model.ring_queue.pop_front();
        word_index = 0;
      end
      drive = sending != null;
    end
    next_word = 16'h0000;
    if (drive) begin
      next_word = (word_index == 0) ? sending.header() : sending.data;
    end
    ring_in_valid <= drive;
    ring_in_data <= next_word;
  end

  task automatic take_output(input logic [15:0] header, input logic [15:0] data, input longint header_edge);
    ring_frame frame;
    if (in_flight.size() == 0) begin
      model.fail($sformatf("ring frame %04h %04h left the ring, none was sent", header, data));
      return;
    end
    frame = in_flight.pop_front();
    if (header_edge - frame.input_edge != RING_LATENCY) begin
      model.fail($sformatf("ring frame %04h took %0d clk_ring cycles, expected %0d", frame.header(),
                           header_edge - frame.input_edge, RING_LATENCY));
    end
    model.ring_output(frame, header, data, $realtime);
  endtask

endmodule
