// Spine datapath: the head-end registers of every spine bus and the logic of the four columns.
// Request buses leave head registers and run east past every column, whose taps feed the
// vaults' own lane registers. Response flits wait at their column in a buffer per vault lane
// while a notice of each flit runs west from the vault's output registers to the head. The
// head's pops travel east, and each column ORs the popped lane onto the link's response bus
// running west, which lands in the link's transmit buffer.
// Column c holds vault c (north row) and vault c + 4 (south row); lane numbers are 2 * vault + lane.
module spine_stage
  import honeybee_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_reset,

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

  // request bus head registers
  logic [3:0]        bus_valid;
  logic [3:0]        bus_sop;
  logic [3:0][2:0]   bus_vault;
  logic [3:0]        bus_lane;
  logic [3:0][127:0] bus_flit;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      bus_valid <= '0;
    end else begin
      bus_valid <= send;
    end
  end

  // The flit loads whenever one is staged rather than on the grant, which comes too late for a
  // clock gate enable. bus_valid qualifies it at every tap.
  always_ff @(posedge clk) begin
    bus_sop <= send_sop;
    bus_vault <= send_vault;
    bus_lane <= send_lane;
    for (int link = 0; link < 4; link++) begin
      if (send_staged[link]) begin
        bus_flit[link] <= send_flit[link];
      end
    end
  end

  // request credit capture at the head
  always_ff @(posedge clk) begin
    if (core_reset) begin
      credit_return <= '0;
    end else begin
      credit_return <= vault_req_credit;
    end
  end

  // pop head registers
  logic [3:0]      pop_bus_valid;
  logic [3:0][3:0] pop_bus_lane;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pop_bus_valid <= '0;
      arrive <= '0;
    end else begin
      pop_bus_valid <= pop_valid;
      arrive <= pop_bus_valid;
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

  for (genvar column = 0; column < 4; column++) begin : g_column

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
            select = bus_valid[link] && bus_vault[link] == VAULT && bus_lane[link] == 1'(lane);
            vault_req_valid[VAULT][lane] |= select;
            vault_req_sop[VAULT][lane] |= select & bus_sop[link];
            vault_req_data[VAULT][lane*128 +: 128] |= {128{select}} & bus_flit[link];
          end
        end
      end
    end

    // pop capture at the column
    // Local lane k is {row, lane}, so the lane's vault is column + 4 * k[1].
    logic [3:0]      column_pop;
    logic [3:0][1:0] column_pop_local;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        column_pop <= '0;
      end else begin
        for (int link = 0; link < 4; link++) begin
          column_pop[link] <= pop_bus_valid[link] && pop_bus_lane[link][2:1] == 2'(column);
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int link = 0; link < 4; link++) begin
        column_pop_local[link] <= {pop_bus_lane[link][3], pop_bus_lane[link][0]};
      end
    end

    // response lane buffers
    logic [3:0][RSP_LANE_DEPTH-1:0][127:0] buffer;
    logic [3:0][BUFFER_BITS-1:0]           buffer_write;
    logic [3:0][BUFFER_BITS-1:0]           buffer_read;
    logic [3:0]                            lane_popped;
    logic [3:0][127:0]                     lane_head;

    for (genvar local_lane = 0; local_lane < 4; local_lane++) begin : g_lane
      localparam int ROW = local_lane / 2;
      localparam int LANE = local_lane % 2;
      localparam logic [2:0] VAULT = 3'(column + 4 * ROW);
      localparam int GLOBAL = 2 * (column + 4 * ROW) + LANE;

      logic         in_valid;
      logic         in_sop;
      logic [127:0] in_flit;

      assign in_valid = vault_rsp_valid[VAULT][LANE];
      assign in_sop = vault_rsp_sop[VAULT][LANE];

      // flit notice to the head
      // These run from the vault's output registers straight to the head's lane state, so the
      // response credit loop has one spine crossing each way.
      assign notify_valid[GLOBAL] = in_valid;
      assign notify_sop[GLOBAL] = in_sop;
      assign notify_link[GLOBAL] = vault_rsp_link[VAULT][2*LANE +: 2];
      assign notify_long[GLOBAL] = (vault_rsp_data[VAULT][128*LANE +: 4] == RSP_READ_DATA);

      // vault number into the response header
      always_comb begin
        in_flit = vault_rsp_data[VAULT][128*LANE +: 128];
        if (in_sop) begin
          in_flit[RSP_VAULT_LSB +: 3] = VAULT;
        end
      end

      always_ff @(posedge clk) begin
        if (in_valid) begin
          buffer[local_lane][buffer_write[local_lane]] <= in_flit;
        end
      end

      // pops and credits
      always_comb begin
        lane_popped[local_lane] = 1'b0;
        for (int link = 0; link < 4; link++) begin
          if (column_pop[link] && column_pop_local[link] == 2'(local_lane)) begin
            lane_popped[local_lane] = 1'b1;
          end
        end
      end

      assign lane_head[local_lane] = buffer[local_lane][buffer_read[local_lane]];
      assign vault_rsp_credit[VAULT][LANE] = lane_popped[local_lane];

      always_ff @(posedge clk) begin
        if (core_reset) begin
          buffer_write[local_lane] <= '0;
          buffer_read[local_lane] <= '0;
        end else begin
          if (in_valid) begin
            buffer_write[local_lane] <= buffer_write[local_lane] + BUFFER_BITS'(1);
          end
          if (lane_popped[local_lane]) begin
            buffer_read[local_lane] <= buffer_read[local_lane] + BUFFER_BITS'(1);
          end
        end
      end
    end

    // response bus merge
    logic [3:0][127:0] column_flit;

    always_comb begin
      for (int link = 0; link < 4; link++) begin
        column_flit[link] = '0;
        for (int local_lane = 0; local_lane < 4; local_lane++) begin
          column_flit[link] |= {128{column_pop[link] && column_pop_local[link] == 2'(local_lane)}} & lane_head[local_lane];
        end
      end
    end

    assign merged[column] = merged[column + 1] | column_flit;
  end

  assign arrive_flit = merged[0];

endmodule
