// -----------------------------------------------------------------------------
// rndv_pkg.sv : shared widths, field positions and opcodes
// -----------------------------------------------------------------------------
package rndv_pkg;

  // Widths
  localparam int TAG_W      = 9;
  localparam int PEER_W     = 8;
  localparam int SLOT_W     = 6;
  localparam int SECTION_W  = 2;
  localparam int SECTION_ID_W = SLOT_W + SECTION_W;
  localparam int LEN_W      = 13;
  localparam int WINDOW_W   = 32;
  localparam int ADDR_W     = 64;
  localparam int RUN_W      = 29;
  localparam int COPY_W     = 2;
  localparam int STORE_W    = 8;
  localparam int ENTRY_W    = 128;
  localparam int REQUEST_W  = 128;
  localparam int CHECKPOINT_W = 128;
  localparam int COMMAND_W  = 224;
  localparam int LINE_BYTES = 64;
  localparam int MAX_READ   = 4096;

  // Read request fields
  localparam int REQ_REMOTE_LO = 0;
  localparam int REQ_LEN_LO    = 64;
  localparam int REQ_TAG_LO    = 77;
  localparam int REQ_PEER_LO   = 86;
  localparam int REQ_ALIGN_LO  = 94;

  // Tag table entry fields
  localparam int ENT_LOCAL_LO   = 0;
  localparam int ENT_LEN_LO     = 64;
  localparam int ENT_SLOT_LO    = 77;
  localparam int ENT_SECTION_LO = 83;
  localparam int ENT_PEER_LO    = 85;

  // Level descriptor fields
  localparam int LVL_KIND_LO   = 0;
  localparam int LVL_LEAF_BIT  = 2;
  localparam int LVL_INDEX_LO  = 8;
  localparam int LVL_COUNT_LO  = 16;
  localparam int LVL_STRIDE_LO = 32;
  localparam int LVL_BLOCK_LO  = 64;
  localparam int COUNT_W       = 12;

  localparam logic [1:0] KIND_CONTIGUOUS = 2'd0;
  localparam logic [1:0] KIND_VECTOR     = 2'd1;
  localparam logic [1:0] KIND_INDEXED    = 2'd2;

  // Checkpoint fields
  localparam int CKPT_IDX0_LO   = 0;
  localparam int CKPT_IDX1_LO   = 12;
  localparam int CKPT_IDX2_LO   = 24;
  localparam int CKPT_IDX3_LO   = 36;
  localparam int CKPT_END0_LO   = 48;
  localparam int CKPT_DONE_LO   = 60;
  localparam int CKPT_DONE_W    = 24;
  localparam int CKPT_PACKED_LO = 84;
  localparam int CKPT_PACKED_W  = 44;

  // Command fields
  localparam int CMD_OPCODE_LO  = 0;
  localparam int CMD_SLOT_LO    = 4;
  localparam int CMD_PEER_LO    = 10;
  localparam int CMD_STORE_LO   = 18;
  localparam int CMD_COUNT_LO   = 32;
  localparam int CMD_WINDOW_LO  = 32;
  localparam int CMD_ELEMENT_LO = 64;
  localparam int CMD_LOCAL_LO   = 96;
  localparam int CMD_REMOTE_LO  = 160;

  localparam logic [3:0] OP_LOAD   = 4'd1;
  localparam logic [3:0] OP_POST   = 4'd2;
  localparam logic [3:0] OP_WINDOW = 4'd3;

  // Park kinds
  localparam logic [1:0] PARK_WINDOW = 2'd0;
  localparam logic [1:0] PARK_YIELD  = 2'd1;
  localparam logic [1:0] PARK_DONE   = 2'd2;

  localparam int QUANTUM_RUNS = 64;

endpackage
