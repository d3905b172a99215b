// ============================================================================
// maa_tb_pkg.sv : testbench packet formats and register map
// ============================================================================

`timescale 1ns/1ps

package maa_tb_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int BANKS        = 4;
  localparam int CONTEXTS     = 1024;
  localparam int ROWS         = CONTEXTS / BANKS;
  localparam int LANES        = 4;
  localparam int INIT_CYCLES  = ROWS;

  // --------------------------------------------------------------------------
  // Request kinds
  // --------------------------------------------------------------------------
  localparam logic [1:0] KIND_OPEN     = 2'd0;
  localparam logic [1:0] KIND_WRITE    = 2'd1;
  localparam logic [1:0] KIND_READ     = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  // --------------------------------------------------------------------------
  // Reply kinds
  // --------------------------------------------------------------------------
  localparam logic [1:0] REPLY_COMPLETION  = 2'd0;
  localparam logic [1:0] REPLY_NACK_STATUS = 2'd1;
  localparam logic [1:0] REPLY_READ        = 2'd2;
  localparam logic [1:0] REPLY_ERROR       = 2'd3;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_SCAN_INTERVAL = 12'h001;
  localparam logic [11:0] REG_TIMEOUT       = 12'h002;
  localparam logic [11:0] REG_NACK_HOLDOFF  = 12'h003;
  localparam logic [11:0] REG_RETRY_LIMIT   = 12'h004;
  localparam logic [11:0] REG_TIME          = 12'h005;
  localparam logic [11:0] REG_OPEN_COUNT    = 12'h006;
  localparam logic [11:0] REG_OPENS         = 12'h010;
  localparam logic [11:0] REG_COMPLETIONS   = 12'h011;
  localparam logic [11:0] REG_NACK_STATUSES = 12'h012;
  localparam logic [11:0] REG_REPLICATIONS  = 12'h013;
  localparam logic [11:0] REG_STALE         = 12'h014;
  localparam logic [11:0] REG_ERRORS        = 12'h015;
  localparam logic [11:0] REG_SCAN_OVERRUNS = 12'h016;
  localparam logic [11:0] REG_LANE0_RECORDS = 12'h018;

  localparam logic [31:0] ID_VALUE              = {16'h4D41, 8'h02, 8'(BANKS)};
  localparam int          DEFAULT_SCAN_INTERVAL = 64;
  localparam int          SWEEP_TICKS           = 32768;
  localparam int          MAX_SCAN_INTERVAL     = SWEEP_TICKS / 2 / ROWS;
  localparam int          DEFAULT_TIMEOUT       = 1000;
  localparam int          DEFAULT_HOLDOFF       = 100;
  localparam int          DEFAULT_RETRY_LIMIT   = 3;

  // --------------------------------------------------------------------------
  // Request packets
  // --------------------------------------------------------------------------
  function automatic logic [97:0] open_packet(int id, logic [63:0] mask, int port, int sequence_number);
    /*verilator no_inline_task*/
    logic [97:0] packet = '0;
    packet[97:96] = KIND_OPEN;
    packet[95:86] = 10'(id);
    packet[85:22] = mask;
    packet[21:16] = 6'(port);
    packet[15:0]  = 16'(sequence_number);
    return packet;
  endfunction

  function automatic logic [97:0] raw_packet(int kind, int id, logic [63:0] mask, int port, int sequence_number);
    /*verilator no_inline_task*/
    logic [97:0] packet = open_packet(id, mask, port, sequence_number);
    packet[97:96] = 2'(kind);
    return packet;
  endfunction

  function automatic logic [97:0] write_packet(logic [11:0] address, logic [31:0] data);
    /*verilator no_inline_task*/
    logic [97:0] packet = '0;
    packet[97:96] = KIND_WRITE;
    packet[95:84] = address;
    packet[83:52] = data;
    return packet;
  endfunction

  function automatic logic [97:0] read_packet(logic [11:0] address);
    /*verilator no_inline_task*/
    logic [97:0] packet = '0;
    packet[97:96] = KIND_READ;
    packet[95:84] = address;
    return packet;
  endfunction

  // --------------------------------------------------------------------------
  // Lane records
  // --------------------------------------------------------------------------
  function automatic logic [32:0] record_word(int id, int branch, int sequence_number, bit nack);
    /*verilator no_inline_task*/
    logic [32:0] word;
    word[32:23] = 10'(id);
    word[22:17] = 6'(branch);
    word[16:1]  = 16'(sequence_number);
    word[0]     = nack;
    return word;
  endfunction

  // --------------------------------------------------------------------------
  // Reply words
  // --------------------------------------------------------------------------
  function automatic logic [45:0] context_reply(logic [1:0] kind, int id, int port, int sequence_number, int status);
    /*verilator no_inline_task*/
    logic [45:0] word;
    word[45:44] = kind;
    word[43:34] = 10'(id);
    word[33:28] = 6'(port);
    word[27:12] = 16'(sequence_number);
    word[11:0]  = 12'(status);
    return word;
  endfunction

  function automatic logic [45:0] read_reply(logic [11:0] address, logic [31:0] data);
    /*verilator no_inline_task*/
    return {REPLY_READ, address, data};
  endfunction

  function automatic logic [95:0] replicate_word(int id, int sequence_number, int port, logic [63:0] mask);
    /*verilator no_inline_task*/
    return {10'(id), 16'(sequence_number), 6'(port), mask};
  endfunction

  // --------------------------------------------------------------------------
  // Register writes
  // --------------------------------------------------------------------------
  function automatic int clamp(int value, int low, int high);
    /*verilator no_inline_task*/
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  // A SCAN_INTERVAL write with bits [15:0] all zero stores 0, the pause.
  // Any other value is masked to 9 bits and clamped, so 0x200 gives 3.
  function automatic logic [31:0] written_value(logic [11:0] address, logic [31:0] data);
    /*verilator no_inline_task*/
    case (address)
      REG_SCAN_INTERVAL: return data[15:0] == 16'h0 ? 32'h0 : 32'(clamp(int'(data[8:0]), 3, MAX_SCAN_INTERVAL));
      REG_TIMEOUT:       return 32'(clamp(int'(data[15:0]), 1, 32767));
      REG_NACK_HOLDOFF:  return 32'(clamp(int'(data[15:0]), 1, 32767));
      REG_RETRY_LIMIT:   return 32'(data[3:0]);
      default:           return 32'h0;
    endcase
  endfunction

  function automatic bit writable(logic [11:0] address);
    /*verilator no_inline_task*/
    return address inside {REG_SCAN_INTERVAL, REG_TIMEOUT, REG_NACK_HOLDOFF, REG_RETRY_LIMIT};
  endfunction

  function automatic bit mapped(logic [11:0] address);
    /*verilator no_inline_task*/
    return address inside {[12'h000:12'h006], [12'h010:12'h016], [12'h018:12'h01B]};
  endfunction

  function automatic int ones(logic [63:0] mask);
    /*verilator no_inline_task*/
    int count = 0;
    for (int i = 0; i < 64; i++)
      count += int'(mask[i]);
    return count;
  endfunction

endpackage
