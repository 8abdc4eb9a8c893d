// Shared widths, register addresses and trigger word kinds.
package l0tp_pkg;

  // SIZES
  localparam int LINKS = 12;
  localparam int PART_LINKS = 3;
  localparam int PARTS = 4;
  localparam int MASKS = 16;
  localparam int FRAME_W = 26;
  localparam int BIN_W = 32;
  localparam int HITS_W = 6;
  localparam int LINK_COUNTERS = 10;
  localparam int TOP_COUNTERS = 5;

  // CONFIGURATION ADDRESSES
  localparam logic [15:0] ADDR_CTRL = 16'h0000;
  localparam logic [15:0] ADDR_REF_LINKS = 16'h0001;
  localparam logic [15:0] ADDR_MASK_ENABLE = 16'h0002;
  localparam logic [15:0] ADDR_DOWNSCALE = 16'h0100;
  localparam logic [15:0] ADDR_MASK = 16'h1000;

  // PACKET TYPES
  localparam logic [3:0] PKT_PRIMITIVES = 4'd0;
  localparam logic [3:0] PKT_CONFIG = 4'd1;

  // TRIGGER WORD KINDS
  localparam logic [3:0] KIND_PHYSICS = 4'd0;
  localparam logic [3:0] KIND_BURST_START = 4'd1;
  localparam logic [3:0] KIND_BURST_END = 4'd2;
  localparam logic [3:0] KIND_STATUS = 4'd3;

  // LINK COUNTERS
  localparam int CNT_TAG_RANGE = 0;
  localparam int CNT_SOP_OPEN = 1;
  localparam int CNT_CLOSED_TAG = 2;
  localparam int CNT_COUNT_MISMATCH = 3;
  localparam int CNT_BIN_RANGE = 4;
  localparam int CNT_BIN_BACKWARDS = 5;
  localparam int CNT_FRAME_SKIPPED = 6;
  localparam int CNT_FRAME_SEARCHED = 7;
  localparam int CNT_FRAME_SPAN = 8;
  localparam int CNT_LATE_CLOSE = 9;

  // PARTITION STATUS SELECTS
  localparam logic [4:0] SEL_REFS_DROPPED = 5'd30;
  localparam logic [4:0] SEL_CFG_DROPPED = 5'd31;

  // TOP COUNTERS
  localparam int TOP_CHOKED = 0;
  localparam int TOP_REFS_DROPPED = 1;
  localparam int TOP_TS_RESET_IN_BURST = 2;
  localparam int TOP_CFG_DROPPED = 3;
  localparam int TOP_TRIGGERS = 4;

  // OUTPUT FIFO
  localparam int FIFO_DEPTH = 512;
  localparam int FIFO_ALMOST_FULL = 352;

endpackage
