// Testbench definitions: the (72,64) code, the lock hash, request packets and ring frames
package honeybee_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import honeybee_pkg::*;

  typedef logic [287:0] beat_t;
  typedef logic [63:0]  word_t;

  // codeword status
  localparam int ECC_GOOD     = 0;
  localparam int ECC_CORRECTED = 1;
  localparam int ECC_UNCORRECT = 2;

  // SEC-DED columns
  function automatic int bit_count(input logic [7:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 8; i++) begin
      count += int'(value[i]);
    end
    return count;
  endfunction

  function automatic logic [7:0] ecc_column(input int k);
    logic [7:0] five_bit [8];
    int found;
    five_bit = '{8'h1F, 8'h2F, 8'h37, 8'h3B, 8'h3D, 8'h3E, 8'h4F, 8'h57};
    if (k >= 56) begin
      return five_bit[k - 56];
    end
    found = 0;
    for (int value = 0; value < 256; value++) begin
      if (bit_count(8'(value)) == 3) begin
        if (found == k) begin
          return 8'(value);
        end
        found++;
      end
    end
    return 8'h00;
  endfunction

  function automatic logic [7:0][63:0] build_check_masks();
    logic [7:0][63:0] masks;
    logic [7:0] column;
    masks = '0;
    for (int k = 0; k < 64; k++) begin
      column = ecc_column(k);
      for (int j = 0; j < 8; j++) begin
        masks[j][k] = column[j];
      end
    end
    return masks;
  endfunction

  localparam logic [7:0][63:0] CHECK_MASKS = build_check_masks();

  function automatic logic [7:0] ecc_check(input word_t data);
    logic [7:0] check;
    for (int j = 0; j < 8; j++) begin
      check[j] = ^(data & CHECK_MASKS[j]);
    end
    return check;
  endfunction

  function automatic logic [71:0] ecc_encode(input word_t data);
    return {ecc_check(data), data};
  endfunction

  // data bit of each syndrome, or 64 where the syndrome names no data column
  function automatic logic [255:0][6:0] build_column_index();
    logic [255:0][6:0] index;
    for (int value = 0; value < 256; value++) begin
      index[value] = 7'd64;
    end
    for (int k = 0; k < 64; k++) begin
      index[ecc_column(k)] = 7'(k);
    end
    return index;
  endfunction

  localparam logic [255:0][6:0] COLUMN_INDEX = build_column_index();

  // status, and the data that a read returns
  function automatic int ecc_decode(input logic [71:0] code, output word_t data);
    logic [7:0] syndrome;
    int column;
    data = code[63:0];
    syndrome = ecc_check(code[63:0]) ^ code[71:64];
    if (syndrome == 8'h00) begin
      return ECC_GOOD;
    end
    if (bit_count(syndrome) == 1) begin
      return ECC_CORRECTED;
    end
    column = int'(COLUMN_INDEX[syndrome]);
    if (column < 64) begin
      data[column] = ~data[column];
      return ECC_CORRECTED;
    end
    return ECC_UNCORRECT;
  endfunction

  function automatic beat_t encode_block(input word_t words [4]);
    beat_t beat;
    for (int i = 0; i < 4; i++) begin
      beat[72*i +: 72] = ecc_encode(words[i]);
    end
    return beat;
  endfunction

  // lock table index of a vault-local address
  function automatic logic [6:0] lock_hash(input logic [24:0] local_address);
    return local_address[6:0] ^ local_address[13:7] ^ local_address[20:14] ^ {3'b000, local_address[24:21]};
  endfunction

  // block address {row, bank, column, vault}
  function automatic logic [27:0] block_address(input int vault, input int bank, input int row, input int column);
    return {17'(row), 4'(bank), 4'(column), 3'(vault)};
  endfunction

  function automatic string command_name(input logic [3:0] command);
    case (command)
      CMD_READ:     return "read";
      CMD_WRITE:    return "write";
      CMD_MASKED:   return "masked write";
      CMD_BITWRITE: return "bit-write";
      CMD_ADD:      return "dual add";
      default:      return $sformatf("reserved %0d", command);
    endcase
  endfunction

  // Small generator of our own, so a run repeats on any simulator from its +seed.
  class random_source;
    logic [63:0] state;

    function new(input logic [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 64'd0) begin
        state = 64'd1;
      end
    endfunction

    function logic [63:0] next64();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(input int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'(next64() % 64'(limit));
    endfunction

    function bit percent(input int chance);
      return below(100) < chance;
    endfunction
  endclass

  // One request packet and what became of it
  class request;
    int id;
    int link;
    logic [7:0] tag;
    logic [3:0] command;
    logic [27:0] address;
    logic half;
    logic [31:0] byte_mask;
    word_t data [4];
    word_t bit_mask [4];
    word_t addend_a;
    word_t addend_b;
    logic [127:0] reserved_fill;

    // progress
    bit header_sent;
    bit lost;
    bit matched;
    bit responded;
    realtime header_time;
    int send_version;
    int min_version;
    int max_version;
    int version;
    logic [1:0] status;
    logic [1:0] response_status;
    logic [255:0] response_data;
    longint response_cycle;

    function new();
      id = 0;
      link = 0;
      tag = '0;
      command = CMD_READ;
      address = '0;
      half = 1'b0;
      byte_mask = '0;
      for (int i = 0; i < 4; i++) begin
        data[i] = '0;
        bit_mask[i] = '0;
      end
      addend_a = '0;
      addend_b = '0;
      reserved_fill = '0;
      header_sent = 0;
      lost = 0;
      matched = 0;
      responded = 0;
      header_time = 0;
      send_version = 0;
      min_version = 0;
      max_version = 32'h3FFF_FFFF;
      version = -1;
      status = STATUS_OK;
      response_status = STATUS_OK;
      response_data = '0;
      response_cycle = 0;
    endfunction

    function int vault();
      return int'(address[2:0]);
    endfunction

    function logic [24:0] local_address();
      return address[27:3];
    endfunction

    function bit is_reserved();
      return command > CMD_ADD;
    endfunction

    function bit writes_block();
      return command inside {CMD_WRITE, CMD_MASKED, CMD_BITWRITE, CMD_ADD};
    endfunction

    function int flit_count();
      case (command)
        CMD_READ:     return 1;
        CMD_WRITE:    return 3;
        CMD_MASKED:   return 3;
        CMD_BITWRITE: return 5;
        CMD_ADD:      return 2;
        default:      return 1;
      endcase
    endfunction

    // Reserved bits carry fill so that a design reading them shows up.
    function logic [127:0] flit(input int index);
      logic [127:0] header;
      case (index)
        0: begin
          header = reserved_fill;
          header[3:0] = command;
          header[11:4] = tag;
          header[47:20] = address;
          if (command == CMD_ADD) begin
            header[16] = half;
          end
          if (command == CMD_MASKED) begin
            header[79:48] = byte_mask;
          end
          return header;
        end
        1: return (command == CMD_ADD) ? {addend_b, addend_a} : {data[1], data[0]};
        2: return {data[3], data[2]};
        3: return {bit_mask[1], bit_mask[0]};
        default: return {bit_mask[3], bit_mask[2]};
      endcase
    endfunction

    // word w wholly overwritten
    function bit covers(input int w);
      case (command)
        CMD_WRITE:    return 1;
        CMD_MASKED:   return byte_mask[8*w +: 8] == 8'hFF;
        CMD_BITWRITE: return bit_mask[w] == '1;
        default:      return 0;
      endcase
    endfunction

    function word_t merge(input int w, input word_t old);
      word_t result;
      result = old;
      case (command)
        CMD_WRITE: result = data[w];
        CMD_MASKED: begin
          for (int b = 0; b < 8; b++) begin
            if (byte_mask[8*w + b]) begin
              result[8*b +: 8] = data[w][8*b +: 8];
            end
          end
        end
        CMD_BITWRITE: result = (old & ~bit_mask[w]) | (data[w] & bit_mask[w]);
        CMD_ADD: begin
          if (w == 2 * int'(half)) begin
            result = old + addend_a;
          end else if (w == 2 * int'(half) + 1) begin
            result = old + addend_b;
          end
        end
        default: result = old;
      endcase
      return result;
    endfunction

    function string describe();
      return $sformatf("%s tag 0x%02h link %0d vault %0d local 0x%07h", command_name(command), tag, link, vault(),
                       local_address());
    endfunction
  endclass

  // One ring frame from the host
  class ring_frame;
    logic [1:0] kind;
    logic [3:0] hops;
    logic [7:0] register_address;
    logic [15:0] data;
    longint input_edge;
    bit done;
    bit lost;
    logic [15:0] reply_header;
    logic [15:0] reply_data;
    realtime posted;

    function new(input logic [1:0] kind_value, input int hops_value, input int register_value,
                 input logic [15:0] data_value);
      posted = $realtime;
      kind = kind_value;
      hops = 4'(hops_value);
      register_address = 8'(register_value);
      data = data_value;
      input_edge = 0;
      done = 0;
      lost = 0;
      reply_header = '0;
      reply_data = '0;
    endfunction

    function logic [15:0] header();
      return {kind, hops, 2'b00, register_address};
    endfunction
  endclass

endpackage
