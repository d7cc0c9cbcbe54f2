// ==================================================================
// agg_fp_lane.sv : BF16 into FP32 adder lane, three stages
// ==================================================================

module agg_fp_lane (
  input  logic        clk_stage1,
  input  logic        clk_stage2,
  input  logic        clk_stage3,
  input  logic [15:0] addend,
  input  logic [31:0] sum_in,
  output logic [31:0] sum_out
);

  // ================================================================
  // Stage 1: unpack, compare, swap, align
  // ================================================================

  logic [31:0] operand_a;
  logic [31:0] operand_b;

  assign operand_a = {addend, 16'h0000};
  assign operand_b = sum_in;

  // unpack
  logic        sign_a;
  logic        sign_b;
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic        exponent_a_zero;
  logic        exponent_b_zero;
  logic        exponent_a_ones;
  logic        exponent_b_ones;
  logic        fraction_a_zero;
  logic        fraction_b_zero;
  logic [23:0] significand_a;
  logic [23:0] significand_b;
  logic [7:0]  scale_a;
  logic [7:0]  scale_b;

  assign sign_a          = operand_a[31];
  assign sign_b          = operand_b[31];
  assign exponent_a      = operand_a[30:23];
  assign exponent_b      = operand_b[30:23];
  assign exponent_a_zero = exponent_a == 8'h00;
  assign exponent_b_zero = exponent_b == 8'h00;
  assign exponent_a_ones = exponent_a == 8'hFF;
  assign exponent_b_ones = exponent_b == 8'hFF;
  assign fraction_a_zero = operand_a[22:0] == 23'h0;
  assign fraction_b_zero = operand_b[22:0] == 23'h0;
  assign significand_a   = {~exponent_a_zero, operand_a[22:0]};
  assign significand_b   = {~exponent_b_zero, operand_b[22:0]};

  // A subnormal has the scale of exponent 1.
  assign scale_a = {exponent_a[7:1], exponent_a[0] | exponent_a_zero};
  assign scale_b = {exponent_b[7:1], exponent_b[0] | exponent_b_zero};

  // special classes
  logic nan_a;
  logic nan_b;
  logic infinity_a;
  logic infinity_b;
  logic result_nan;
  logic result_infinity;

  assign nan_a           = exponent_a_ones & ~fraction_a_zero;
  assign nan_b           = exponent_b_ones & ~fraction_b_zero;
  assign infinity_a      = exponent_a_ones & fraction_a_zero;
  assign infinity_b      = exponent_b_ones & fraction_b_zero;
  assign result_nan      = nan_a | nan_b | (infinity_a & infinity_b & (sign_a ^ sign_b));
  assign result_infinity = infinity_a | infinity_b;

  // Magnitude compare and exponent differences run in parallel. Only the needed bits
  // of each prefix adder are used, and synthesis prunes the rest.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] compare_sum;
  logic [32:0] difference_ab_sum;
  logic [32:0] difference_ba_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        b_larger;

  // b > a exactly when b + ~a carries out
  assign compare_sum       = add_prefix({1'b0, operand_b[30:0]}, {1'b1, ~operand_a[30:0]}, 1'b0);
  assign difference_ab_sum = add_prefix({24'h0, scale_a}, {24'h0, ~scale_b}, 1'b1);
  assign difference_ba_sum = add_prefix({24'h0, scale_b}, {24'h0, ~scale_a}, 1'b1);
  assign b_larger          = compare_sum[32];

  // swap
  logic        big_sign;
  logic [7:0]  big_scale;
  logic [23:0] big_significand;
  logic [23:0] small_significand;
  logic        small_nonzero;
  logic [7:0]  align_distance;

  assign big_sign          = b_larger ? sign_b : sign_a;
  assign big_scale         = b_larger ? scale_b : scale_a;
  assign big_significand   = b_larger ? significand_b : significand_a;
  assign small_significand = b_larger ? significand_a : significand_b;
  assign small_nonzero     = b_larger ? (operand_a[30:0] != 31'h0) : (operand_b[30:0] != 31'h0);
  assign align_distance    = b_larger ? difference_ba_sum[7:0] : difference_ab_sum[7:0];

  // Alignment keeps guard and round bits, and everything below them folds into sticky.
  // The window is wide enough for a 31-bit shift, so a distance of 32 or more is handled
  // beside the shifter instead of clamping the shift amount on the critical path.
  logic [54:0] align_window;
  logic        align_far;
  logic [26:0] small_aligned;

  assign align_window = {small_significand, 31'h0} >> align_distance[4:0];
  assign align_far    = align_distance[7:5] != 3'b000;

  always_comb begin
    if (align_far) begin
      small_aligned = {26'h0, small_nonzero};
    end else begin
      small_aligned = {align_window[54:29], |align_window[28:0]};
    end
  end

  // stage 1 registers
  logic        s1_sign;
  logic        s1_subtract;
  logic        s1_nan;
  logic        s1_infinity;
  logic [7:0]  s1_scale;
  logic [23:0] s1_big;
  logic [26:0] s1_small;

  always_ff @(posedge clk_stage1) begin
    s1_sign     <= big_sign;
    s1_subtract <= sign_a ^ sign_b;
    s1_nan      <= result_nan;
    s1_infinity <= result_infinity;
    s1_scale    <= big_scale;
    s1_big      <= big_significand;
    s1_small    <= small_aligned;
  end

  // ================================================================
  // Stage 2: add or subtract, leading zero count
  // ================================================================

  // The larger magnitude is always first, so a difference is never negative.
  logic [27:0] big_extended;
  logic [27:0] small_extended;
  logic [27:0] raw_sum;

  assign big_extended   = {1'b0, s1_big, 3'b000};
  assign small_extended = {1'b0, s1_small};

  always_comb begin
    if (s1_subtract) begin
      raw_sum = big_extended - small_extended;
    end else begin
      raw_sum = big_extended + small_extended;
    end
  end

  // leading zero count
  logic [4:0] leading_zeros;

  assign leading_zeros = count_leading_zeros({raw_sum[26:0], 5'b11111});

  // normalisation amount, limited by the smallest exponent
  logic       carry;
  logic       sum_zero;
  logic       normal;
  logic [4:0] normalise_shift;
  logic       overflow;

  assign carry           = raw_sum[27];
  assign sum_zero        = raw_sum == 28'h0;
  assign normal          = {3'b000, leading_zeros} < s1_scale;
  assign normalise_shift = normal ? leading_zeros : s1_scale[4:0] - 5'd1;
  assign overflow        = carry & (s1_scale == 8'hFE);

  // stage 2 registers
  logic        s2_sign;
  logic        s2_nan;
  logic        s2_infinity;
  logic        s2_zero;
  logic        s2_normal;
  logic [7:0]  s2_scale;
  logic [4:0]  s2_shift;
  logic [27:0] s2_sum;

  // An exact cancellation is +0. Two zeros of one sign keep that sign.
  always_ff @(posedge clk_stage2) begin
    s2_sign     <= s1_sign & ~(sum_zero & s1_subtract);
    s2_nan      <= s1_nan;
    s2_infinity <= s1_infinity | overflow;
    s2_zero     <= sum_zero;
    s2_normal   <= normal;
    s2_scale    <= s1_scale;
    s2_shift    <= normalise_shift;
    s2_sum      <= raw_sum;
  end

  // ================================================================
  // Stage 3: normalise, round, pack
  // ================================================================

  // Normalise. The hidden bit is dropped because the exponent already accounts for it.
  logic [25:0] shifted_left;
  logic [25:0] normalised;

  assign shifted_left = s2_sum[25:0] << s2_shift;

  always_comb begin
    if (s2_sum[27]) begin
      normalised = {s2_sum[26:2], |s2_sum[1:0]};
    end else begin
      normalised = shifted_left;
    end
  end

  // exponent
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] scale_up;
  logic [32:0] scale_down;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  exponent_out;

  assign scale_up   = add_prefix({24'h0, s2_scale}, 32'h0, 1'b1);
  assign scale_down = add_prefix({24'h0, s2_scale}, {24'h0, 3'b111, ~s2_shift}, 1'b1);

  always_comb begin
    if (s2_sum[27]) begin
      exponent_out = scale_up[7:0];
    end else if (s2_normal) begin
      exponent_out = scale_down[7:0];
    end else begin
      exponent_out = 8'h00;
    end
  end

  // Round to nearest even. A carry out of the fraction steps the exponent, which also
  // turns the largest subnormal into the smallest normal and the largest finite into infinity.
  logic [30:0] truncated;
  logic [30:0] incremented;
  logic        round_up;
  logic [30:0] magnitude;

  assign truncated   = {exponent_out, normalised[25:3]};
  assign incremented = increment(truncated);
  assign round_up    = normalised[2] & (normalised[3] | normalised[1] | normalised[0]);
  assign magnitude   = round_up ? incremented : truncated;

  // pack
  logic [31:0] result;

  always_comb begin
    if (s2_nan) begin
      result = agg_pkg::FP32_QUIET_NAN;
    end else if (s2_infinity) begin
      result = {s2_sign, 8'hFF, 23'h0};
    end else if (s2_zero) begin
      result = {s2_sign, 31'h0};
    end else begin
      result = {s2_sign, magnitude};
    end
  end

  // stage 3 register
  always_ff @(posedge clk_stage3) begin
    sum_out <= result;
  end

  // ================================================================
  // Kogge-Stone adder
  // ================================================================

  // Short adds are written as prefix adders. Where a flow enables half-adder
  // extraction, a plain operator of this kind is mapped to a ripple of adder cells.
  function automatic logic [32:0] add_prefix(input logic [31:0] a, input logic [31:0] b,
                                             input logic carry_in);
    logic [31:0] generate_bits;
    logic [31:0] propagate_bits;
    logic [31:0] half_sum;
    logic [31:0] carries;
    generate_bits  = a & b;
    propagate_bits = a ^ b;
    half_sum       = a ^ b;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int distance = 1; distance < 32; distance = distance * 2) begin
      for (int i = 31; i >= distance; i--) begin
        generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i-distance]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-distance];
      end
    end
    carries = {generate_bits[30:0], carry_in};
    return {generate_bits[31], half_sum ^ carries};
  endfunction

  // ================================================================
  // Incrementer, Kogge-Stone prefix AND
  // ================================================================

  // Each carry is a balanced AND of the bits below it. A carry built as the previous
  // carry AND one bit can be taken by half-adder extraction and mapped to a ripple of
  // half-adder cells, which the gate mapper can no longer restructure.
  function automatic logic [30:0] increment(input logic [30:0] value);
    logic [30:0] ones_below;
    ones_below = value;
    for (int distance = 1; distance < 31; distance = distance * 2) begin
      for (int i = 30; i >= distance; i--) begin
        ones_below[i] = ones_below[i] & ones_below[i-distance];
      end
    end
    return value ^ {ones_below[29:0], 1'b1};
  endfunction

  // ================================================================
  // Leading zero count, a tree of 2:1 merges
  // ================================================================

  // The caller pads the low end with ones, so the value is never zero.
  function automatic logic [4:0] count_leading_zeros(input logic [31:0] value);
    logic [15:0]      valid_1;
    logic [15:0]      count_1;
    logic [7:0]       valid_2;
    logic [7:0][1:0]  count_2;
    logic [3:0]       valid_3;
    logic [3:0][2:0]  count_3;
    logic             valid_upper;
    logic [1:0][3:0]  count_4;
    for (int i = 0; i < 16; i++) begin
      valid_1[i] = value[2*i+1] | value[2*i];
      count_1[i] = ~value[2*i+1];
    end
    for (int i = 0; i < 8; i++) begin
      valid_2[i] = valid_1[2*i+1] | valid_1[2*i];
      count_2[i] = valid_1[2*i+1] ? {1'b0, count_1[2*i+1]} : {1'b1, count_1[2*i]};
    end
    for (int i = 0; i < 4; i++) begin
      valid_3[i] = valid_2[2*i+1] | valid_2[2*i];
      count_3[i] = valid_2[2*i+1] ? {1'b0, count_2[2*i+1]} : {1'b1, count_2[2*i]};
    end
    for (int i = 0; i < 2; i++) begin
      count_4[i] = valid_3[2*i+1] ? {1'b0, count_3[2*i+1]} : {1'b1, count_3[2*i]};
    end
    valid_upper = valid_3[3] | valid_3[2];
    return valid_upper ? {1'b0, count_4[1]} : {1'b1, count_4[0]};
  endfunction

endmodule
