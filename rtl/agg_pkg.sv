// ==================================================================
// agg_pkg.sv : push aggregator sizes, codes and field positions
// ==================================================================

package agg_pkg;

  // sizing
  localparam int LANES      = 8;
  localparam int SLOTS      = 128;
  localparam int BEATS      = 8;
  localparam int BANKS      = 4;
  localparam int ENTRIES    = 3;
  localparam int GROUPS     = 256;
  localparam int SUBSCRIBERS = 64;

  // ingress opcodes
  localparam logic [7:0] OPCODE_PUSH   = 8'h01;
  localparam logic [7:0] OPCODE_CONFIG = 8'h02;
  localparam logic [7:0] OPCODE_STATUS = 8'h03;

  // configuration register addresses
  localparam logic [7:0] REG_WORKER_COUNT  = 8'h00;
  localparam logic [7:0] REG_TIMEOUT_LIMIT = 8'h01;
  localparam logic [7:0] REG_BITMAP        = 8'h02;

  // register reset values
  localparam logic [6:0]  WORKER_COUNT_RESET  = 7'd1;
  localparam logic [15:0] TIMEOUT_LIMIT_RESET = 16'd1000;

  // egress packet types (m_axis_tuser)
  localparam logic [1:0] TUSER_RESULT    = 2'd0;
  localparam logic [1:0] TUSER_FLUSH     = 2'd1;
  localparam logic [1:0] TUSER_COLLISION = 2'd2;
  localparam logic [1:0] TUSER_STATUS    = 2'd3;

  localparam logic [6:0] TDEST_HOST = 7'd64;

  // outcome of a packet that holds a row buffer entry
  localparam logic [2:0] OUTCOME_NONE      = 3'd0;
  localparam logic [2:0] OUTCOME_RESULT    = 3'd1;
  localparam logic [2:0] OUTCOME_FLUSH     = 3'd2;
  localparam logic [2:0] OUTCOME_COLLISION = 3'd3;
  localparam logic [2:0] OUTCOME_STATUS    = 3'd4;

  // FP constants
  localparam logic [31:0] FP32_NEGATIVE_ZERO = 32'h8000_0000;
  localparam logic [31:0] FP32_QUIET_NAN     = 32'h7FC0_0000;
  localparam logic [15:0] BF16_NEGATIVE_ZERO = 16'h8000;
  localparam logic [15:0] BF16_QUIET_NAN     = 16'h7FC0;

  // passes of the adder array per data beat
  localparam int PASSES = BEATS / LANES;

  // packet record kinds between ingress and directory
  localparam logic [2:0] KIND_NONE   = 3'd0;
  localparam logic [2:0] KIND_PUSH   = 3'd1;
  localparam logic [2:0] KIND_FLUSH  = 3'd2;
  localparam logic [2:0] KIND_STATUS = 3'd3;
  localparam logic [2:0] KIND_CONFIG = 3'd4;

  // directory entry fields
  localparam int DIR_KEY_LSB   = 0;
  localparam int DIR_COUNT_LSB = 32;
  localparam int DIR_GROUP_LSB = 39;
  localparam int DIR_STAMP_LSB = 47;
  localparam int DIR_VALID_BIT = 63;

  // beat tag through the adder array: bank, word, half, beat, entry, row
  localparam int ARRAY_TAG_WIDTH = 17;

  // egress header fields
  localparam int HEADER_KEY_LSB    = 0;
  localparam int HEADER_COUNT_LSB  = 32;
  localparam int HEADER_WORKER_LSB = 40;
  localparam int HEADER_GROUP_LSB  = 48;
  localparam int HEADER_SLOT_LSB   = 56;

  // tick prescaler
  localparam int TICK_DIVIDE = 100;

endpackage
