// Reference model and scoreboard of the whole block
package reference_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import honeybee_pkg::*;
  import honeybee_tb_pkg::*;

  // one node per level adds one clk_ring cycle
  localparam int RING_LATENCY = 9;

  // A port may still take or offer a transfer at the first edge of its clock after its reset pin falls,
  // and is closed from the second edge on until the reset ends.
  localparam int PORT_OPEN_EDGES = 1;

  // clk_core cycles from a DRAM read beat to the counter step it causes, at most
  localparam int COUNTER_DELAY_CYCLES = 40;

  localparam logic [127:0] RESPONSE_FIELDS = 128'h0000_0000_0000_0000_0000_0000_0073_3FFF;

  class read_record;
    int version;
    beat_t beat;
    realtime when;

    function new(input int version_value, input beat_t beat_value, input realtime when_value);
      version = version_value;
      beat = beat_value;
      when = when_value;
    endfunction
  endclass

  // What the reference knows of one block
  class block_state;
    beat_t image;
    int version;
    request operations [$];
    read_record reads [$];
    beat_t last_read;
    bit read_since_write;
    longint last_read_edge;

    function new();
      image = '0;
      version = 0;
      last_read = '0;
      read_since_write = 0;
      last_read_edge = 0;
    endfunction
  endclass

  // A 16-bit counter and the values it held lately
  class counter_trace;
    int value;
    realtime times [$];
    int values [$];

    function new();
      value = 0;
      times.push_back(0.0);
      values.push_back(0);
    endfunction

    function void set(input int new_value, input realtime when);
      value = new_value;
      times.push_back(when);
      values.push_back(new_value);
      if (times.size() > 512) begin
        void'(times.pop_front());
        void'(values.pop_front());
      end
    endfunction

    function void add(input int step, input realtime when);
      set((value + step) % 65536, when);
    endfunction

    // every value held at some time in [from, to]
    function bit held(input int candidate, input realtime from, input realtime to);
      for (int i = 0; i < times.size(); i++) begin
        realtime start;
        realtime stop;
        start = times[i];
        stop = (i + 1 < times.size()) ? times[i + 1] : to + 1.0;
        if (stop > from && start <= to && values[i] == candidate) begin
          return 1;
        end
      end
      return 0;
    endfunction
  endclass

  class reference_model;
    random_source rng;
    logic [63:0] seed;
    int errors;
    int notes;
    bit verbose;
    realtime core_period;
    realtime ring_period;
    longint cycle;

    // link traffic
    request send_queue [4][$];
    bit agent_holding [4];
    int packet_gap [4];
    int flit_gap [4];
    request outstanding [4][256];
    int next_tag [4];
    int link_headers [4];
    int open_count [4];
    int next_id;
    int sent_count;
    int response_count;
    int dram_reads;
    int dram_writes;
    int tx_ready_percent [4];
    int tx_pause_max [4];
    int rx_gap_percent [4];

    // DRAM image
    block_state blocks [logic [27:0]];
    int stuck_bit [8];

    // registers and counters
    logic [15:0] link_enable;
    logic [15:0] vault_control [8];
    logic [15:0] refresh_interval [8];
    counter_trace corrected [8][2];
    counter_trace uncorrectable [8][2];
    counter_trace discarded [4];
    ring_frame ring_queue [$];

    // what the DRAM models are told to expect
    bit clock_checks_off;
    bit chaining_off [8];
    bit refresh_off [8];
    int refresh_count [8];
    longint refresh_last_cycle [8];
    longint refresh_min_gap [8];

    // workload measure
    bit measuring;
    int retired [8];
    longint first_retire [8];
    longint last_retire [8];

    function new(input logic [63:0] seed_value);
      seed = seed_value;
      rng = new(seed_value);
      errors = 0;
      notes = 0;
      verbose = 0;
      core_period = 1.0;
      ring_period = 10.0;
      cycle = 0;
      next_id = 0;
      sent_count = 0;
      response_count = 0;
      dram_reads = 0;
      dram_writes = 0;
      measuring = 0;
      clock_checks_off = 0;
      for (int link = 0; link < 4; link++) begin
        next_tag[link] = 0;
        link_headers[link] = 0;
        open_count[link] = 0;
        agent_holding[link] = 0;
        packet_gap[link] = 0;
        flit_gap[link] = 0;
        tx_ready_percent[link] = 100;
        tx_pause_max[link] = 0;
        rx_gap_percent[link] = 0;
        for (int tag = 0; tag < 256; tag++) begin
          outstanding[link][tag] = null;
        end
        discarded[link] = new();
      end
      for (int vault = 0; vault < 8; vault++) begin
        stuck_bit[vault] = -1;
        chaining_off[vault] = 0;
        refresh_off[vault] = 0;
        refresh_count[vault] = 0;
        refresh_last_cycle[vault] = 0;
        refresh_min_gap[vault] = 64'h7FFF_FFFF;
        retired[vault] = 0;
        first_retire[vault] = 0;
        last_retire[vault] = 0;
        for (int lane = 0; lane < 2; lane++) begin
          corrected[vault][lane] = new();
          uncorrectable[vault][lane] = new();
        end
      end
      registers_to_reset();
    endfunction

    // reports
    function void fail(input string message);
      errors++;
      $display("BENCH FAIL: %s (at %0.3f ns, cycle %0d)", message, $realtime, cycle);
      $error("%s", message);
    endfunction

    function void note(input string message);
      notes++;
      $display("NOTE: %s (at %0.3f ns, cycle %0d)", message, $realtime, cycle);
    endfunction

    // requests
    function request make(input int link, input logic [3:0] command, input logic [27:0] address);
      request r;
      r = new();
      r.id = next_id;
      next_id++;
      r.link = link;
      r.command = command;
      r.address = address;
      r.half = rng.next64() >= 64'h8000_0000_0000_0000;
      r.byte_mask = 32'(rng.next64());
      for (int i = 0; i < 4; i++) begin
        r.data[i] = rng.next64();
        r.bit_mask[i] = rng.next64();
      end
      r.addend_a = rng.next64();
      r.addend_b = rng.next64();
      r.reserved_fill = {rng.next64(), rng.next64()};
      return r;
    endfunction

    function void issue(input request r);
      send_queue[r.link].push_back(r);
    endfunction

    // The next packet of a link, with a free tag, or null.
    function request next_packet(input int link);
      request r;
      if (send_queue[link].size() == 0) begin
        return null;
      end
      r = send_queue[link][0];
      if (r.is_reserved()) begin
        void'(send_queue[link].pop_front());
        return r;
      end
      for (int tries = 0; tries < 256; tries++) begin
        int tag;
        tag = (next_tag[link] + tries) % 256;
        if (outstanding[link][tag] == null) begin
          r.tag = 8'(tag);
          next_tag[link] = (tag + 1) % 256;
          void'(send_queue[link].pop_front());
          return r;
        end
      end
      return null;
    endfunction

    function block_state block(input logic [27:0] address);
      if (!blocks.exists(address)) begin
        blocks[address] = new();
      end
      return blocks[address];
    endfunction

    function void header_sent(input request r);
      block_state state;
      r.header_sent = 1;
      r.header_time = $realtime;
      sent_count++;
      link_headers[r.link]++;
      if (r.is_reserved()) begin
        discarded[r.link].add(1, $realtime);
        return;
      end
      if (outstanding[r.link][r.tag] != null) begin
        fail($sformatf("link %0d reused tag 0x%02h", r.link, r.tag));
      end
      outstanding[r.link][r.tag] = r;
      open_count[r.link]++;
      state = block(r.address);
      r.send_version = state.version;
      r.min_version = state.version;
      state.operations.push_back(r);
    endfunction

    function int outstanding_count();
      int count;
      count = 0;
      for (int link = 0; link < 4; link++) begin
        count += send_queue[link].size() + int'(agent_holding[link]);
        for (int tag = 0; tag < 256; tag++) begin
          if (outstanding[link][tag] != null) begin
            count++;
          end
        end
      end
      return count;
    endfunction

    // The link's requests and responses in flight are lost; their operations may still have run.
    function void link_reset(input int link);
      for (int tag = 0; tag < 256; tag++) begin
        if (outstanding[link][tag] != null) begin
          outstanding[link][tag].lost = 1;
          outstanding[link][tag] = null;
        end
        open_count[link] = 0;
      end
    endfunction

    function void core_reset_fall();
      for (int vault = 0; vault < 8; vault++) begin
        for (int lane = 0; lane < 2; lane++) begin
          corrected[vault][lane].set(0, $realtime);
          uncorrectable[vault][lane].set(0, $realtime);
        end
      end
      for (int link = 0; link < 4; link++) begin
        discarded[link].set(0, $realtime);
      end
    endfunction

    // Lost operations that have not written by now never will.
    function void core_reset_rise();
      foreach (blocks[address]) begin
        block_state state;
        request kept [$];
        state = blocks[address];
        foreach (state.operations[i]) begin
          request r;
          r = state.operations[i];
          if (r.responded && r.writes_block() && !r.matched) begin
            note($sformatf("%s completed, but its write was lost to the core reset", r.describe()));
            r.lost = 1;
          end
          if (!(r.lost && !r.matched)) begin
            kept.push_back(r);
          end
        end
        state.operations = kept;
        prune(state);
      end
    endfunction

    function bit finished(input request r);
      if (r.lost) begin
        return 1;
      end
      return r.responded && (r.matched || !r.writes_block());
    endfunction

    function void prune(input block_state state);
      bit reads_open;
      while (state.operations.size() > 0 && finished(state.operations[0])) begin
        void'(state.operations.pop_front());
      end
      reads_open = 0;
      foreach (state.operations[i]) begin
        if (state.operations[i].command == CMD_READ) begin
          reads_open = 1;
        end
      end
      if (!reads_open) begin
        while (state.reads.size() > 1) begin
          void'(state.reads.pop_front());
        end
      end
    endfunction

    // ECC and command semantics
    function int decode_block(input beat_t beat, output word_t words [4], output int codeword_status [4]);
      int status;
      status = ECC_GOOD;
      for (int i = 0; i < 4; i++) begin
        codeword_status[i] = ecc_decode(beat[72*i +: 72], words[i]);
        if (codeword_status[i] == ECC_UNCORRECT) begin
          status = ECC_UNCORRECT;
        end else if (codeword_status[i] == ECC_CORRECTED && status == ECC_GOOD) begin
          status = ECC_CORRECTED;
        end
      end
      return status;
    endfunction

    // The write beat and completion status of an operation that read old.
    function void apply(input request r, input beat_t old, output beat_t result, output logic [1:0] status);
      word_t words [4];
      int codeword_status [4];
      bit cancel;
      bit any_corrected;
      if (r.command == CMD_WRITE) begin
        result = encode_block(r.data);
        status = STATUS_OK;
        return;
      end
      void'(decode_block(old, words, codeword_status));
      cancel = 0;
      any_corrected = 0;
      for (int i = 0; i < 4; i++) begin
        if (codeword_status[i] == ECC_UNCORRECT && !r.covers(i)) begin
          cancel = 1;
        end
        if (codeword_status[i] == ECC_CORRECTED) begin
          any_corrected = 1;
        end
      end
      if (cancel) begin
        result = old;
        status = STATUS_UNCORRECT;
        return;
      end
      for (int i = 0; i < 4; i++) begin
        words[i] = r.merge(i, words[i]);
      end
      result = encode_block(words);
      status = any_corrected ? STATUS_CORRECTED : STATUS_OK;
    endfunction

    function beat_t stuck_mask(input int vault);
      beat_t mask;
      mask = '0;
      if (stuck_bit[vault] >= 0) begin
        mask[stuck_bit[vault]] = 1'b1;
      end
      return mask;
    endfunction

    // DRAM events
    function void dram_read(input int vault, input logic [24:0] local_address, input beat_t beat, input bit counted,
                            input longint sample_edge);
      block_state state;
      read_record record;
      word_t words [4];
      int codeword_status [4];
      state = block({local_address, 3'(vault)});
      dram_reads++;
      if ((beat ^ stuck_mask(vault)) != state.image) begin
        fail($sformatf("vault %0d local 0x%07h: DRAM contents differ from the reference image", vault, local_address));
      end
      state.last_read = beat;
      state.read_since_write = 1;
      state.last_read_edge = sample_edge;
      record = new(state.version, beat, $realtime);
      state.reads.push_back(record);
      if (!counted) begin
        return;
      end
      void'(decode_block(beat, words, codeword_status));
      for (int i = 0; i < 4; i++) begin
        if (codeword_status[i] == ECC_CORRECTED) begin
          corrected[vault][i % 2].add(1, $realtime);
        end else if (codeword_status[i] == ECC_UNCORRECT) begin
          uncorrectable[vault][i % 2].add(1, $realtime);
        end
      end
    endfunction

    // Find the operation that wrote this beat: the first open one of some link on the block.
    function void dram_write(input int vault, input logic [24:0] local_address, input beat_t beat,
                             input longint sample_edge);
      block_state state;
      bit link_seen [4];
      request chosen;
      logic [1:0] chosen_status;
      string tried;
      state = block({local_address, 3'(vault)});
      dram_writes++;
      chosen = null;
      chosen_status = STATUS_OK;
      tried = "";
      for (int link = 0; link < 4; link++) begin
        link_seen[link] = 0;
      end
      foreach (state.operations[i]) begin
        request r;
        beat_t predicted;
        logic [1:0] status;
        r = state.operations[i];
        if (!r.writes_block() || r.matched || link_seen[r.link]) begin
          continue;
        end
        link_seen[r.link] = 1;
        if (r.command != CMD_WRITE && !state.read_since_write) begin
          tried = {tried, $sformatf(" [%s: no read of the block since its last write]", r.describe())};
          continue;
        end
        apply(r, state.last_read, predicted, status);
        if (predicted == beat) begin
          chosen = r;
          chosen_status = status;
          break;
        end
        tried = {tried, $sformatf(" [%s: expected %h]", r.describe(), predicted)};
      end
      if (chosen == null) begin
        dump_block(state);
        fail($sformatf("vault %0d local 0x%07h: DRAM write %h matches no waiting operation;%s", vault, local_address,
                       beat, (tried == "") ? " none waiting" : tried));
      end else begin
        if (chosen.command != CMD_WRITE) begin
          longint gap;
          gap = sample_edge - state.last_read_edge;
          if (gap < 1 || gap > 6) begin
            fail($sformatf("%s: write beat %0d clk_d2 edges after its read beat, limit 6", chosen.describe(), gap));
          end
        end
        chosen.matched = 1;
        chosen.status = chosen_status;
        if (chosen.responded && chosen.response_status != chosen_status) begin
          fail($sformatf("%s: completion status %0d, expected %0d", chosen.describe(), chosen.response_status,
                         chosen_status));
        end
      end
      state.version++;
      state.image = beat;
      state.read_since_write = 0;
      if (chosen != null) begin
        bit after_chosen;
        chosen.version = state.version;
        after_chosen = 0;
        foreach (state.operations[i]) begin
          request other;
          other = state.operations[i];
          if (other == chosen) begin
            after_chosen = 1;
          end else if (other.command == CMD_READ && other.link == chosen.link && !other.responded) begin
            if (after_chosen) begin
              if (other.min_version < state.version) begin
                other.min_version = state.version;
              end
            end else if (other.max_version > state.version - 1) begin
              other.max_version = state.version - 1;
            end
          end
        end
        prune(state);
      end
    endfunction

    function void dump_block(input block_state state);
      $display("  block version %0d, read since write %0d, last read %h", state.version, state.read_since_write,
               state.last_read);
      foreach (state.operations[i]) begin
        request r;
        r = state.operations[i];
        $display("  %s sent %0.3f ns lost %0d matched %0d (version %0d) responded %0d", r.describe(), r.header_time,
                 r.lost, r.matched, r.version, r.responded);
      end
    endfunction

    function void injected(input int vault, input logic [24:0] local_address, input beat_t stored);
      block_state state;
      state = block({local_address, 3'(vault)});
      state.version++;
      state.image = stored;
    endfunction

    // responses
    function void response(input int link, input logic [127:0] header, input logic [127:0] first,
                           input logic [127:0] second);
      request r;
      logic [7:0] tag;
      logic [1:0] status;
      int vault;
      tag = header[11:4];
      status = header[17:16];
      if ((header & ~RESPONSE_FIELDS) != '0) begin
        fail($sformatf("link %0d response header %h has reserved bits set", link, header));
      end
      r = outstanding[link][tag];
      if (r == null) begin
        fail($sformatf("link %0d response header %h: no request with tag 0x%02h is outstanding", link, header, tag));
        return;
      end
      outstanding[link][tag] = null;
      open_count[link]--;
      response_count++;
      r.responded = 1;
      r.response_status = status;
      r.response_cycle = cycle;
      vault = r.vault();
      if (header[13:12] != 2'(link)) begin
        fail($sformatf("%s: response link field %0d", r.describe(), header[13:12]));
      end
      if (header[22:20] != 3'(vault)) begin
        fail($sformatf("%s: response vault field %0d", r.describe(), header[22:20]));
      end
      if (measuring) begin
        if (retired[vault] == 0) begin
          first_retire[vault] = cycle;
        end
        retired[vault]++;
        last_retire[vault] = cycle;
      end
      if (r.command == CMD_READ) begin
        if (header[3:0] != RSP_READ_DATA) begin
          fail($sformatf("%s: response kind %0d, expected read data", r.describe(), header[3:0]));
          return;
        end
        r.response_data = {second, first};
        check_read(r, r.response_data, status);
      end else begin
        if (header[3:0] != RSP_COMPLETION) begin
          fail($sformatf("%s: response kind %0d, expected completion", r.describe(), header[3:0]));
          return;
        end
        if (r.matched && status != r.status) begin
          fail($sformatf("%s: completion status %0d, expected %0d", r.describe(), status, r.status));
        end
      end
      prune(block(r.address));
    endfunction

    // A read returns the block as one of the DRAM reads that its order allows left it.
    function void check_read(input request r, input logic [255:0] returned, input logic [1:0] status);
      block_state state;
      int low;
      int high;
      string expected;
      state = block(r.address);
      foreach (state.operations[i]) begin
        request earlier;
        earlier = state.operations[i];
        if (earlier == r) begin
          break;
        end
        if (earlier.link == r.link && earlier.writes_block() && !earlier.matched && !earlier.lost) begin
          fail($sformatf("%s returned before the earlier %s of its link wrote the block", r.describe(),
                         earlier.describe()));
        end
      end
      low = (r.min_version > r.send_version) ? r.min_version : r.send_version;
      high = (r.max_version < state.version) ? r.max_version : state.version;
      expected = "";
      foreach (state.reads[i]) begin
        read_record record;
        word_t words [4];
        int codeword_status [4];
        int read_status;
        record = state.reads[i];
        if (record.when < r.header_time || record.version < low || record.version > high) begin
          continue;
        end
        read_status = decode_block(record.beat, words, codeword_status);
        if ({words[3], words[2], words[1], words[0]} == returned && 2'(read_status) == status) begin
          return;
        end
        expected = {expected, $sformatf(" [status %0d data %h]", read_status,
                                        {words[3], words[2], words[1], words[0]})};
      end
      fail($sformatf("%s returned status %0d data %h; versions %0d to %0d allow%s", r.describe(), status, returned, low,
                     high, (expected == "") ? " no DRAM read" : expected));
    endfunction

    // End of a run: nothing waiting, nothing lost that should not be.
    function void final_checks();
      for (int link = 0; link < 4; link++) begin
        if (send_queue[link].size() != 0) begin
          fail($sformatf("link %0d still has %0d packets to send", link, send_queue[link].size()));
        end
        for (int tag = 0; tag < 256; tag++) begin
          if (outstanding[link][tag] != null) begin
            fail($sformatf("%s got no response", outstanding[link][tag].describe()));
          end
        end
      end
      foreach (blocks[address]) begin
        block_state state;
        state = blocks[address];
        foreach (state.operations[i]) begin
          request r;
          r = state.operations[i];
          if (!r.lost && r.writes_block() && !r.matched) begin
            fail($sformatf("%s completed without writing the DRAM", r.describe()));
          end
        end
      end
    endfunction

    // register ring
    function void registers_to_reset();
      link_enable = 16'h000F;
      for (int vault = 0; vault < 8; vault++) begin
        vault_control[vault] = 16'h0003;
        refresh_interval[vault] = 16'd3900;
      end
    endfunction

    function void ring_reset();
      registers_to_reset();
    endfunction

    // A write takes effect in the order of frames on the ring.
    function void ring_sent(input ring_frame frame);
      if (frame.kind != RING_WRITE || frame.hops > 8) begin
        return;
      end
      if (frame.hops == 0) begin
        if (frame.register_address == 8'h00) begin
          link_enable = frame.data;
        end
      end else if (frame.register_address == 8'h00) begin
        vault_control[frame.hops - 1] = frame.data;
      end else if (frame.register_address == 8'h01) begin
        refresh_interval[frame.hops - 1] = frame.data;
      end
    endfunction

    function void check_register(input ring_frame frame, input logic [15:0] value, input realtime leave);
      int vault;
      realtime from;
      counter_trace trace;
      from = leave - 6.0 * ring_period - COUNTER_DELAY_CYCLES * core_period;
      trace = null;
      vault = int'(frame.hops) - 1;
      if (frame.hops == 0) begin
        case (frame.register_address)
          8'h00: begin
            if (value != link_enable) begin
              fail($sformatf("LINK_ENABLE read 0x%04h, expected 0x%04h", value, link_enable));
            end
          end
          8'h01, 8'h02, 8'h03, 8'h04: trace = discarded[frame.register_address - 1];
          default: begin
            if (value != 16'h0000) begin
              fail($sformatf("top register 0x%02h read 0x%04h, expected 0", frame.register_address, value));
            end
          end
        endcase
      end else begin
        case (frame.register_address)
          8'h00: begin
            if (value != vault_control[vault]) begin
              fail($sformatf("vault %0d VAULT_CONTROL read 0x%04h, expected 0x%04h", vault, value,
                             vault_control[vault]));
            end
          end
          8'h01: begin
            if (value != refresh_interval[vault]) begin
              fail($sformatf("vault %0d REFRESH_INTERVAL read %0d, expected %0d", vault, value,
                             refresh_interval[vault]));
            end
          end
          8'h02, 8'h03: trace = corrected[vault][frame.register_address - 2];
          8'h04, 8'h05: trace = uncorrectable[vault][frame.register_address - 4];
          default: begin
            if (value != 16'h0000) begin
              fail($sformatf("vault %0d register 0x%02h read 0x%04h, expected 0", vault, frame.register_address,
                             value));
            end
          end
        endcase
      end
      if (trace != null && !trace.held(int'(value), from, leave)) begin
        fail($sformatf("hops %0d register 0x%02h read %0d; the counter held %0d at the reply", frame.hops,
                       frame.register_address, value, trace.value));
      end
    endfunction

    function void ring_output(input ring_frame frame, input logic [15:0] header, input logic [15:0] data,
                              input realtime out_time);
      logic [15:0] expected_header;
      logic [15:0] expected_data;
      bit taken;
      taken = (frame.kind == RING_WRITE || frame.kind == RING_READ) && frame.hops <= 8;
      expected_header = frame.header();
      expected_data = frame.data;
      if (taken) begin
        expected_header = {RING_REPLY, 4'd0, 2'b00, frame.register_address};
      end else if (frame.kind == RING_WRITE || frame.kind == RING_READ) begin
        expected_header[13:10] = frame.hops - 4'd9;
      end
      frame.done = 1;
      frame.reply_header = header;
      frame.reply_data = data;
      if (header != expected_header) begin
        fail($sformatf("ring frame %04h %04h left as header %04h, expected %04h", frame.header(), frame.data, header,
                       expected_header));
        return;
      end
      if (taken && frame.kind == RING_READ) begin
        realtime leave;
        leave = out_time - real'(8 - int'(frame.hops)) * ring_period;
        check_register(frame, data, leave);
      end else if (data != expected_data) begin
        fail($sformatf("ring frame %04h %04h left with data %04h, expected %04h", frame.header(), frame.data, data,
                       expected_data));
      end
    endfunction
  endclass

  reference_model model;

endpackage
