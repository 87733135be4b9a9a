// Request crossbar control at the head of the spine.
// Each vault has a round-robin arbiter over the links whose staged header names it. A grant
// gives the link a free lane of that vault with credits for the whole packet, and the link then
// sends one flit a cycle on its request bus with that vault and lane until the packet is out.
// Lanes are numbered 2 * vault + lane, and a vault grants at most one packet a cycle.
module req_xbar
  import honeybee_pkg::*;
(
  input  logic             clk,
  input  logic             core_reset,

  input  logic [3:0]       head_valid,
  input  logic [3:0][7:0]  head_vault,
  input  logic [3:0][2:0]  head_length,
  output logic [3:0]       take,

  output logic [3:0]       send_sop,
  output logic [3:0][2:0]  send_vault,
  output logic [3:0]       send_lane,

  input  logic [15:0]      credit_return
);

  localparam int CREDIT_BITS = $clog2(REQ_LANE_DEPTH + 1);

  // packet in progress per link
  logic [3:0][2:0] stream_left;
  logic [3:0][2:0] stream_vault;
  logic [3:0]      stream_lane;
  logic [3:0]      streaming;

  // credits per lane
  logic [15:0][CREDIT_BITS-1:0] credits;

  always_comb begin
    for (int link = 0; link < 4; link++) begin
      streaming[link] = (stream_left[link] != 3'd0);
    end
  end

  // lanes busy with a packet
  logic [15:0] lane_busy;

  always_comb begin
    lane_busy = '0;
    for (int link = 0; link < 4; link++) begin
      if (streaming[link]) begin
        lane_busy[{stream_vault[link], stream_lane[link]}] = 1'b1;
      end
    end
  end

  // credit thresholds
  // A grant is charged one cycle later from registers, and the thresholds subtract the charge
  // still pending, so the late staged header only selects a flag and the counter adder is off
  // the grant path.
  logic [15:0][2:0]             charge;
  logic [15:0][CREDIT_BITS-1:0] credit_free;
  logic [15:0][7:0]             credit_enough;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      credit_free[lane] = credits[lane] - CREDIT_BITS'(charge[lane]);
      for (int length = 0; length < 8; length++) begin
        credit_enough[lane][length] = (credit_free[lane] >= CREDIT_BITS'(length));
      end
    end
  end

  // lane choice per link
  // The staged header's vault comes one-hot from a register, so each link's lane flags are an
  // AND-OR over the vaults rather than a multiplexer behind a decoder.
  logic [3:0][2:0] head_number;
  logic [3:0]      lane_ok0;
  logic [3:0]      lane_ok1;
  logic [3:0]      eligible;
  logic [3:0]      grant_lane;

  always_comb begin
    for (int link = 0; link < 4; link++) begin
      head_number[link] = '0;
      lane_ok0[link] = 1'b0;
      lane_ok1[link] = 1'b0;
      for (int vault = 0; vault < 8; vault++) begin
        if (head_vault[link][vault]) begin
          head_number[link] |= 3'(vault);
        end
        lane_ok0[link] |= head_vault[link][vault] & ~lane_busy[2*vault] & credit_enough[2*vault][head_length[link]];
        lane_ok1[link] |= head_vault[link][vault] & ~lane_busy[2*vault+1] & credit_enough[2*vault+1][head_length[link]];
      end
      eligible[link] = head_valid[link] & ~streaming[link] & (lane_ok0[link] | lane_ok1[link]);
      grant_lane[link] = ~lane_ok0[link];
    end
  end

  // round robin per vault
  logic [7:0][1:0] round_robin;
  logic [7:0]      vault_grant;
  logic [7:0][1:0] vault_winner;
  logic [3:0]      grant;

  always_comb begin
    grant = '0;
    for (int vault = 0; vault < 8; vault++) begin
      vault_grant[vault] = 1'b0;
      vault_winner[vault] = 2'd0;
      for (int offset = 0; offset < 4; offset++) begin
        logic [1:0] link;
        link = round_robin[vault] + 2'(offset);
        if (!vault_grant[vault] && eligible[link] && head_vault[link][vault]) begin
          vault_grant[vault] = 1'b1;
          vault_winner[vault] = link;
        end
      end
      if (vault_grant[vault]) begin
        grant[vault_winner[vault]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      round_robin <= '0;
    end else begin
      for (int vault = 0; vault < 8; vault++) begin
        if (vault_grant[vault]) begin
          round_robin[vault] <= vault_winner[vault] + 2'd1;
        end
      end
    end
  end

  // packet streaming
  always_ff @(posedge clk) begin
    if (core_reset) begin
      stream_left <= '0;
    end else begin
      for (int link = 0; link < 4; link++) begin
        if (grant[link]) begin
          stream_left[link] <= head_length[link] - 3'd1;
        end else if (streaming[link]) begin
          stream_left[link] <= stream_left[link] - 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int link = 0; link < 4; link++) begin
      if (grant[link]) begin
        stream_vault[link] <= head_number[link];
        stream_lane[link] <= grant_lane[link];
      end
    end
  end

  always_comb begin
    for (int link = 0; link < 4; link++) begin
      take[link] = grant[link] | streaming[link];
      send_sop[link] = grant[link];
      send_vault[link] = grant[link] ? head_number[link] : stream_vault[link];
      send_lane[link] = grant[link] ? grant_lane[link] : stream_lane[link];
    end
  end

  // credit counters
  // Counters start empty; the vault returns its whole lane depth once its own reset ends.
  logic [15:0][2:0] credit_used;

  // A vault grants one link a cycle, so the charges of the links can be ORed.
  always_comb begin
    credit_used = '0;
    for (int link = 0; link < 4; link++) begin
      for (int vault = 0; vault < 8; vault++) begin
        credit_used[2*vault] |= {3{grant[link] & head_vault[link][vault] & ~grant_lane[link]}} & head_length[link];
        credit_used[2*vault+1] |= {3{grant[link] & head_vault[link][vault] & grant_lane[link]}} & head_length[link];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      charge <= '0;
      credits <= '0;
    end else begin
      charge <= credit_used;
      for (int lane = 0; lane < 16; lane++) begin
        credits[lane] <= credit_free[lane] + CREDIT_BITS'(credit_return[lane]);
      end
    end
  end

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
    for (int lane = 0; lane < 16; lane++) begin
      if (checks_armed && !core_reset) begin
        assert (credit_free[lane] <= CREDIT_BITS'(REQ_LANE_DEPTH));
      end
    end
  end

endmodule
