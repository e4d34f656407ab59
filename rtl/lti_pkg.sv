// Sizes, codes and formats shared by every Sibia-LTI unit.
package lti_pkg;

  // SIZING
  localparam int MAX_TOKEN_BYTES = 32;
  localparam int LANES = 4;
  localparam int BANKS = 8;
  localparam int DSC_BITS = 48;

  // HISTORY LAYOUT
  localparam int HIST_BYTES = 4096;
  localparam int TAIL_BYTES = 64;
  localparam int HIST_END = HIST_BYTES + TAIL_BYTES;  // compressed input ends here
  localparam int HIST_MACROS = 4;
  localparam int HIST_ROWS = 128;
  localparam int MAX_COMP_LEN = 4128;
  localparam int MAX_RAW_LEN = 4096;

  // CREDIT LOOPS
  localparam int CIN_CREDITS = 4;   // lane input buffer, beats
  localparam int DSC_CREDITS = 2;   // top staging entries per lane and bank
  localparam int INS_CREDITS = 2;   // index insert queue entries per bank and lane
  localparam int SLOT_CREDITS = 2;  // index block slots per lane

  // POSTING STORE
  localparam int PAGES = 32;
  localparam int PAGE_WORDS = 8;
  localparam int STALL_PAGES = 8;
  localparam logic [31:0] EMPTY_RECORD = 32'hFFFF_FFFF;

  // BLOCK ERROR CODES
  localparam logic [3:0] ERR_NONE = 4'd0;
  localparam logic [3:0] ERR_HEADER = 4'd1;
  localparam logic [3:0] ERR_LAST = 4'd2;
  localparam logic [3:0] ERR_OVERRUN = 4'd3;
  localparam logic [3:0] ERR_OFFSET = 4'd4;
  localparam logic [3:0] ERR_LENGTH = 4'd5;
  localparam logic [3:0] ERR_SHORT = 4'd6;
  localparam logic [3:0] ERR_LEFTOVER = 4'd7;

  // TOKEN KINDS
  localparam logic [1:0] KIND_WORD = 2'd0;
  localparam logic [1:0] KIND_NUMBER = 2'd1;
  localparam logic [1:0] KIND_ISO = 2'd2;
  localparam logic [1:0] KIND_EPOCH = 2'd3;

  // REGISTER MAP
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_TSFMT = 16'h000C;
  localparam logic [15:0] REG_DELIM0 = 16'h0010;
  localparam logic [15:0] REG_BLOCKS_IN = 16'h0030;
  localparam logic [15:0] REG_BLOCKS_OUT = 16'h0034;
  localparam logic [15:0] REG_BLOCK_ERRORS = 16'h0038;
  localparam logic [15:0] REG_DROPPED = 16'h003C;
  localparam logic [31:0] ID_VALUE = 32'h4C54_4901;
  localparam logic [31:0] CTRL_RESET = 32'h0000_00F1;
  localparam logic [1:0] TSFMT_RESET = 2'b11;

  // Bytes 0x00-0x20, 0x7F and ! " & ' ( ) , / : ; < = > ? [ \ ] { | }
  localparam logic [255:0] DELIM_RESET = 256'h0000_0000_0000_0000_0000_0000_0000_0000_B800_0000_3800_0000_FC00_93C7_FFFF_FFFF;

  // LANE CONFIGURATION ADDRESSES
  localparam logic [3:0] CFG_DELIM0 = 4'd0;  // 0 to 7
  localparam logic [3:0] CFG_TSFMT = 4'd8;

endpackage
