package rmi_pkg;

  // sizing
  localparam int QUEUE_DEPTH = 3;

  // data
  localparam int LLR_W     = 8;
  localparam int BEAT_LLRS = 64;
  localparam int WORD_LLRS = 8;
  localparam int WORD_W    = WORD_LLRS * LLR_W;
  localparam int BEAT_W    = BEAT_LLRS * LLR_W;
  localparam int WORDS     = 4096;
  localparam int WADDR_W   = 12;
  localparam int POS_W     = 15;
  localparam int TAG_W     = 6;
  localparam int E_W       = 20;

  // memory organisation
  localparam int SLICES      = 4;
  localparam int BANKS       = 8;
  localparam int ROWS        = 128;
  localparam int ROW_W       = 7;
  localparam int WRITE_LANES = 8;

  // test
  localparam int PART_CHAINS = 4;
  localparam int TOP_CHAINS  = 24;

  // commands
  localparam logic [1:0] OP_START = 2'd1;
  localparam logic [1:0] OP_READ  = 2'd2;

  // bank swizzle: a Gray code of the row's low bits, so that rows r and r+1
  // never differ by 7 and any eight consecutive words hit eight banks
  function automatic logic [2:0] swz(input logic [ROW_W-1:0] row);
    return row[2:0] ^ {1'b0, row[2:1]};
  endfunction

  function automatic logic [1:0] slice_of(input logic [WADDR_W-1:0] word);
    return word[1:0];
  endfunction

  function automatic logic [ROW_W-1:0] row_of(input logic [WADDR_W-1:0] word);
    return word[11:5];
  endfunction

  function automatic logic [2:0] bank_of(input logic [WADDR_W-1:0] word);
    return word[4:2] ^ swz(word[11:5]);
  endfunction

endpackage
