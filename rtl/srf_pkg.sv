// Sizes, register map and sequencer codes of the fabric section.
package srf_pkg;

  // FABRIC SIZES
  localparam int HOPS_PER_TILE = 4;
  localparam int TILES = 8;
  localparam int HOPS = TILES * HOPS_PER_TILE;
  localparam int LANES = 16;
  localparam int STREAMS = 32;
  localparam int WIDTH = 32;
  localparam int STREAM_BITS = 5;
  localparam int BUS_BITS = LANES * WIDTH;
  localparam int SCAN_CHAINS = 8;

  // FABRIC RESET
  localparam int HOLD_BITS = 6;
  localparam logic [HOLD_BITS-1:0] RESET_HOLD_CYCLES = 6'd32;

  // RING STAGE
  localparam int RING_HOPS_BITS = 6;
  localparam int RING_ADDR_BITS = 4;
  localparam logic [RING_ADDR_BITS-1:0] ADDR_ID = 4'd0;
  localparam logic [RING_ADDR_BITS-1:0] ADDR_TAP_MASK = 4'd1;
  localparam logic [RING_ADDR_BITS-1:0] ADDR_POWER_CTRL = 4'd2;
  localparam logic [RING_ADDR_BITS-1:0] ADDR_POWER_STATUS = 4'd3;
  localparam logic [15:0] BLOCK_CODE = 16'h5352;
  localparam logic [7:0] REVISION = 8'h01;
  localparam logic [WIDTH-1:0] ID_VALUE = {BLOCK_CODE, REVISION, 8'(HOPS_PER_TILE)};

  // POWER SEQUENCER
  typedef enum logic [2:0] {
    SEQ_RESET      = 3'd0,
    SEQ_ON         = 3'd1,
    SEQ_DOWN       = 3'd2,
    SEQ_OFF_WAIT   = 3'd3,
    SEQ_OFF        = 3'd4,
    SEQ_UP_WAIT    = 3'd5,
    SEQ_UP_RESET   = 3'd6,
    SEQ_UP_RELEASE = 3'd7
  } power_state_t;

  localparam int COUNT_BITS = 4;
  localparam logic [COUNT_BITS-1:0] GOOD_EDGES_LAST = 4'd15;
  localparam logic [COUNT_BITS-1:0] RESET_EDGES_LAST = 4'd7;
  localparam int STATUS_BITS = 7;

endpackage
