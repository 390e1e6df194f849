// -----------------------------------------------------------------------------
// rndv_tb_pkg.sv : testbench constants, case file fields and functions
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

package rndv_tb_pkg;

  // -----------------------------------------------------------------------------
  // Engine facts
  // -----------------------------------------------------------------------------
  localparam int ITERATORS = 2;
  localparam int TAGS      = 512;
  localparam int PEERS     = 256;
  localparam int SLOTS     = 64;

  localparam logic [31:0] ID_VALUE       = 32'h524E4456;
  localparam logic [31:0] DEFAULT_WINDOW = 32'h00010000;

  localparam logic [15:0] REG_ID             = 16'h0000;
  localparam logic [15:0] REG_STATUS         = 16'h0004;
  localparam logic [15:0] REG_DROPPED        = 16'h0008;
  localparam logic [15:0] REG_DEFAULT_WINDOW = 16'h000C;
  localparam logic [15:0] REG_CMD0           = 16'h0010;
  localparam logic [15:0] REG_CMD_PUSH       = 16'h002C;
  localparam logic [15:0] REG_CMD_SPACE      = 16'h0030;
  localparam logic [15:0] REG_COMPLETION     = 16'h0034;

  localparam logic [3:0] OP_LOAD   = 4'd1;
  localparam logic [3:0] OP_POST   = 4'd2;
  localparam logic [3:0] OP_WINDOW = 4'd3;

  // Transport beat cutting
  localparam int SPLIT_LINES  = 0;
  localparam int SPLIT_CHUNKS = 1;
  localparam int SPLIT_RANDOM = 2;
  localparam int SPLIT_FINE   = 3;

  // Longest delay from a reset pin falling to its domain's handshake outputs
  localparam realtime RESET_CLOSE_NS = 0.5;

  // core_open rises at the 260th core_clk edge after a reset ends and
  // reply_ready one edge later, so the ports stay closed at least this long
  localparam int WALK_CYCLES = 261;

  // -----------------------------------------------------------------------------
  // Case files (mirrors model/make_cases.py)
  // -----------------------------------------------------------------------------
  localparam int MAX_POSTS   = 4096;
  localparam int MAX_GROUPS  = 8192;
  localparam int MAX_LOADS   = 16;
  localparam int MAX_ENTRIES = 1024;

  localparam logic [63:0] DESCRIPTOR_BASE = 64'h00000E0000000000;

  localparam int POST_TYPE       = 0;
  localparam int POST_COUNT      = 8;
  localparam int POST_PEER       = 20;
  localparam int POST_GROUP      = 28;
  localparam int POST_SET_WINDOW = 36;
  localparam int POST_ELEMENT    = 64;
  localparam int POST_WINDOW     = 96;
  localparam int POST_LOCAL      = 128;
  localparam int POST_REMOTE     = 192;
  localparam int POST_FIRST_RUN  = 256;
  localparam int POST_RUNS       = 288;
  localparam int POST_TOTAL      = 320;

  localparam int RUN_LOCAL   = 0;
  localparam int RUN_PACKED  = 48;
  localparam int RUN_BYTES   = 88;
  localparam int RUN_REPEAT  = 120;
  localparam int RUN_STRIDE  = 136;
  localparam int RUN_SECTION = 184;

  localparam int LOAD_ADDRESS = 0;
  localparam int LOAD_STORE   = 64;
  localparam int LOAD_ENTRIES = 72;
  localparam int LOAD_GROUP   = 80;

  // -----------------------------------------------------------------------------
  // Remote memory and random numbers
  // -----------------------------------------------------------------------------
  function automatic logic [7:0] remote_byte(input logic [63:0] address);
    logic [63:0] product;
    product = address * 64'h9E3779B97F4A7C15;
    return product[63:56];
  endfunction

  function automatic logic [63:0] random_step(input logic [63:0] state);
    logic [63:0] next;
    next = state;
    next = next ^ (next << 13);
    next = next ^ (next >> 7);
    next = next ^ (next << 17);
    if (next == 64'd0) next = 64'h2545F4914F6CDD1D;
    return next;
  endfunction

  function automatic logic [63:0] random_seed(input string text, input int number);
    logic [63:0] state;
    state = 64'hCBF29CE484222325 ^ 64'(number);
    for (int k = 0; k < text.len(); k++) begin
      state = (state ^ 64'(text[k])) * 64'h100000001B3;
    end
    return random_step(state);
  endfunction

  // -----------------------------------------------------------------------------
  // Error count shared by every testbench module
  // -----------------------------------------------------------------------------
  int error_count = 0;

  function automatic void error(input string message);
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    error_count++;
  endfunction

  function automatic logic [63:0] sign_extend48(input logic [47:0] value);
    return {{16{value[47]}}, value};
  endfunction

endpackage
