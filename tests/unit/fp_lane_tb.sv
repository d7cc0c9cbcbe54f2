// ==================================================================
// fp_lane_tb.sv : adder array against generated FP32 vectors
// ==================================================================

module fp_lane_tb;

  localparam int LANES       = agg_pkg::LANES;
  localparam int TAG_WIDTH   = 16;
  localparam int CAPACITY    = 65536;
  localparam int LATENCY     = 3;
  localparam logic [79:0] SENTINEL = '1;

  logic                   clk;
  logic                   rst_n;
  logic                   scan_en;
  logic                   in_valid;
  logic [LANES*16-1:0]    in_addend;
  logic [LANES*32-1:0]    in_sum;
  logic [TAG_WIDTH-1:0]   in_tag;
  logic                   out_valid;
  logic [LANES*32-1:0]    out_sum;
  logic [TAG_WIDTH-1:0]   out_tag;

  agg_adder_array #(
    .LANES     (LANES),
    .TAG_WIDTH (TAG_WIDTH)
  ) u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_addend (in_addend),
    .in_sum    (in_sum),
    .in_tag    (in_tag),
    .out_valid (out_valid),
    .out_sum   (out_sum),
    .out_tag   (out_tag)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // ================================================================
  // Vectors
  // ================================================================

  logic [79:0] vectors [0:CAPACITY-1];
  int          vector_count;

  // ================================================================
  // Issue history for the expected output
  // ================================================================

  logic                   history_valid  [LATENCY];
  logic [TAG_WIDTH-1:0]   history_tag    [LATENCY];
  int                     history_first  [LATENCY];

  int          mismatches;
  int          checked_lanes;
  int          checked_beats;
  int          hold_checks;
  logic [LANES*32-1:0] previous_sum;

  task automatic report_mismatch(input string what, input int index, input logic [31:0] got,
                                 input logic [31:0] expected);
    mismatches++;
    if (mismatches <= 20) begin
      $display("MISMATCH %s vector %0d: addend %h sum %h got %h expected %h", what, index,
               vectors[index][79:64], vectors[index][63:32], got, expected);
    end
  endtask

  // Outputs are checked three falling edges after their inputs were driven.
  task automatic check_outputs();
    if (out_valid !== history_valid[LATENCY-1]) begin
      mismatches++;
      $display("MISMATCH out_valid %b expected %b", out_valid, history_valid[LATENCY-1]);
    end

    if (history_valid[LATENCY-1]) begin
      if (out_tag !== history_tag[LATENCY-1]) begin
        mismatches++;
        $display("MISMATCH out_tag %h expected %h", out_tag, history_tag[LATENCY-1]);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        int index;
        index = (history_first[LATENCY-1] + lane) % vector_count;
        if (out_sum[32*lane +: 32] !== vectors[index][31:0]) begin
          report_mismatch("lane", index, out_sum[32*lane +: 32], vectors[index][31:0]);
        end
        checked_lanes++;
      end
      checked_beats++;
    end else begin
      // The third stage clock is gated, so the sums must hold.
      if (out_sum !== previous_sum) begin
        mismatches++;
        $display("MISMATCH out_sum changed while out_valid was low");
      end
      hold_checks++;
    end
    previous_sum = out_sum;
  endtask

  task automatic shift_history(input logic valid, input logic [TAG_WIDTH-1:0] tag, input int first);
    for (int stage = LATENCY - 1; stage > 0; stage--) begin
      history_valid[stage] = history_valid[stage-1];
      history_tag[stage]   = history_tag[stage-1];
      history_first[stage] = history_first[stage-1];
    end
    history_valid[0] = valid;
    history_tag[0]   = tag;
    history_first[0] = first;
  endtask

  task automatic drive_vectors(input int first);
    for (int lane = 0; lane < LANES; lane++) begin
      int index;
      index = (first + lane) % vector_count;
      in_addend[16*lane +: 16] = vectors[index][79:64];
      in_sum[32*lane +: 32]    = vectors[index][63:32];
    end
  endtask

  // ================================================================
  // Sequence
  // ================================================================

  initial begin
    string path;
    int    next_vector;
    int    beat;
    int    scan_first;

    if (!$value$plusargs("lane_vectors=%s", path)) begin
      path = "tests/cases/fp_lane_vectors.hex";
    end
    for (int i = 0; i < CAPACITY; i++) begin
      vectors[i] = SENTINEL;
    end
    $readmemh(path, vectors);
    vector_count = 0;
    while (vector_count < CAPACITY && vectors[vector_count] !== SENTINEL) begin
      vector_count++;
    end
    if (vector_count == 0) begin
      $fatal(1, "FAIL fp_lane: no vectors read from %s", path);
    end

    for (int stage = 0; stage < LATENCY; stage++) begin
      history_valid[stage] = 1'b0;
      history_tag[stage]   = '0;
      history_first[stage] = 0;
    end
    mismatches    = 0;
    checked_lanes = 0;
    checked_beats = 0;
    hold_checks   = 0;
    rst_n         = 1'b0;
    scan_en       = 1'b0;
    in_valid      = 1'b0;
    in_addend     = '0;
    in_sum        = '0;
    in_tag        = '0;

    // reset
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    previous_sum = out_sum;

    // Beats with random gaps. Inputs change during gaps to catch a leaking clock gate.
    next_vector = 0;
    beat        = 0;
    while (next_vector < vector_count || history_valid[0] || history_valid[1] || history_valid[2]) begin
      @(negedge clk);
      check_outputs();
      if (next_vector < vector_count && ($urandom_range(3) != 0)) begin
        in_valid = 1'b1;
        in_tag   = TAG_WIDTH'(beat);
        drive_vectors(next_vector);
        shift_history(1'b1, in_tag, next_vector);
        next_vector += LANES;
        beat++;
      end else begin
        in_valid = 1'b0;
        in_tag   = TAG_WIDTH'($urandom);
        drive_vectors(int'($urandom_range(vector_count - 1)));
        shift_history(1'b0, '0, 0);
      end
    end

    // With scan_en high the gates are open, so the stages load without a valid.
    scan_first = 5;
    @(negedge clk);
    scan_en  = 1'b1;
    in_valid = 1'b0;
    drive_vectors(scan_first);
    repeat (LATENCY) @(negedge clk);
    for (int lane = 0; lane < LANES; lane++) begin
      int index;
      index = (scan_first + lane) % vector_count;
      if (out_sum[32*lane +: 32] !== vectors[index][31:0]) begin
        report_mismatch("scan_en", index, out_sum[32*lane +: 32], vectors[index][31:0]);
      end
    end
    if (out_valid !== 1'b0) begin
      mismatches++;
      $display("MISMATCH out_valid high without in_valid");
    end

    $display("fp_lane: vectors %0d beats %0d lanes checked %0d hold checks %0d mismatches %0d",
             vector_count, checked_beats, checked_lanes, hold_checks, mismatches);
    if (mismatches != 0) begin
      $fatal(1, "FAIL fp_lane");
    end
    $display("PASS fp_lane");
    $finish;
  end

endmodule
