package eca_pkg;

  // sizing
  localparam int NUM_SLICES = 4;
  localparam int NUM_COLUMNS = 4;
  localparam int LANE_BYTES = 16;
  localparam int LANE_BITS = 128;
  localparam int BEATS_PER_UPDATE = 8;
  localparam int NUM_SLOTS = 16;
  localparam int MAX_FRAGMENTS = 4;
  localparam int MACROS_PER_SLICE = 11;
  localparam int NUM_MACROS = 44;

  // scan chains, fixed at the first synthesis of each release as ceil(flops / 550)
  localparam int SLICE_SCAN_CHAINS = 26;
  localparam int TOP_SCAN_CHAINS = 20;
  localparam int SCAN_PORTS = TOP_SCAN_CHAINS + NUM_SLICES * SLICE_SCAN_CHAINS;

  // credits between the top and the slices
  localparam int SLICE_IN_FIFO_DEPTH = 8;
  localparam int READ_FIFO_DEPTH = 16;
  localparam int WRITE_QUEUE_DEPTH = 10;
  localparam int CPL_QUEUE_DEPTH = 8;

  // passes and records between D2 and A0
  localparam int APPLY_QUEUE_DEPTH = 8;

  // opcodes, header bits 63:60
  localparam logic [3:0] OP_UPDATE = 4'h1;
  localparam logic [3:0] OP_COMMIT = 4'h2;
  localparam logic [3:0] OP_CFG_WRITE = 4'h4;
  localparam logic [3:0] OP_CFG_READ = 4'h5;
  // on the slice ports only, on a beat after a packet's first: the top's
  // ingress ends a packet that in_last cut short, so that the slices wait
  // for no beat of it
  localparam logic [3:0] OP_CUT = 4'hF;

  // completion status, record bits 63:60
  localparam logic [3:0] ST_APPLIED = 4'h0;
  localparam logic [3:0] ST_STALE = 4'h1;
  localparam logic [3:0] ST_BEYOND_WINDOW = 4'h2;
  localparam logic [3:0] ST_OUTSIDE_WINDOW = 4'h3;
  localparam logic [3:0] ST_TABLE_FULL = 4'h4;
  localparam logic [3:0] ST_BUSY = 4'h5;
  localparam logic [3:0] ST_MALFORMED = 4'h6;
  localparam logic [3:0] ST_DUPLICATE = 4'h7;
  localparam logic [3:0] ST_BAD_REGISTER = 4'h8;

  // configuration register indices, header bits 55:40
  localparam logic [15:0] REG_COEF_TABLE = 16'h0000;
  localparam logic [15:0] REG_WINDOW_BASE = 16'h0001;
  localparam logic [15:0] REG_WINDOW_DEPTH = 16'h0002;
  localparam logic [15:0] REG_LOCAL_FRAGMENTS = 16'h0003;
  localparam logic [15:0] REG_FRAG_BASE_LO = 16'h0004;
  localparam logic [15:0] REG_FRAG_BASE_HI = 16'h0008;
  localparam logic [15:0] REG_MBIST_START = 16'h0010;
  localparam logic [15:0] REG_STATUS = 16'h0011;
  localparam logic [15:0] REG_COEF_ROW = 16'h0020;
  localparam logic [15:0] REG_WINDOW_ENTRY = 16'h0100;
  localparam logic [15:0] REG_MBIST_RESULT = 16'h0200;
  localparam logic [15:0] REG_REJECT_COUNT = 16'h0030;

  // macro numbers inside a slice; global number is 11 * slice + local
  localparam int MACRO_WINDOW = 0;
  localparam int MACRO_HOLD0 = 1;
  localparam int MACRO_HOLD1 = 2;
  localparam int MACRO_ACCUM0 = 3;

  // GF(2^8) with polynomial 0x11D
  localparam logic [8:0] GF_POLY = 9'h11D;

endpackage
