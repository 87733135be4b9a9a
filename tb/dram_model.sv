// DRAM of one vault behind its TSV port, with the port's command rules as checks
module dram_model #(
  parameter int VAULT = 0
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         test_mode,
  input  logic         clk_d2,
  input  logic         clk_d4,
  input  logic [127:0] cmd,
  input  logic         wr_valid,
  input  logic [287:0] wr_data,
  output logic         rd_valid,
  output logic [287:0] rd_data
);

  timeunit 1ns;
  timeprecision 1ps;

  import honeybee_pkg::*;
  import honeybee_tb_pkg::*;
  import reference_model_pkg::*;

  localparam int REFRESH_LIMIT = 4096;

  // Work on an edge a little after it, once the edge's own sampling is done.
  localparam realtime SETTLE = 0.01;

  // A vault's core reset ends up to 24 clk_core cycles after rst_core_n rises; the reset window
  // adds a margin for the first commands.
  localparam int VAULT_RESET_TAIL = 24;
  localparam int RESET_TAIL = 64;

  typedef struct {
    longint edge_number;
    logic [24:0] address;
    realtime command_time;
  } access_t;

  typedef struct {
    longint edge_number;
    beat_t beat;
  } beat_slot_t;

  beat_t storage [logic [24:0]];

  // bank state
  bit bank_open [16];
  logic [16:0] open_row [16];
  longint activate_slot [16];
  longint precharge_slot [16];
  int reads_in_row [16];
  int writes_in_row [16];
  longint refresh_slot = -1000;
  bit precharge_all_owed = 0;

  // edges and slots
  longint d2_edge = 0;
  longint d4_word = 0;
  realtime d2_time = -1.0;
  realtime d4_time = -1.0;
  realtime d4_reference = -1.0;
  logic [127:0] d4_command = '0;
  logic sampled_wr_valid = 1'b0;
  logic [287:0] sampled_wr_data = '0;
  logic [127:0] held_slots = '0;
  longint held_word = 0;
  bit held_pending = 0;

  access_t writes_due [$];
  beat_slot_t beats_due [$];

  // reset and check state
  // The TSV outputs mean nothing while the first core reset is applied, since the vault starts from
  // any state. Every command and write valid counts from the first rise of rst_core_n on.
  bit armed = 0;
  bit reset_reached = 0;
  bit after_test_mode = 0;
  realtime last_fall = -1.0;
  int cycles_since_release = 0;
  longint cycles_since_refresh = 0;
  longint core_cycles = 0;
  realtime d2_rise = -1.0;
  realtime d2_fall = -1.0;
  realtime d4_rise = -1.0;
  realtime d4_fall = -1.0;

  // ports at the last clk_core edge
  bit d2_rose = 0;
  bit d4_rose = 0;
  logic wr_valid_before = 1'b0;
  logic [287:0] wr_data_before = '0;
  logic [127:0] cmd_before = '0;
  logic rd_valid_before = 1'b0;
  logic [287:0] rd_data_before = '0;

  initial begin
    rd_valid = 1'b0;
    rd_data = '0;
    for (int bank = 0; bank < 16; bank++) begin
      bank_open[bank] = 0;
      open_row[bank] = '0;
      activate_slot[bank] = -1000;
      precharge_slot[bank] = -1000;
      reads_in_row[bank] = 0;
      writes_in_row[bank] = 0;
    end
  end

  function automatic bit in_reset_window();
    return !rst_core_n || cycles_since_release < RESET_TAIL;
  endfunction

  function automatic realtime core_period();
    return (model != null) ? model.core_period : 1.0;
  endfunction

  function automatic void fail(input string message);
    if (model != null) begin
      model.fail($sformatf("vault %0d DRAM: %s", VAULT, message));
    end else begin
      $display("BENCH FAIL: vault %0d DRAM: %s", VAULT, message);
      $error("%s", message);
    end
  endfunction

  // Both arms of a conditional on this wide type are evaluated in Verilator, and reading a missing
  // entry adds it with the array's default value, which a random start fills. So the read waits for
  // exists().
  function automatic beat_t stored_beat(input logic [24:0] address);
    if (storage.exists(address)) begin
      return storage[address];
    end
    return '0;
  endfunction

  // error injection, on a block that no operation holds
  function automatic void flip_stored(input logic [24:0] address, input beat_t flips);
    beat_t stored;
    stored = stored_beat(address);
    stored ^= flips;
    storage[address] = stored;
    model.injected(VAULT, address, stored);
  endfunction

  // reset and refresh watch on the testbench's own clk_core
  always @(posedge clk_core) begin
    core_cycles++;
    if (test_mode) begin
      after_test_mode = 1;
    end
    if (!rst_core_n) begin
      cycles_since_release = 0;
      cycles_since_refresh = 0;
    end else if (last_fall >= 0.0) begin
      if (cycles_since_release == 0) begin
        precharge_all_owed = 1;
        after_test_mode = 0;
      end
      if (cycles_since_release >= VAULT_RESET_TAIL) begin
        armed = 1;
      end
      if (cycles_since_release < RESET_TAIL) begin
        cycles_since_release++;
      end
      cycles_since_refresh++;
      if (model != null && (model.refresh_off[VAULT] || test_mode || after_test_mode)) begin
        cycles_since_refresh = 0;
      end
      if (cycles_since_refresh > REFRESH_LIMIT) begin
        fail($sformatf("no refresh for %0d clk_core cycles", cycles_since_refresh));
        cycles_since_refresh = 0;
      end
    end
  end

  always @(negedge rst_core_n) begin
    last_fall = $realtime;
  end

  // A level at time zero is no rise: the pin must have fallen first.
  always @(posedge rst_core_n) begin
    if (last_fall >= 0.0) begin
      reset_reached = 1;
    end
  end

  // clock shape: no runt pulse, whole cycles only
  // A vault stops its divided clocks just after a wrap edge, with both high, so a stop or a
  // restart may stretch a high level but never a low one.
  always @(posedge clk_d2) begin
    if (armed && !test_mode && !model.clock_checks_off && d2_fall >= 0.0 && $realtime - d2_fall < 0.99 * core_period()) begin
      fail($sformatf("tsv_clk_d2 low for only %0.3f ns", $realtime - d2_fall));
    end
    if (armed && !test_mode && !model.clock_checks_off && d2_fall >= 0.0 && $realtime - d2_fall > 1.01 * core_period()) begin
      fail($sformatf("tsv_clk_d2 low for %0.3f ns, longer than one clk_core cycle", $realtime - d2_fall));
    end
    d2_rise = $realtime;
  end

  always @(negedge clk_d2) begin
    if (armed && !test_mode && !model.clock_checks_off && d2_rise >= 0.0 && $realtime - d2_rise < 0.99 * core_period()) begin
      fail($sformatf("tsv_clk_d2 high for only %0.3f ns", $realtime - d2_rise));
    end
    d2_fall = $realtime;
  end

  always @(negedge clk_d4) begin
    if (armed && !test_mode && !model.clock_checks_off && d4_rise >= 0.0 && $realtime - d4_rise < 1.98 * core_period()) begin
      fail($sformatf("tsv_clk_d4 high for only %0.3f ns", $realtime - d4_rise));
    end
    d4_fall = $realtime;
  end

  always @(posedge clk_d4) begin
    if (armed && !test_mode && !model.clock_checks_off && d4_fall >= 0.0 && $realtime - d4_fall < 1.98 * core_period()) begin
      fail($sformatf("tsv_clk_d4 low for only %0.3f ns", $realtime - d4_fall));
    end
    if (armed && !test_mode && !model.clock_checks_off && d4_fall >= 0.0 && $realtime - d4_fall > 2.02 * core_period()) begin
      fail($sformatf("tsv_clk_d4 low for %0.3f ns, longer than two clk_core cycles", $realtime - d4_fall));
    end
    d4_rise = $realtime;
    d4_time = $realtime;
    d4_command = cmd;
    #(SETTLE);
    if (armed && d2_rise >= 0.0 && !test_mode && !model.clock_checks_off && d2_rise != d4_time) begin
      fail("tsv_clk_d4 rose without tsv_clk_d2");
    end
  end

  // port changes, seen from clk_core
  // Each TSV port may change only in the clk_core cycle after its own divided clock rises, which
  // the TSV multicycle paths of the top's constraints rely on. The divided clocks rise in the time
  // step of their clk_core edge but after its sampling, so the rises are noted a little after each
  // edge and judged at the next one.
  always @(posedge clk_core) begin
    if (armed && !test_mode && !model.clock_checks_off) begin
      if (!d2_rose && (wr_valid !== wr_valid_before || wr_data !== wr_data_before)) begin
        fail("tsv_wr_valid or tsv_wr_data changed in a clk_core cycle not started by tsv_clk_d2");
      end
      if (!d4_rose && cmd !== cmd_before) begin
        fail("tsv_cmd changed in a clk_core cycle not started by tsv_clk_d4");
      end
      if (!d2_rose && (rd_valid !== rd_valid_before || rd_data !== rd_data_before)) begin
        fail("tsv_rd_valid or tsv_rd_data changed in a clk_core cycle not started by tsv_clk_d2");
      end
    end
    wr_valid_before = wr_valid;
    wr_data_before = wr_data;
    cmd_before = cmd;
    rd_valid_before = rd_valid;
    rd_data_before = rd_data;
    #(SETTLE);
    d2_rose = d2_rise >= 0.0 && $realtime - d2_rise < 0.5 * core_period();
    d4_rose = d4_rise >= 0.0 && $realtime - d4_rise < 0.5 * core_period();
  end

  always @(posedge clk_d2) begin
    d2_time = $realtime;
    sampled_wr_valid = wr_valid;
    sampled_wr_data = wr_data;
    #(SETTLE);
    if (test_mode || after_test_mode) begin
      writes_due.delete();
      beats_due.delete();
      held_pending = 0;
      rd_valid <= 1'b0;
    end else begin
      process_edge();
    end
  end

  task automatic process_edge();
    bit at_d4;
    d2_edge++;
    at_d4 = (d4_time == d2_time);
    if (!reset_reached) begin
      rd_valid <= 1'b0;
      return;
    end

    if ($isunknown(sampled_wr_valid) || (sampled_wr_valid === 1'b1 && $isunknown(sampled_wr_data))) begin
      fail("tsv_wr_valid or tsv_wr_data unknown");
    end

    // write beat due at this edge
    if (writes_due.size() > 0 && writes_due[0].edge_number == d2_edge) begin
      access_t write;
      write = writes_due.pop_front();
      if (sampled_wr_valid === 1'b1) begin
        storage[write.address] = sampled_wr_data;
        model.dram_write(VAULT, write.address, sampled_wr_data, d2_edge);
      end else if (last_fall < write.command_time - 8.0 * core_period()) begin
        fail($sformatf("no write beat at its sample edge (local 0x%07h, command at %0.3f ns)", write.address,
                       write.command_time));
      end
    end else if (sampled_wr_valid === 1'b1) begin
      fail("tsv_wr_valid high at an edge with no write due");
    end

    // command slots due at this edge
    if (held_pending) begin
      held_pending = 0;
      for (int slot = 2; slot < 4; slot++) begin
        run_slot(held_slots[32*slot +: 32], held_word, slot);
      end
    end
    if (at_d4) begin
      take_word();
    end

    // read beat that the vault samples at the next edge
    if (beats_due.size() > 0 && beats_due[0].edge_number == d2_edge) begin
      beat_slot_t due;
      due = beats_due.pop_front();
      rd_valid <= 1'b1;
      rd_data <= due.beat;
    end else begin
      rd_valid <= 1'b0;
      rd_data <= {9{32'hA5C3_0000 ^ 32'(d2_edge)}};
    end
  endtask

  task automatic take_word();
    longint step;
    realtime word_time;
    word_time = 4.0 * core_period();
    if (d4_reference < 0.0 || in_reset_window() || model.clock_checks_off) begin
      step = (d4_reference < 0.0) ? 1 : longint'((d4_time - d4_reference) / word_time);
      if (step < 1) begin
        step = 1;
      end
    end else begin
      real words;
      words = (d4_time - d4_reference) / word_time;
      step = longint'(words);
      if (words - real'(step) > 0.01 || real'(step) - words > 0.01) begin
        fail($sformatf("tsv_clk_d4 edge %0.3f ns after the last, not a whole number of cycles",
                       d4_time - d4_reference));
      end
    end
    d4_reference = d4_time;
    d4_word += step;

    if ($isunknown(d4_command)) begin
      fail($sformatf("tsv_cmd unknown: %h", d4_command));
      return;
    end
    for (int pair = 0; pair < 2; pair++) begin
      int reads;
      int writes;
      reads = 0;
      writes = 0;
      for (int slot = 2 * pair; slot < 2 * pair + 2; slot++) begin
        reads += int'(d4_command[32*slot + 29 +: 3] == TSV_RD);
        writes += int'(d4_command[32*slot + 29 +: 3] == TSV_WR);
      end
      if (reads > 1 || writes > 1) begin
        fail($sformatf("command word %h has %0d reads and %0d writes in slots %0d and %0d", d4_command, reads, writes,
                       2 * pair, 2 * pair + 1));
      end
    end
    for (int slot = 0; slot < 2; slot++) begin
      run_slot(d4_command[32*slot +: 32], d4_word, slot);
    end
    held_slots = d4_command;
    held_word = d4_word;
    held_pending = 1;
  endtask

  // one command at its due edge
  task automatic run_slot(input logic [31:0] command, input longint word, input int slot);
    logic [2:0] opcode;
    int bank;
    longint slot_number;
    logic [24:0] address;
    opcode = command[31:29];
    bank = int'(command[28:25]);
    slot_number = 4 * word + slot;
    if (command[24:17] != '0) begin
      fail($sformatf("command slot %0d %h has reserved bits set", slot, command));
    end
    if (model.verbose && opcode != TSV_NOP) begin
      $display("%0.3f ns vault %0d slot %0d: opcode %0d bank %0d row 0x%05h column %0d", $realtime, VAULT, slot, opcode,
               bank, command[16:0], command[3:0]);
    end
    case (opcode)
      TSV_NOP: ;
      TSV_ACT: begin
        if (precharge_all_owed) begin
          fail("activate before the precharge all that follows a core reset");
        end
        if (bank_open[bank]) begin
          fail($sformatf("activate of bank %0d, which has row 0x%05h open", bank, open_row[bank]));
        end
        if (slot_number - precharge_slot[bank] < 2) begin
          fail($sformatf("activate of bank %0d %0d slots after its precharge", bank,
                         slot_number - precharge_slot[bank]));
        end
        if (slot_number - refresh_slot < 9) begin
          fail($sformatf("activate of bank %0d %0d slots after a refresh", bank, slot_number - refresh_slot));
        end
        bank_open[bank] = 1;
        open_row[bank] = command[16:0];
        activate_slot[bank] = slot_number;
        reads_in_row[bank] = 0;
        writes_in_row[bank] = 0;
      end
      TSV_RD, TSV_WR: begin
        if (!bank_open[bank]) begin
          fail($sformatf("%s of bank %0d with no row open", (opcode == TSV_RD) ? "read" : "write", bank));
          return;
        end
        if (slot_number - activate_slot[bank] < 2) begin
          fail($sformatf("access to bank %0d %0d slots after its activate", bank, slot_number - activate_slot[bank]));
        end
        address = {open_row[bank], 4'(bank), command[3:0]};
        if (model.chaining_off[VAULT]) begin
          if (writes_in_row[bank] > 0 || (opcode == TSV_RD && reads_in_row[bank] > 0)) begin
            fail($sformatf("row chaining is off, yet bank %0d row 0x%05h serves a second operation", bank,
                           open_row[bank]));
          end
        end
        if (opcode == TSV_RD) begin
          reads_in_row[bank]++;
          read_now(address);
        end else begin
          access_t write;
          writes_in_row[bank]++;
          write.edge_number = d2_edge + TSV_WRITE_LATENCY;
          write.address = address;
          write.command_time = $realtime;
          writes_due.push_back(write);
        end
      end
      TSV_PRE: begin
        bank_open[bank] = 0;
        precharge_slot[bank] = slot_number;
      end
      TSV_PREA: begin
        for (int b = 0; b < 16; b++) begin
          bank_open[b] = 0;
          precharge_slot[b] = slot_number;
        end
        precharge_all_owed = 0;
      end
      TSV_REF: begin
        for (int b = 0; b < 16; b++) begin
          if (bank_open[b]) begin
            fail($sformatf("refresh with bank %0d open", b));
          end
        end
        if (model.refresh_off[VAULT]) begin
          fail("refresh while VAULT_CONTROL disables it");
        end
        refresh_slot = slot_number;
        model.refresh_count[VAULT]++;
        if (model.refresh_count[VAULT] > 1 && core_cycles - model.refresh_last_cycle[VAULT] <
            model.refresh_min_gap[VAULT]) begin
          model.refresh_min_gap[VAULT] = core_cycles - model.refresh_last_cycle[VAULT];
        end
        model.refresh_last_cycle[VAULT] = core_cycles;
        cycles_since_refresh = 0;
      end
      default: fail($sformatf("command slot %0d has opcode %0d", slot, opcode));
    endcase
  endtask

  // The array as it stands at the due edge, after a write sampled at that edge.
  task automatic read_now(input logic [24:0] address);
    beat_slot_t due;
    beat_t beat;
    beat = stored_beat(address) ^ model.stuck_mask(VAULT);
    due.edge_number = d2_edge + TSV_READ_LATENCY - 1;
    due.beat = beat;
    beats_due.push_back(due);
    model.dram_read(VAULT, address, beat, rst_core_n, d2_edge + TSV_READ_LATENCY);
  endtask

endmodule
