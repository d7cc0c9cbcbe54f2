// ==================================================================
// agg_tick_prescaler.sv : microsecond tick level from tmo_clk
// ==================================================================

module agg_tick_prescaler (
  input  logic tmo_clk,
  input  logic rst_n,
  output logic tick_level
);

  localparam int COUNT_WIDTH = $clog2(agg_pkg::TICK_DIVIDE);

  localparam logic [COUNT_WIDTH-1:0] COUNT_LAST = COUNT_WIDTH'(agg_pkg::TICK_DIVIDE - 1);
  localparam logic [COUNT_WIDTH-1:0] COUNT_FALL = COUNT_WIDTH'(agg_pkg::TICK_DIVIDE / 2 - 1);

  logic [COUNT_WIDTH-1:0] count;

  // Level rises on the wrap and falls as the count reaches half way.
  always_ff @(posedge tmo_clk) begin
    if (!rst_n) begin
      count      <= '0;
      tick_level <= 1'b0;
    end else if (count == COUNT_LAST) begin
      count      <= '0;
      tick_level <= 1'b1;
    end else begin
      count <= count + 1'b1;
      if (count == COUNT_FALL) begin
        tick_level <= 1'b0;
      end
    end
  end

endmodule
