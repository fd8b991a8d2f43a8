`timescale 1ns/1ps

package beira_voq_tb_pkg;

  // SIZES
  localparam int VOQ_TAGS = 64;       // every 6-bit tag; the DUT's NUM_VOQ is read from CONFIG
  localparam int NUM_CELLS = 256;
  localparam int CELL_BYTES = 256;
  localparam int BEAT_BYTES = 64;
  localparam int CREDIT_WINDOW = 16;
  localparam int GRANT_LATENCY = 5;

  // RESET LENGTHS
  // Rising edges of each domain's clock that sample the pin low, E0 up to the
  // edge before R0
  localparam int CORE_RESET_EDGES = 6;
  localparam int AXI_RESET_EDGES = 4;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_CONFIG        = 12'h004;
  localparam logic [11:0] ADDR_CLOSE_AGE     = 12'h010;
  localparam logic [11:0] ADDR_REQ_THRESHOLD = 12'h014;
  localparam logic [11:0] ADDR_REQ_AGE       = 12'h018;
  localparam logic [11:0] ADDR_ERR_BAD_VOQ   = 12'h020;
  localparam logic [11:0] ADDR_ERR_SHORT     = 12'h024;
  localparam logic [11:0] ADDR_ERR_TRUNCATED = 12'h028;
  localparam logic [11:0] ADDR_ERR_STRAY     = 12'h02C;
  localparam logic [11:0] ADDR_GRANT_DROPS   = 12'h030;
  localparam logic [11:0] ADDR_FREE_CELLS    = 12'h034;

  localparam logic [31:0] ID_VALUE     = 32'h4256_0002;
  localparam logic [31:0] CONFIG_CELLS = 32'h0100_0000;

  localparam int CLOSE_AGE_RESET     = 1024;
  localparam int REQ_THRESHOLD_RESET = 4;
  localparam int REQ_AGE_RESET       = 256;

  // RESPONSES
  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Bits 1:0 of the address are ignored, bits 11:2 are not.
  function automatic bit mapped_word(logic [11:0] addr);
    case ({addr[11:2], 2'b00})
      ADDR_ID, ADDR_CONFIG, ADDR_CLOSE_AGE, ADDR_REQ_THRESHOLD, ADDR_REQ_AGE,
      ADDR_ERR_BAD_VOQ, ADDR_ERR_SHORT, ADDR_ERR_TRUNCATED, ADDR_ERR_STRAY,
      ADDR_GRANT_DROPS, ADDR_FREE_CELLS: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic logic [1:0] expected_resp(logic [11:0] addr);
    return mapped_word(addr) ? RESP_OKAY : RESP_SLVERR;
  endfunction

  // INGRESS BEAT
  typedef struct packed {
    logic [511:0] data;
    logic [15:0]  gap;     // idle cycles before the beat is offered
    logic         sop;
    logic         eop;
    logic [5:0]   empty;
    logic [5:0]   voq;
  } beat_t;

  // GRANT RECORD
  typedef struct packed {
    longint edge_index;
    logic [5:0] voq;
    logic       idle;      // no granted cell was waiting or being sent
  } grant_t;

  // EFFECTIVE REGISTER VALUES
  function automatic int age_effective(int value);
    return (value == 0) ? 1 : value;
  endfunction

  function automatic int threshold_effective(int value);
    if (value == 0) return 1;
    if (value > 16) return 16;
    return value;
  endfunction

  // PSEUDO-RANDOM SOURCE
  // An own xorshift generator keeps a seed's stimulus identical in every
  // simulator, whatever they do with $urandom.
  class beira_voq_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'h1;
      repeat (4) void'(next());
    endfunction

    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int range(int low, int high);
      longint unsigned span;
      span = longint'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return (next() % 100) < longint'(percent);
    endfunction

    function logic [511:0] beat();
      logic [511:0] value;
      for (int i = 0; i < 8; i++) value[64*i +: 64] = next();
      return value;
    endfunction
  endclass

  // REGISTER HISTORY
  // Each entry gives the bounds of a register's value from its edge on, so
  // that a check can take the value in force over an interval, including the
  // few cycles in which a write or an AXI reset may or may not have landed.
  class beira_voq_history;
    longint from_edge[$];
    int     low[$];
    int     high[$];

    function new(int value);
      from_edge.push_back(0);
      low.push_back(value);
      high.push_back(value);
    endfunction

    function void set(longint edge_index, int value_low, int value_high);
      from_edge.push_back(edge_index);
      low.push_back(value_low);
      high.push_back(value_high);
    endfunction

    function int current_high();
      return high[high.size() - 1];
    endfunction

    function int min_over(longint first, longint last);
      int result;
      result = 32'h7fff_ffff;
      for (int i = 0; i < from_edge.size(); i++) begin
        longint stop;
        stop = (i + 1 < from_edge.size()) ? from_edge[i + 1] - 1 : 64'h7fff_ffff_ffff_ffff;
        if (stop >= first && from_edge[i] <= last && low[i] < result) result = low[i];
      end
      return result;
    endfunction

    function int max_over(longint first, longint last);
      int result;
      result = 0;
      for (int i = 0; i < from_edge.size(); i++) begin
        longint stop;
        stop = (i + 1 < from_edge.size()) ? from_edge[i + 1] - 1 : 64'h7fff_ffff_ffff_ffff;
        if (stop >= first && from_edge[i] <= last && high[i] > result) result = high[i];
      end
      return result;
    endfunction
  endclass

endpackage
