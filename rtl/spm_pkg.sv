// Sizes, field widths and operation codes of the handler scratchpad.
package spm_pkg;

  // PORTS AND BANKS
  localparam int NUM_PORTS      = 9;
  localparam int NUM_CORES      = 8;
  localparam int NUM_BANKS      = 16;
  localparam int NUM_PARTS      = 8;
  localparam int BANKS_PER_PART = 2;

  // QUEUE DEPTHS
  localparam int REQ_DEPTH  = 4;
  localparam int RSP_DEPTH  = 4;
  localparam int LAND_DEPTH = 3;
  localparam int LAND_COUNT_W = $clog2(LAND_DEPTH + 1);

  // FIELD WIDTHS
  localparam int ADDR_W     = 13;
  localparam int ROW_W      = 9;
  localparam int TAG_W      = 6;
  localparam int BE_W       = 8;
  localparam int OP_W       = 4;
  localparam int REQ_DATA_W = 128;
  localparam int RSP_DATA_W = 64;
  localparam int PORT_W     = 4;
  localparam int SLOT_W     = 6;
  localparam int NUM_SLOTS  = 64;

  // OPERATION CODES
  localparam logic [OP_W-1:0] OP_LOAD  = 4'd0;
  localparam logic [OP_W-1:0] OP_STORE = 4'd1;
  localparam logic [OP_W-1:0] OP_ADD   = 4'd2;
  localparam logic [OP_W-1:0] OP_SWAP  = 4'd3;
  localparam logic [OP_W-1:0] OP_CAS   = 4'd4;
  localparam logic [OP_W-1:0] OP_MIN   = 4'd5;
  localparam logic [OP_W-1:0] OP_MAX   = 4'd6;
  localparam logic [OP_W-1:0] OP_MINU  = 4'd7;
  localparam logic [OP_W-1:0] OP_MAXU  = 4'd8;
  localparam logic [OP_W-1:0] OP_AND   = 4'd9;
  localparam logic [OP_W-1:0] OP_OR    = 4'd10;
  localparam logic [OP_W-1:0] OP_XOR   = 4'd11;
  localparam int NUM_OPS = 12;

  // CONTROL RING
  localparam int RING_HOP_W  = 4;
  localparam int RING_ADDR_W = 4;
  localparam int RING_DATA_W = 32;

endpackage
