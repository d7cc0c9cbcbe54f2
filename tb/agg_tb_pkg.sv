// ==================================================================
// agg_tb_pkg.sv : testbench packets, fields and helpers
// ==================================================================

`timescale 1ns / 1ps

package agg_tb_pkg;

  // ----------------------------------------------------------------
  // Codes
  // ----------------------------------------------------------------

  localparam logic [7:0] OP_PUSH   = 8'h01;
  localparam logic [7:0] OP_CONFIG = 8'h02;
  localparam logic [7:0] OP_STATUS = 8'h03;

  localparam logic [7:0] ADDR_WORKERS = 8'h00;
  localparam logic [7:0] ADDR_LIMIT   = 8'h01;
  localparam logic [7:0] ADDR_BITMAP  = 8'h02;

  localparam logic [1:0] USER_RESULT    = 2'd0;
  localparam logic [1:0] USER_FLUSH     = 2'd1;
  localparam logic [1:0] USER_COLLISION = 2'd2;
  localparam logic [1:0] USER_STATUS    = 2'd3;

  localparam logic [6:0] DEST_HOST = 7'd64;

  // stimulus and expected file commands
  localparam int CMD_BEAT        = 0;
  localparam int CMD_WAIT_CYCLES = 1;
  localparam int CMD_WAIT_NS     = 2;
  localparam int CMD_DRAIN       = 3;
  localparam int CMD_READY       = 4;
  localparam int CMD_VALID       = 5;
  localparam int CMD_MARK        = 6;
  localparam int CMD_STOP        = 7;
  localparam int CMD_IDLE_WITHIN = 8;
  localparam int CMD_END         = 15;

  localparam logic [127:0] ERRORS_FIELD = {32'd0, 16'hFFFF, 80'd0};

  // ----------------------------------------------------------------
  // Egress packet
  // ----------------------------------------------------------------

  class Packet;
    logic [127:0] beats[$];
    logic [6:0]   dest;
    logic [1:0]   user;
    logic [127:0] ignore;
    real          time_ns;

    function new(logic [1:0] user_value = 0, logic [6:0] dest_value = 0);
      user = user_value;
      dest = dest_value;
      ignore = '0;
      time_ns = 0.0;
    endfunction

    function string describe();
      return $sformatf("tuser %0d tdest %0d beats %0d header %h", user, dest, beats.size(),
                       beats.size() != 0 ? beats[0] : 128'd0);
    endfunction
  endclass

  // ----------------------------------------------------------------
  // Fields
  // ----------------------------------------------------------------

  function automatic logic [6:0] slot_of(logic [31:0] key);
    return key[6:0] ^ key[13:7] ^ key[20:14] ^ key[27:21] ^ {3'b000, key[31:28]};
  endfunction

  function automatic logic [31:0] key_for_slot(logic [6:0] slot, logic [24:0] upper);
    logic [31:0] key;
    key = {upper, 7'd0};
    return key | 32'(slot_of(key) ^ slot);
  endfunction

  function automatic logic [127:0] push_header(logic [31:0] key, logic [5:0] worker, logic [7:0] group);
    return {64'd0, 8'd0, group, OP_PUSH, 2'b00, worker, key};
  endfunction

  function automatic logic [127:0] config_header(logic [7:0] address, logic [63:0] data, logic [7:0] group);
    return {data, address, group, OP_CONFIG, 8'd0, 32'd0};
  endfunction

  function automatic logic [127:0] status_header();
    return {64'd0, 8'd0, 8'd0, OP_STATUS, 8'd0, 32'd0};
  endfunction

  function automatic logic [127:0] egress_header(logic [31:0] key, logic [6:0] count, logic [5:0] worker,
                                                 logic [7:0] group);
    return {64'd0, 1'b0, slot_of(key), group, 2'b00, worker, 1'b0, count, key};
  endfunction

  // BF16 of a small integer, exact for magnitudes up to 256
  function automatic logic [15:0] bf16_of_int(int value);
    int magnitude;
    int exponent;
    logic [6:0] fraction;
    if (value == 0) return 16'h0000;
    magnitude = value < 0 ? -value : value;
    exponent = 0;
    while ((magnitude >> (exponent + 1)) != 0) exponent++;
    if (exponent <= 7) fraction = 7'((magnitude << (7 - exponent)) & 'h7F);
    else fraction = 7'((magnitude >> (exponent - 7)) & 'h7F);
    return {value < 0 ? 1'b1 : 1'b0, 8'(exponent + 127), fraction};
  endfunction

  // Data beat j of a push of base b holds b + j in every lane
  function automatic logic [127:0] counting_beat(int value);
    return {8{bf16_of_int(value)}};
  endfunction

endpackage
