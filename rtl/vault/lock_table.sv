// Lock table: orders operations on one hashed address.
// Each operation makes an acquire pass on arrival and a release pass on retire, one pass a cycle with
// releases first; while no entry has a queue a release only clears its valid bit and takes no pass.
// A pass registers its index at edge c, reads the register file at c+1, compares and updates in cycle
// c+1, and writes the entry back at c+2, where a bypass register also takes it for a pass one cycle
// behind. Waiting operations are linked through a next-slot array in flops.
module lock_table (
  input  logic        clk,
  input  logic        core_reset,

  // acquire from ingress, in arrival order
  input  logic        acq_valid,
  input  logic [5:0]  acq_slot,
  input  logic [24:0] acq_addr,
  input  logic [2:0]  acq_kind,
  output logic        acq_ready,

  // release from egress
  input  logic        rel_valid,
  input  logic [5:0]  rel_slot,
  input  logic [6:0]  rel_index,
  output logic        rel_ready,

  // grant to row_chain: an acquire of an idle entry brings its own address and kind
  output logic        direct_valid,
  output logic [5:0]  direct_slot,
  output logic [24:0] direct_addr,
  output logic [2:0]  direct_kind,
  input  logic        direct_ready,
  output logic        grant_valid,
  output logic [5:0]  grant_slot,

  output logic        idle
);

  // entry layout in the register file
  typedef struct packed {
    logic [5:0] count;
    logic [5:0] tail;
    logic [5:0] head;
    logic [5:0] owner;
    logic       busy;
  } entry_t;

  localparam int ENTRY_BITS = $bits(entry_t);

  // issue, releases first
  logic        issue_valid;
  logic        issue_release;
  logic [5:0]  issue_slot;
  logic [6:0]  issue_index;
  logic [24:0] issue_addr;
  logic [2:0]  issue_kind;
  logic [6:0]  acq_index;

  assign acq_index = acq_addr[6:0] ^ acq_addr[13:7] ^ acq_addr[20:14] ^ {3'b000, acq_addr[24:21]};

  // quick release
  // While no entry has a queue, a release with no pass in flight on its index only clears the entry's
  // valid bit, so it takes no pass and the waiting acquire is issued in the same cycle. A pass issued
  // at that edge samples the valid bit one edge later and finds the entry idle.
  logic       quick_release;
  logic       compare_valid;
  logic [6:0] compare_index;
  logic [6:0] queued_entries;

  assign quick_release = rel_valid && queued_entries == 7'd0 &&
                         !(issue_valid && issue_index == rel_index) &&
                         !(compare_valid && compare_index == rel_index);
  assign rel_ready = 1'b1;
  assign acq_ready = !rel_valid || quick_release;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= (rel_valid && !quick_release) || acq_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_addr <= acq_addr;
    issue_kind <= acq_kind;
  end

  always_ff @(posedge clk) begin
    if (rel_valid && !quick_release) begin
      issue_release <= 1'b1;
      issue_slot <= rel_slot;
      issue_index <= rel_index;
    end else begin
      issue_release <= 1'b0;
      issue_slot <= acq_slot;
      issue_index <= acq_index;
    end
  end

  // register file and entry-valid vector
  logic        compare_release;
  logic [5:0]  compare_slot;
  logic [24:0] compare_addr;
  logic [2:0]  compare_kind;
  logic       compare_entry_valid;
  logic [63:0]  rd_data;
  logic         wr_en;
  logic [63:0]  wr_data;
  logic [127:0] entry_valid;

  sram_1r1w_128x64 u_table_sram (
    .clk     (clk),
    .rd_en   (issue_valid),
    .rd_addr (issue_index),
    .rd_data (rd_data),
    .wr_en   (wr_en),
    .wr_addr (compare_index),
    .wr_data (wr_data)
  );

  // compare stage, cycle c+1

  always_ff @(posedge clk) begin
    if (core_reset) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_release <= issue_release;
    compare_slot <= issue_slot;
    compare_index <= issue_index;
    compare_addr <= issue_addr;
    compare_kind <= issue_kind;
    compare_entry_valid <= entry_valid[issue_index];
  end

  // bypass of the entry written at the previous edge
  logic       bypass_valid;
  logic [6:0] bypass_index;
  entry_t     bypass_entry;

  entry_t current;
  entry_t updated;
  logic   link_write;
  logic   grant_now;
  logic [5:0] grant_now_slot;
  logic [5:0] next_of_head;
  logic [5:0] next_slot [64];

  assign next_of_head = next_slot[current.head];

  logic bypass_hit;

  assign bypass_hit = bypass_valid && bypass_index == compare_index;

  always_comb begin
    if (bypass_hit) begin
      current = bypass_entry;
    end else if (compare_entry_valid) begin
      current = entry_t'(rd_data[ENTRY_BITS-1:0]);
    end else begin
      current = '0;
    end
  end

  // update
  always_comb begin
    updated = current;
    link_write = 1'b0;
    grant_now = 1'b0;
    grant_now_slot = compare_slot;
    if (!compare_release) begin
      if (!current.busy) begin
        updated = '0;
        updated.busy = 1'b1;
        updated.owner = compare_slot;
        grant_now = 1'b1;
      end else begin
        if (current.count == 6'd0) begin
          updated.head = compare_slot;
        end else begin
          link_write = 1'b1;
        end
        updated.tail = compare_slot;
        updated.count = current.count + 6'd1;
      end
    end else begin
      if (current.count == 6'd0) begin
        updated = '0;
      end else begin
        updated.owner = current.head;
        updated.head = next_of_head;
        updated.count = current.count - 6'd1;
        grant_now = 1'b1;
        grant_now_slot = current.head;
      end
    end
  end

  // write back at c+2
  assign wr_en = compare_valid;
  assign wr_data = {{(64 - ENTRY_BITS){1'b0}}, updated};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      entry_valid <= '0;
      queued_entries <= '0;
    end else begin
      if (compare_valid) begin
        entry_valid[compare_index] <= updated.busy;
        queued_entries <= queued_entries + 7'(current.count == 6'd0 && updated.count != 6'd0)
                                         - 7'(current.count != 6'd0 && updated.count == 6'd0);
      end
      if (quick_release) begin
        entry_valid[rel_index] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      bypass_valid <= 1'b0;
    end else begin
      bypass_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    bypass_index <= compare_index;
    bypass_entry <= updated;
  end

  always_ff @(posedge clk) begin
    if (compare_valid && link_write) begin
      next_slot[current.tail] <= compare_slot;
    end
  end

  // grant
  // A valid entry is always busy, so whether an acquire finds its entry idle is known from the valid
  // bit and the bypass alone, ahead of the register file data.
  logic acquire_idle;

  assign acquire_idle = bypass_hit ? !bypass_entry.busy : !compare_entry_valid;
  assign direct_valid = compare_valid && !compare_release && acquire_idle;
  assign direct_slot = compare_slot;
  assign direct_addr = compare_addr;
  assign direct_kind = compare_kind;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      grant_valid <= 1'b0;
    end else begin
      grant_valid <= compare_valid && grant_now && !(direct_valid && direct_ready);
    end
  end

  always_ff @(posedge clk) begin
    grant_slot <= grant_now_slot;
  end

  // idle
  logic any_entry_busy;

  always_ff @(posedge clk) begin
    any_entry_busy <= |entry_valid;
  end

  assign idle = !any_entry_busy && !issue_valid && !compare_valid && !grant_valid && !bypass_valid;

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

  // invariants
  always_ff @(posedge clk) begin
    if (checks_armed && !core_reset && quick_release) begin
      assert (entry_valid[rel_index]);
    end
    if (checks_armed && !core_reset && compare_valid) begin
      if (compare_release) begin
        assert (current.busy && current.owner == compare_slot);
      end
      assert (bypass_hit || !compare_entry_valid || rd_data[63:ENTRY_BITS] == '0);
    end
  end

endmodule
