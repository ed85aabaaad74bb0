package lex_pkg;

  // token fields
  localparam int TOKEN_W  = 64;
  /* verilator lint_off UNUSEDPARAM */
  localparam int OFFSET_W = 24;
  localparam int INDEX_W  = 24;
  /* verilator lint_on UNUSEDPARAM */

  localparam logic [3:0] TYPE_OBJ_OPEN  = 4'd0;
  localparam logic [3:0] TYPE_OBJ_CLOSE = 4'd1;
  localparam logic [3:0] TYPE_ARR_OPEN  = 4'd2;
  localparam logic [3:0] TYPE_ARR_CLOSE = 4'd3;
  localparam logic [3:0] TYPE_STRING    = 4'd4;
  localparam logic [3:0] TYPE_NUMBER    = 4'd5;
  localparam logic [3:0] TYPE_TRUE      = 4'd6;
  localparam logic [3:0] TYPE_FALSE     = 4'd7;
  localparam logic [3:0] TYPE_NULL      = 4'd8;
  localparam logic [3:0] TYPE_ERROR     = 4'd15;

  // flag bits within [59:56]
  localparam int FLAG_LAST     = 3;
  /* verilator lint_off UNUSEDPARAM */
  localparam int FLAG_KEY      = 0;
  localparam int FLAG_MINUS    = 0;
  localparam int FLAG_FRACTION = 1;
  localparam int FLAG_EXPONENT = 2;
  /* verilator lint_on UNUSEDPARAM */

  // error classes
  localparam logic [2:0] ERR_FRAMING   = 3'd0;
  localparam logic [2:0] ERR_SYNTAX    = 3'd1;
  localparam logic [2:0] ERR_STRING    = 3'd2;
  localparam logic [2:0] ERR_UTF8      = 3'd3;
  localparam logic [2:0] ERR_NUMBER    = 3'd4;
  localparam logic [2:0] ERR_DEPTH     = 3'd5;
  localparam logic [2:0] ERR_TRUNCATED = 3'd6;
  localparam logic [2:0] ERR_OVERFLOW  = 3'd7;

  // lane sizing
  localparam int BEAT_DEPTH  = 2;
  localparam int STACK_DEPTH = 256;

  // reorder pool and order queue
  localparam int POOL_ROWS    = 128;
  localparam int ROW_W        = 7;
  localparam int BANKS        = 4;
  localparam int ORDER_DEPTH  = 128;
  localparam int ORDER_W      = 7;
  localparam int RESERVE_ROWS = 2;

  // crossbar input stage per lane
  localparam int STAGE_DEPTH = 3;

  // cycles the cut condition must hold, longer than the delay of its registered terms
  localparam int CUT_HOLD = 16;

  // open-record entries with no lane, for records whose beats are dropped
  localparam int DROP_SLOTS = 2;

  // bist command bus
  typedef struct packed {
    logic       run;
    logic       clear;
    logic       start;
    logic [2:0] elem;
    logic       bg;
  } bist_cmd_t;

  function automatic logic [63:0] make_token(logic [3:0] kind, logic [3:0] flags, logic [23:0] offset, logic [31:0] length);
    return {kind, flags, offset, length};
  endfunction

endpackage
