// ==================================================================
// agg_config.sv : configuration registers and event counters
// ==================================================================

module agg_config
  import agg_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // events at the directory decision
  input  logic         event_push,
  input  logic         event_completed,
  input  logic         event_collision,
  input  logic         event_flush,
  input  logic [1:0]   event_errors,

  // configuration write
  input  logic         config_write,
  input  logic [7:0]   config_address,
  input  logic [15:0]  config_data,

  output logic [6:0]   worker_count,
  output logic [15:0]  timeout_limit,
  output logic [127:0] status_word
);

  // ----------------------------------------------------------------
  // Worker count
  // ----------------------------------------------------------------

  logic       worker_load;
  logic       worker_clk;
  logic [6:0] worker_written;
  logic [6:0] worker_clamped;

  assign worker_load    = !rst_n || (config_write && config_address == REG_WORKER_COUNT);
  assign worker_written = config_data[6:0];

  always_comb begin
    if (worker_written == 7'd0) begin
      worker_clamped = 7'd1;
    end else if (worker_written > 7'(SUBSCRIBERS)) begin
      worker_clamped = 7'(SUBSCRIBERS);
    end else begin
      worker_clamped = worker_written;
    end
  end

  agg_clock_gate u_worker_gate (
    .clk         (clk),
    .enable      (worker_load),
    .test_enable (scan_en),
    .gated_clk   (worker_clk)
  );

  always_ff @(posedge worker_clk) begin
    if (!rst_n) begin
      worker_count <= WORKER_COUNT_RESET;
    end else begin
      worker_count <= worker_clamped;
    end
  end

  // ----------------------------------------------------------------
  // Timeout limit
  // ----------------------------------------------------------------

  logic limit_load;
  logic limit_clk;

  assign limit_load = !rst_n || (config_write && config_address == REG_TIMEOUT_LIMIT);

  agg_clock_gate u_limit_gate (
    .clk         (clk),
    .enable      (limit_load),
    .test_enable (scan_en),
    .gated_clk   (limit_clk)
  );

  always_ff @(posedge limit_clk) begin
    if (!rst_n) begin
      timeout_limit <= TIMEOUT_LIMIT_RESET;
    end else begin
      timeout_limit <= config_data[15:0];
    end
  end

  // ----------------------------------------------------------------
  // Counters
  // ----------------------------------------------------------------

  // Each event selects a precomputed increment, so the late decision stays off the carry chain.
  logic [31:0] push_total;
  logic [15:0] completed_total;
  logic [15:0] collision_total;
  logic [15:0] flush_total;
  logic [15:0] error_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_total      <= '0;
      completed_total <= '0;
      collision_total <= '0;
      flush_total     <= '0;
      error_total     <= '0;
    end else begin
      if (event_push) begin
        push_total <= push_total + 32'd1;
      end
      if (event_completed) begin
        completed_total <= completed_total + 16'd1;
      end
      if (event_collision) begin
        collision_total <= collision_total + 16'd1;
      end
      if (event_flush) begin
        flush_total <= flush_total + 16'd1;
      end
      if (event_errors != 2'd0) begin
        error_total <= error_total + 16'(event_errors);
      end
    end
  end

  // ----------------------------------------------------------------
  // Status reply
  // ----------------------------------------------------------------

  assign status_word = {8'd0, timeout_limit, 1'b0, worker_count, error_total, flush_total,
                        collision_total, completed_total, push_total};

endmodule
