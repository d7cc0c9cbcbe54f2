// ==================================================================
// round_bf16_tb.sv : BF16 rounding against generated vectors
// ==================================================================

module round_bf16_tb;

  localparam int CAPACITY = 65536;
  localparam logic [47:0] SENTINEL = '1;

  logic [31:0] value;
  logic [15:0] rounded;

  agg_round_bf16 u_dut (
    .value   (value),
    .rounded (rounded)
  );

  logic [47:0] vectors [0:CAPACITY-1];

  initial begin
    string path;
    int    vector_count;
    int    mismatches;

    if (!$value$plusargs("round_vectors=%s", path)) begin
      path = "tests/cases/round_bf16_vectors.hex";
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
      $fatal(1, "FAIL round_bf16: no vectors read from %s", path);
    end

    mismatches = 0;
    for (int i = 0; i < vector_count; i++) begin
      value = vectors[i][47:16];
      #1;
      if (rounded !== vectors[i][15:0]) begin
        mismatches++;
        if (mismatches <= 20) begin
          $display("MISMATCH round vector %0d: value %h got %h expected %h", i, value, rounded,
                   vectors[i][15:0]);
        end
      end
    end

    $display("round_bf16: vectors %0d mismatches %0d", vector_count, mismatches);
    if (mismatches != 0) begin
      $fatal(1, "FAIL round_bf16");
    end
    $display("PASS round_bf16");
    $finish;
  end

endmodule
