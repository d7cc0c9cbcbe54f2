// ==================================================================
// agg_sync2.sv : two-flop level synchronizer
// ==================================================================

module agg_sync2 (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic metastable;

  always_ff @(posedge clk) begin
    metastable <= d;
    q          <= metastable;
  end

endmodule
