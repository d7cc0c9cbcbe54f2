// ==================================================================
// agg_round_bf16.sv : FP32 to BF16 rounding, nearest even
// ==================================================================

module agg_round_bf16 (
  input  logic [31:0] value,
  output logic [15:0] rounded
);

  logic        nan;
  logic        round_up;
  logic [14:0] magnitude;

  assign nan = (value[30:23] == 8'hFF) & (value[22:0] != 23'h0);

  // A carry out of the fraction steps the exponent, up to infinity.
  assign round_up  = value[15] & (value[16] | (value[14:0] != 15'h0));
  assign magnitude = value[30:16] + {14'h0, round_up};

  assign rounded = nan ? agg_pkg::BF16_QUIET_NAN : {value[31], magnitude};

endmodule
