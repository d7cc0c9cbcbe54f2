// ==================================================================
// agg_reset_sync.sv : reset synchronizer, asynchronous assertion
// ==================================================================

module agg_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  logic metastable;

  // These two flops are the only ones with an asynchronous reset.
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      metastable  <= 1'b0;
      reset_n_out <= 1'b0;
    end else begin
      metastable  <= 1'b1;
      reset_n_out <= metastable;
    end
  end

endmodule
