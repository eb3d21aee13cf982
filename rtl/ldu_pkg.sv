// =============================================================================
// ldu_pkg.sv : shared constants of the load unit
// =============================================================================

package ldu_pkg;

  // Bank operations
  localparam logic [2:0] OP_LOAD    = 3'd0;
  localparam logic [2:0] OP_STORE   = 3'd1;
  localparam logic [2:0] OP_INSTALL = 3'd2;
  localparam logic [2:0] OP_WRITE   = 3'd3;
  localparam logic [2:0] OP_CLEAR   = 3'd4;

  // Address fields
  localparam int ADDR_W = 30;
  localparam int TAG_W  = 15;
  localparam int SET_W  = 8;
  localparam int LINE_W = 24;
  localparam int BYTE_W = 5;

  // Word and line sizes
  localparam int WORD_BITS  = 256;
  localparam int WORD_BYTES = 32;
  localparam int BEAT_BITS  = 128;

  // Pipeline
  localparam int BANK_LATENCY  = 5;
  localparam int RMW_WRITE_GAP = 5;

  // Link and buffers
  localparam int FILL_CREDITS = 8;
  localparam int STORE_SLOTS  = 8;
  localparam int SEQ_W        = 6;

  // Register port addresses
  localparam logic [7:0] REG_ID            = 8'h00;
  localparam logic [7:0] REG_CTRL          = 8'h01;
  localparam logic [7:0] REG_STATUS        = 8'h02;
  localparam logic [7:0] REG_ERR_CORR      = 8'h03;
  localparam logic [7:0] REG_ERR_UNCORR    = 8'h04;
  localparam logic [7:0] REG_ERR_LAST      = 8'h05;
  localparam logic [7:0] REG_ERR_INJECT    = 8'h06;
  localparam logic [7:0] REG_CNT_LOADS     = 8'h10;
  localparam logic [7:0] REG_CNT_HITS      = 8'h11;
  localparam logic [7:0] REG_CNT_MISSES    = 8'h12;
  localparam logic [7:0] REG_CNT_MERGES    = 8'h13;
  localparam logic [7:0] REG_CNT_CONFLICTS = 8'h14;

endpackage
