// Nancy-DAM shared types

package nancy_dam_pkg;

  // flit and payload sizes
  localparam int FLIT_WORDS = 8;
  localparam int PAY_WORDS = 7;
  localparam int WORD_BITS = 64;
  localparam int PAY_BITS = PAY_WORDS * WORD_BITS;
  localparam int ADDR_BITS = 45;

  // event queue and table access limits
  localparam int EVENT_DEPTH = 16;
  localparam int TABLE_TIMEOUT = 64;

  // event types
  localparam logic [1:0] EVENT_CROSSING = 2'd1;
  localparam logic [1:0] EVENT_TAG_MISS = 2'd2;
  localparam logic [1:0] EVENT_BOUNDS = 2'd3;

  // table selects
  localparam logic [1:0] TABLE_TAG = 2'd0;
  localparam logic [1:0] TABLE_WINDOW = 2'd1;
  localparam logic [1:0] TABLE_COUNTER = 2'd2;

  // one submessage in a pipeline stage
  typedef struct packed {
    logic        valid;
    logic        malformed;
    logic [23:0] tag;
    logic [5:0]  length;
    logic        flag;
    logic [31:0] offset;
  } lane_t;

  // one table access riding in a pipeline bubble
  typedef struct packed {
    logic        valid;
    logic        write;
    logic [1:0]  table_sel;
    logic [10:0] index;
    logic [1:0]  half;
    logic [63:0] wdata;
  } table_op_t;

  // write mask of a payload: one bit for each word that the length touches
  function automatic logic [PAY_WORDS-1:0] payload_mask(input logic [5:0] length);
    logic [3:0] words;
    words = 4'(({1'b0, length} + 7'd7) >> 3);
    if (words > 4'd7)
      words = 4'd7;
    return PAY_WORDS'((8'd1 << words) - 8'd1);
  endfunction

endpackage
