package are_pkg;

  // lines in flight
  localparam int LINES = 128;
  localparam int LINE_BITS = 8;
  localparam int ENTRIES = 64;
  localparam int ENTRY_BITS = 6;

  localparam int FLIT_BITS = 544;
  localparam int LANE_BITS = 32;

  // header fields
  localparam int HDR_KIND_LSB = 0;
  localparam int HDR_ROUND_LSB = 3;
  localparam int HDR_SEQ_BIT = 6;
  localparam int HDR_LINE_LSB = 7;
  localparam int HDR_SRC_LSB = 15;
  localparam int HDR_DST_LSB = 21;
  localparam int HDR_EPOCH_LSB = 27;
  localparam int HDR_CREDITS_LSB = 29;

  // flit kinds
  localparam logic [2:0] KIND_LOAD = 3'd1;
  localparam logic [2:0] KIND_PARTIAL = 3'd2;
  localparam logic [2:0] KIND_RESULT = 3'd3;
  localparam logic [2:0] KIND_BARRIER = 3'd4;
  localparam logic [2:0] KIND_CREDIT = 3'd5;
  localparam logic [2:0] KIND_PAIRED = 3'd6;

  // running partial select
  localparam logic [2:0] OPSEL_BANK = 3'd0;
  localparam logic [2:0] OPSEL_SUM0 = 3'd1;
  localparam logic [2:0] OPSEL_SUM1 = 3'd2;
  localparam logic [2:0] OPSEL_RESULT0 = 3'd3;
  localparam logic [2:0] OPSEL_RESULT1 = 3'd4;
  localparam logic [2:0] OPSEL_NEG_ZERO = 3'd5;
  localparam logic [2:0] OPSEL_SEND = 3'd6;

  // error flags
  localparam int ERR_EPOCH = 0;
  localparam int ERR_DEST = 1;
  localparam int ERR_KIND = 2;
  localparam int ERR_LINE = 3;
  localparam int ERR_LOAD_BUSY = 4;
  localparam int ERR_PASSED = 5;
  localparam int ERR_DUPLICATE = 6;
  localparam int ERR_BARRIER_OVERRUN = 7;

endpackage
