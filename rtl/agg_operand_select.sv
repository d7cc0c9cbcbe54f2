// ==================================================================
// agg_operand_select.sv : five-input sum operand select
// ==================================================================

module agg_operand_select #(
  parameter int LANES = agg_pkg::LANES
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  // select for the beat entering RQ
  input  logic                                    select_valid,
  input  logic [agg_pkg::BANKS-1:0]               select_bank,
  input  logic                                    select_zero,

  input  logic [agg_pkg::BANKS-1:0][LANES*32-1:0] bank_data,
  output logic [LANES*32-1:0]                     operand
);

  import agg_pkg::*;

  // ----------------------------------------------------------------
  // Select register
  // ----------------------------------------------------------------

  // The select is registered one stage ahead because it fans out to every operand bit.
  logic             load;
  logic [BANKS-1:0] bank_q;
  logic             zero_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load <= 1'b0;
    end else begin
      load <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    bank_q <= select_zero ? '0 : select_bank;
    zero_q <= select_zero;
  end

  // ----------------------------------------------------------------
  // Operand register
  // ----------------------------------------------------------------

  logic [LANES*32-1:0] selected;
  logic                operand_clk;

  always_comb begin
    selected = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      selected = selected | (bank_data[bank] & {(LANES*32){bank_q[bank]}});
    end
    for (int lane = 0; lane < LANES; lane++) begin
      selected[32*lane +: 32] = selected[32*lane +: 32] | (FP32_NEGATIVE_ZERO & {32{zero_q}});
    end
  end

  agg_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand <= selected;
  end

endmodule
