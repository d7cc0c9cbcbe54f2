// ==================================================================
// agg_timeout.sv : tick counter and directory timeout scanner
// ==================================================================

module agg_timeout
  import agg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tmo_clk,
  input  logic        tmo_rst_n,

  output logic [15:0] tick,

  // directory scan
  output logic        scan_request,
  output logic [6:0]  scan_slot,
  output logic        scan_generation,
  input  logic        scan_grant,
  input  logic        scan_result_valid,
  input  logic [6:0]  scan_result_slot,
  input  logic        scan_result_generation,
  input  logic        scan_result_expired,

  // flush row request to the ingress
  output logic        flush_request,
  output logic [6:0]  flush_slot,
  input  logic        flush_taken
);

  // ----------------------------------------------------------------
  // Tick level crossing
  // ----------------------------------------------------------------

  logic tick_level;
  logic level_sync;
  logic level_previous;
  logic level_rise;

  agg_tick_prescaler u_prescaler (
    .tmo_clk    (tmo_clk),
    .rst_n      (tmo_rst_n),
    .tick_level (tick_level)
  );

  agg_sync2 u_tick_sync (
    .clk (clk),
    .d   (tick_level),
    .q   (level_sync)
  );

  // The previous level follows the input through reset, so a level that is already high at
  // release is not counted as a rising edge.
  always_ff @(posedge clk) begin
    level_previous <= level_sync;
  end

  assign level_rise = level_sync && !level_previous;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick <= '0;
    end else if (level_rise) begin
      tick <= tick + 16'd1;
    end
  end

  // ----------------------------------------------------------------
  // Scanner
  // ----------------------------------------------------------------

  // A found slot restarts the scan after it and flips the generation, so that results of
  // reads already in flight are ignored and rescanned later.
  logic found;

  assign found = scan_result_valid
              && scan_result_expired
              && scan_result_generation == scan_generation
              && !flush_request;

  assign scan_request = !flush_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_slot       <= '0;
      scan_generation <= 1'b0;
      flush_request   <= 1'b0;
    end else if (found) begin
      scan_slot       <= scan_result_slot + 7'd1;
      scan_generation <= !scan_generation;
      flush_request   <= 1'b1;
    end else begin
      if (scan_grant) begin
        scan_slot <= scan_slot + 7'd1;
      end
      if (flush_taken) begin
        flush_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (found) begin
      flush_slot <= scan_result_slot;
    end
  end

endmodule
