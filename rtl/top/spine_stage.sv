// Spine datapath: the head-end registers of every spine bus and the logic of the four columns.
// Request buses leave head registers and run east past every column, with a relay register in
// column 2, and each column's taps feed the vaults' own lane registers. Response flits wait at
// their column in a buffer per vault lane, and a notice of each flit runs west from the vault's
// output registers to a capture register at the head, through a relay register for columns 2 and 3,
// as do the request credits. The head's pops travel east to a capture register at each column, the
// popped flit goes into the column's output register for its link, and the columns OR these
// registers onto the link's response bus, which lands in the link's transmit buffer.
// Column c holds vault c (north row) and vault c + 4 (south row); lane numbers are 2 * vault + lane.
module spine_stage
  import honeybee_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  reset_sync_n,
  input  logic                  test_mode,

  // request flits from the head
  input  logic [3:0]            send,
  input  logic [3:0]            send_sop,
  input  logic [3:0][2:0]       send_vault,
  input  logic [3:0]            send_lane,
  input  logic [3:0][127:0]     send_flit,
  input  logic [3:0]            send_staged,
  output logic [15:0]           credit_return,

  // vault request lanes
  output logic [7:0][1:0]       vault_req_valid,
  output logic [7:0][1:0]       vault_req_sop,
  output logic [7:0][255:0]     vault_req_data,
  input  logic [7:0][1:0]       vault_req_credit,

  // vault response lanes
  input  logic [7:0][1:0]       vault_rsp_valid,
  input  logic [7:0][1:0]       vault_rsp_sop,
  input  logic [7:0][3:0]       vault_rsp_link,
  input  logic [7:0][255:0]     vault_rsp_data,
  output logic [7:0][1:0]       vault_rsp_credit,

  // response flits towards the head
  output logic [15:0]           notify_valid,
  output logic [15:0]           notify_sop,
  output logic [15:0][1:0]      notify_link,
  output logic [15:0]           notify_long,
  input  logic [3:0]            pop_valid,
  input  logic [3:0][3:0]       pop_lane,
  output logic [3:0]            arrive,
  output logic [3:0][127:0]     arrive_flit
);

  localparam int BUFFER_BITS = $clog2(RSP_LANE_DEPTH);

  // A vault holds at most 64 operations and 24 request flits, and two response flits sit in its
  // output registers, so at most 90 packets are outstanding.
  localparam int PENDING_BITS = 7;

  // head-end reset
  // The head end and each column take the core reset from a register of their own, so the
  // reset's long wire from the clock and reset unit ends at one flop each. These registers leave
  // reset a cycle after the rest of the top, which is safe because no credit, notice or pop can
  // reach the spine until the vaults' own resets end many cycles later. The request valids and
  // the response credits that leave for the vaults also clear on the synchronizer's output, so
  // they are low from the edge at which the top first takes the reset.
  logic head_reset;

  always_ff @(posedge clk) begin
    head_reset <= core_reset;
  end

  // request bus head registers
  // Each link's vault lane is decoded ahead of its register, one bit a lane, so that a vault's tap
  // is an OR of four register bits and no compare sits between the head and a west vault. A
  // register of its own tells the relay that a flit goes east.
  localparam logic [15:0] EAST_LANES = 16'hf0f0;

  logic [3:0][15:0]  bus_target;
  logic [3:0]        bus_east;
  logic [3:0]        bus_sop;
  logic [3:0][127:0] bus_flit;

  always_ff @(posedge clk) begin
    for (int link = 0; link < 4; link++) begin
      if (head_reset || !reset_sync_n || !send[link]) begin
        bus_target[link] <= '0;
        bus_east[link] <= 1'b0;
      end else begin
        bus_target[link] <= 16'd1 << {send_vault[link], send_lane[link]};
        bus_east[link] <= send_vault[link][1];
      end
    end
  end

  always_ff @(posedge clk) begin
    bus_sop <= send_sop;
  end

  // The flit loads whenever one is staged rather than on the grant, which comes too late for a
  // clock gate enable. The target bits qualify it at every tap. Each link's flit register has a
  // gate of its own: synthesis took the enable for late and kept a multiplexer on every bit, so
  // the 512 bits were clocked in every idle cycle.
  logic [3:0] clk_flit;

  for (genvar link = 0; link < 4; link++) begin : g_flit
    clock_gate u_gate (
      .clk     (clk),
      .en      (send_staged[link]),
      .test_en (test_mode),
      .gclk    (clk_flit[link])
    );

    always_ff @(posedge clk_flit[link]) begin
      bus_flit[link] <= send_flit[link];
    end
  end

  // request credit capture at the head
  // The credits of columns 2 and 3 come through the column's relay, a cycle later.
  logic [7:0][1:0] req_credit_west;

  always_ff @(posedge clk) begin
    if (head_reset) begin
      credit_return <= '0;
    end else begin
      credit_return <= req_credit_west;
    end
  end

  // flit notice capture at the head
  logic [15:0]      notice_valid;
  logic [15:0]      notice_sop;
  logic [15:0][1:0] notice_link;
  logic [15:0]      notice_long;

  always_ff @(posedge clk) begin
    if (head_reset) begin
      notify_valid <= '0;
    end else begin
      notify_valid <= notice_valid;
    end
  end

  always_ff @(posedge clk) begin
    notify_sop <= notice_sop;
    notify_link <= notice_link;
    notify_long <= notice_long;
  end

  // pop head registers
  // arrive follows a pop through the column capture and the column output register, so it is
  // high in the cycle the flit is on the response bus at the head.
  logic [3:0]      pop_bus_valid;
  logic [3:0][3:0] pop_bus_lane;
  logic [3:0]      pop_column;

  always_ff @(posedge clk) begin
    if (head_reset) begin
      pop_bus_valid <= '0;
      pop_column <= '0;
      arrive <= '0;
    end else begin
      pop_bus_valid <= pop_valid;
      pop_column <= pop_bus_valid;
      arrive <= pop_column;
    end
  end

  always_ff @(posedge clk) begin
    for (int link = 0; link < 4; link++) begin
      if (pop_valid[link]) begin
        pop_bus_lane[link] <= pop_lane[link];
      end
    end
  end

  // columns, west to east
  logic [4:0][3:0][127:0] merged;

  assign merged[4] = '0;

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

  // request bus relay
  // The request buses run about 850 um from the head to the east columns, more than a cycle, so
  // they pass a register in column 2, midway. Columns 2 and 3 tap the relay a cycle after columns
  // 0 and 1 tap the bus.
  logic [3:0][15:0]  east_target;
  logic [3:0]        east_sop;
  logic [3:0][127:0] east_flit;

  for (genvar column = 0; column < 4; column++) begin : g_column

    // column reset
    logic column_reset;

    always_ff @(posedge clk) begin
      column_reset <= core_reset;
    end

    if (column == 2) begin : g_relay
      logic [3:0][15:0]  relay_target;
      logic [3:0]        relay_sop;
      logic [3:0][127:0] relay_flit;

      always_ff @(posedge clk) begin
        for (int link = 0; link < 4; link++) begin
          if (column_reset || !reset_sync_n) begin
            relay_target[link] <= '0;
          end else begin
            relay_target[link] <= bus_target[link] & EAST_LANES;
          end
        end
      end

      // A gate for each link, as at the head
      logic [3:0] clk_relay;

      for (genvar link = 0; link < 4; link++) begin : g_relay_flit
        clock_gate u_gate (
          .clk     (clk),
          .en      (bus_east[link]),
          .test_en (test_mode),
          .gclk    (clk_relay[link])
        );

        always_ff @(posedge clk_relay[link]) begin
          relay_sop[link] <= bus_sop[link];
          relay_flit[link] <= bus_flit[link];
        end
      end

      assign east_target = relay_target;
      assign east_sop = relay_sop;
      assign east_flit = relay_flit;
    end

    // request bus at this column
    logic [3:0][15:0]  tap_target;
    logic [3:0]        tap_sop;
    logic [3:0][127:0] tap_flit;

    if (column < 2) begin : g_near
      assign tap_target = bus_target;
      assign tap_sop = bus_sop;
      assign tap_flit = bus_flit;
    end else begin : g_far
      assign tap_target = east_target;
      assign tap_sop = east_sop;
      assign tap_flit = east_flit;
    end

    // request taps
    // At most one link names a given vault lane in a cycle, so the taps are plain AND-OR.
    for (genvar row = 0; row < 2; row++) begin : g_tap
      localparam logic [2:0] VAULT = 3'(column + 4 * row);

      always_comb begin
        vault_req_valid[VAULT] = '0;
        vault_req_sop[VAULT] = '0;
        vault_req_data[VAULT] = '0;
        for (int lane = 0; lane < 2; lane++) begin
          for (int link = 0; link < 4; link++) begin
            logic select;
            select = tap_target[link][2*VAULT+lane];
            vault_req_valid[VAULT][lane] |= select;
            vault_req_sop[VAULT][lane] |= select & tap_sop[link];
            vault_req_data[VAULT][lane*128 +: 128] |= {128{select}} & tap_flit[link];
          end
        end
      end
    end

    // request credit relay
    for (genvar row = 0; row < 2; row++) begin : g_credit
      localparam logic [2:0] VAULT = 3'(column + 4 * row);

      if (column >= 2) begin : g_relay
        logic [1:0] relay_credit;

        always_ff @(posedge clk) begin
          if (column_reset) begin
            relay_credit <= '0;
          end else begin
            relay_credit <= vault_req_credit[VAULT];
          end
        end

        assign req_credit_west[VAULT] = relay_credit;
      end else begin : g_direct
        assign req_credit_west[VAULT] = vault_req_credit[VAULT];
      end
    end

    // expected responses
    // Every request header tapped into a vault is answered by exactly one response packet, so a
    // vault's lanes stay open while it has a header without its ended response. A read response
    // ends with its second data flit, any other with its header.
    logic [1:0] vault_open;
    logic [3:0] packet_end;

    for (genvar row = 0; row < 2; row++) begin : g_pending
      localparam logic [2:0] VAULT = 3'(column + 4 * row);

      logic [PENDING_BITS-1:0] pending;
      logic [PENDING_BITS-1:0] headers;
      logic [PENDING_BITS-1:0] ended;

      assign headers = PENDING_BITS'(vault_req_valid[VAULT][0] & vault_req_sop[VAULT][0]) +
                       PENDING_BITS'(vault_req_valid[VAULT][1] & vault_req_sop[VAULT][1]);
      assign ended = PENDING_BITS'(packet_end[2*row]) + PENDING_BITS'(packet_end[2*row+1]);
      assign vault_open[row] = pending != '0;

      always_ff @(posedge clk) begin
        if (column_reset) begin
          pending <= '0;
        end else begin
          pending <= pending + headers - ended;
        end
      end

      always_ff @(posedge clk) begin
        if (checks_armed && !column_reset) begin
          assert ((PENDING_BITS+1)'(pending) + (PENDING_BITS+1)'(headers) < (PENDING_BITS+1)'(2 ** PENDING_BITS));
        end
      end
    end

    // pop capture at the column
    // Local lane k is {row, lane}, so the lane's vault is column + 4 * k[1].
    logic [3:0]      column_pop;
    logic [3:0][1:0] column_pop_local;

    logic [3:0]      pop_here;

    always_comb begin
      for (int link = 0; link < 4; link++) begin
        pop_here[link] = pop_bus_valid[link] && pop_bus_lane[link][2:1] == 2'(column);
      end
    end

    always_ff @(posedge clk) begin
      if (column_reset || !reset_sync_n) begin
        column_pop <= '0;
      end else begin
        column_pop <= pop_here;
      end
    end

    always_ff @(posedge clk) begin
      for (int link = 0; link < 4; link++) begin
        column_pop_local[link] <= {pop_bus_lane[link][3], pop_bus_lane[link][0]};
      end
    end

    // response lane buffers
    logic [3:0][127:0] lane_head;

    for (genvar local_lane = 0; local_lane < 4; local_lane++) begin : g_lane
      localparam int ROW = local_lane / 2;
      localparam int LANE = local_lane % 2;
      localparam logic [2:0] VAULT = 3'(column + 4 * ROW);
      localparam int GLOBAL = 2 * (column + 4 * ROW) + LANE;

      logic                   in_valid;
      logic                   in_sop;
      logic [127:0]           in_flit;
      logic [BUFFER_BITS:0]   write_pointer;
      logic [BUFFER_BITS:0]   read_pointer;
      logic                   full;
      logic                   popped;
      logic                   data_second;

      logic                   in_long;
      logic [1:0]             in_link;

      assign in_valid = vault_rsp_valid[VAULT][LANE];
      assign in_sop = vault_rsp_sop[VAULT][LANE];
      assign in_link = vault_rsp_link[VAULT][2*LANE +: 2];

      // Response kinds are 8 and 9 only, so bit 0 of the kind tells a read header without a
      // compare on the vault side of the spine.
      assign in_long = ~vault_rsp_data[VAULT][128*LANE];

      // flit notice to the head
      // From columns 2 and 3 the notice runs over 800 um after the vault's clock to output, more
      // than a cycle, so it passes a relay register in the column and reaches the head a cycle
      // after the flit is in the lane buffer. The head then pops the lane a cycle later.
      if (column >= 2) begin : g_notice_relay
        logic       relay_valid;
        logic       relay_sop;
        logic [1:0] relay_link;
        logic       relay_long;

        always_ff @(posedge clk) begin
          if (column_reset) begin
            relay_valid <= 1'b0;
          end else begin
            relay_valid <= in_valid;
          end
        end

        always_ff @(posedge clk) begin
          relay_sop <= in_sop;
          relay_link <= in_link;
          relay_long <= in_long;
        end

        assign notice_valid[GLOBAL] = relay_valid;
        assign notice_sop[GLOBAL] = relay_sop;
        assign notice_link[GLOBAL] = relay_link;
        assign notice_long[GLOBAL] = relay_long;
      end else begin : g_notice_direct
        assign notice_valid[GLOBAL] = in_valid;
        assign notice_sop[GLOBAL] = in_sop;
        assign notice_link[GLOBAL] = in_link;
        assign notice_long[GLOBAL] = in_long;
      end

      // vault number into the response header
      always_comb begin
        in_flit = vault_rsp_data[VAULT][128*LANE +: 128];
        if (in_sop) begin
          in_flit[RSP_VAULT_LSB +: 3] = VAULT;
        end
      end

      // packet ends
      // Data flits come in pairs, so one bit tells the second from the first.
      assign packet_end[local_lane] = in_valid && (in_sop ? !in_long : data_second);

      always_ff @(posedge clk) begin
        if (column_reset) begin
          data_second <= 1'b0;
        end else if (in_valid && !in_sop) begin
          data_second <= !data_second;
        end
      end

      // buffer entries, one write enable each
      // The entry under the write pointer takes the vault's flit in every cycle in which the vault
      // is open and the lane is not full, and the pointer moves on when the flit is valid. This
      // keeps the write enables on local registers, because synthesis gives no clock gate to an
      // enable that comes from the vault's pins. A full lane has no free entry to load, and its
      // vault holds no credit.
      logic [RSP_LANE_DEPTH-1:0] write_enable;
      logic [127:0]              entries [RSP_LANE_DEPTH];

      assign full = (write_pointer ^ read_pointer) == {1'b1, BUFFER_BITS'(0)};

      for (genvar entry = 0; entry < RSP_LANE_DEPTH; entry++) begin : g_entry
        assign write_enable[entry] = vault_open[ROW] && !full && write_pointer[BUFFER_BITS-1:0] == BUFFER_BITS'(entry);

        always_ff @(posedge clk) begin
          if (write_enable[entry]) begin
            entries[entry] <= in_flit;
          end
        end
      end

      // pops and credits
      always_comb begin
        popped = 1'b0;
        for (int link = 0; link < 4; link++) begin
          if (column_pop[link] && column_pop_local[link] == 2'(local_lane)) begin
            popped = 1'b1;
          end
        end
      end

      assign lane_head[local_lane] = entries[read_pointer[BUFFER_BITS-1:0]];
      assign vault_rsp_credit[VAULT][LANE] = popped;

      always_ff @(posedge clk) begin
        if (column_reset) begin
          write_pointer <= '0;
          read_pointer <= '0;
        end else begin
          if (in_valid) begin
            write_pointer <= write_pointer + (BUFFER_BITS+1)'(1);
          end
          if (popped) begin
            read_pointer <= read_pointer + (BUFFER_BITS+1)'(1);
          end
        end
      end

      always_ff @(posedge clk) begin
        if (checks_armed && !column_reset) begin
          assert (!(in_valid && full));
          assert (!(in_valid && !vault_open[ROW]));
        end
      end
    end

    // column output registers
    // A register loads the popped flit, then zero in the next cycle, so an idle register holds
    // zero and the bus needs no valid at the merge. The reset loads zero as well, because the
    // bus ORs every column's register.
    logic [3:0][127:0] column_flit;
    logic [127:0]      column_out [4];
    logic [3:0]        column_load;

    always_comb begin
      for (int link = 0; link < 4; link++) begin
        column_flit[link] = '0;
        for (int local_lane = 0; local_lane < 4; local_lane++) begin
          column_flit[link] |= {128{column_pop[link] && column_pop_local[link] == 2'(local_lane)}} & lane_head[local_lane];
        end
      end
    end

    // The enable is a register of its own, high through the reset, in the pop cycle and in the
    // cycle after, so that synthesis gives the output flops a clock gate. An enable built from
    // column_pop and a delayed copy of it kept its multiplexer, which clocks them in every cycle.
    always_ff @(posedge clk) begin
      column_load <= {4{core_reset}} | pop_here | column_pop;
    end

    for (genvar link = 0; link < 4; link++) begin : g_out
      always_ff @(posedge clk) begin
        if (column_load[link]) begin
          column_out[link] <= column_flit[link];
        end
      end
    end

    // response bus merge
    for (genvar link = 0; link < 4; link++) begin : g_merge
      assign merged[column][link] = merged[column + 1][link] | column_out[link];
    end
  end

  assign arrive_flit = merged[0];

endmodule
