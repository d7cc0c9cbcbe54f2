// ==================================================================
// agg_adder_array.sv : adder lanes with valid and tag pipeline
// ==================================================================

module agg_adder_array #(
  parameter int LANES     = agg_pkg::LANES,
  parameter int TAG_WIDTH = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   in_valid,
  input  logic [LANES*16-1:0]    in_addend,
  input  logic [LANES*32-1:0]    in_sum,
  input  logic [TAG_WIDTH-1:0]   in_tag,
  output logic                   out_valid,
  output logic [LANES*32-1:0]    out_sum,
  output logic [TAG_WIDTH-1:0]   out_tag
);

  // valid and tag pipeline
  logic                 valid_1;
  logic                 valid_2;
  logic [TAG_WIDTH-1:0] tag_1;
  logic [TAG_WIDTH-1:0] tag_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1   <= 1'b0;
      valid_2   <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_1   <= in_valid;
      valid_2   <= valid_1;
      out_valid <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    tag_1   <= in_tag;
    tag_2   <= tag_1;
    out_tag <= tag_2;
  end

  // stage clock gates
  logic clk_stage1;
  logic clk_stage2;
  logic clk_stage3;

  agg_clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_stage1)
  );

  agg_clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (valid_1),
    .test_enable (scan_en),
    .gated_clk   (clk_stage2)
  );

  agg_clock_gate u_gate_stage3 (
    .clk         (clk),
    .enable      (valid_2),
    .test_enable (scan_en),
    .gated_clk   (clk_stage3)
  );

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    agg_fp_lane u_lane (
      .clk_stage1 (clk_stage1),
      .clk_stage2 (clk_stage2),
      .clk_stage3 (clk_stage3),
      .addend     (in_addend[16*lane +: 16]),
      .sum_in     (in_sum[32*lane +: 32]),
      .sum_out    (out_sum[32*lane +: 32])
    );
  end

endmodule
