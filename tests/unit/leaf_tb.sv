// ==================================================================
// leaf_tb.sv : SRAM wrappers, prescaler, synchronizers, clock gate
// ==================================================================

module leaf_tb;

  logic clk;
  logic tmo_clk;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  initial tmo_clk = 1'b0;
  always #7 tmo_clk = ~tmo_clk;

  int mismatches;
  int checks;

  task automatic fail(input string message);
    mismatches++;
    if (mismatches <= 20) begin
      $display("MISMATCH %s at %0t", message, $time);
    end
  endtask

  // ================================================================
  // SRAM wrappers
  // ================================================================

  logic         directory_enable;
  logic         directory_write;
  logic [6:0]   directory_address;
  logic [63:0]  directory_write_data;
  logic [63:0]  directory_read_data;

  logic         bank_enable;
  logic         bank_write;
  logic [7:0]   bank_address;
  logic [127:0] bank_write_data;
  logic [127:0] bank_read_data;

  logic         bitmap_enable;
  logic         bitmap_write;
  logic [7:0]   bitmap_address;
  logic [63:0]  bitmap_write_data;
  logic [63:0]  bitmap_read_data;

  agg_sram_directory u_directory (
    .clk        (clk),
    .enable     (directory_enable),
    .write      (directory_write),
    .address    (directory_address),
    .write_data (directory_write_data),
    .read_data  (directory_read_data)
  );

  agg_sram_bank u_bank (
    .clk        (clk),
    .enable     (bank_enable),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (bank_write_data),
    .read_data  (bank_read_data)
  );

  agg_sram_bitmap u_bitmap (
    .clk        (clk),
    .enable     (bitmap_enable),
    .write      (bitmap_write),
    .address    (bitmap_address),
    .write_data (bitmap_write_data),
    .read_data  (bitmap_read_data)
  );

  // reference contents and the read word expected after each edge
  logic [63:0]  directory_model [128];
  logic [127:0] bank_model      [256];
  logic [63:0]  bitmap_model    [256];
  logic         directory_known [128];
  logic         bank_known      [256];
  logic         bitmap_known    [256];

  task automatic sram_test(input int cycles);
    logic [63:0]  directory_expected;
    logic [127:0] bank_expected;
    logic [63:0]  bitmap_expected;
    logic         directory_check;
    logic         bank_check;
    logic         bitmap_check;

    for (int i = 0; i < 256; i++) begin
      bank_known[i]   = 1'b0;
      bitmap_known[i] = 1'b0;
    end
    for (int i = 0; i < 128; i++) begin
      directory_known[i] = 1'b0;
    end
    directory_check    = 1'b0;
    bank_check         = 1'b0;
    bitmap_check       = 1'b0;
    directory_expected = '0;
    bank_expected      = '0;
    bitmap_expected    = '0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);

      // outputs of the last edge, or held since the last enabled edge
      if (directory_check) begin
        checks++;
        if (directory_read_data !== directory_expected) begin
          fail($sformatf("directory read %h expected %h", directory_read_data, directory_expected));
        end
      end
      if (bank_check) begin
        checks++;
        if (bank_read_data !== bank_expected) begin
          fail($sformatf("bank read %h expected %h", bank_read_data, bank_expected));
        end
      end
      if (bitmap_check) begin
        checks++;
        if (bitmap_read_data !== bitmap_expected) begin
          fail($sformatf("bitmap read %h expected %h", bitmap_read_data, bitmap_expected));
        end
      end

      // Addresses are drawn from a small range so that reads often meet recent writes.
      directory_enable     = $urandom_range(3) != 0;
      directory_write      = $urandom_range(1) != 0;
      directory_address    = 7'($urandom_range(15));
      directory_write_data = {$urandom, $urandom};
      bank_enable          = $urandom_range(3) != 0;
      bank_write           = $urandom_range(1) != 0;
      bank_address         = 8'($urandom_range(15) * 16 + 3);
      bank_write_data      = {$urandom, $urandom, $urandom, $urandom};
      bitmap_enable        = $urandom_range(3) != 0;
      bitmap_write         = $urandom_range(1) != 0;
      bitmap_address       = 8'($urandom_range(15) + 240);
      bitmap_write_data    = {$urandom, $urandom};

      // The read port returns the word as it was before the edge, also on a write.
      if (directory_enable) begin
        directory_check    = directory_known[directory_address];
        directory_expected = directory_model[directory_address];
        if (directory_write) begin
          directory_model[directory_address] = directory_write_data;
          directory_known[directory_address] = 1'b1;
        end
      end
      if (bank_enable) begin
        bank_check    = bank_known[bank_address];
        bank_expected = bank_model[bank_address];
        if (bank_write) begin
          bank_model[bank_address] = bank_write_data;
          bank_known[bank_address] = 1'b1;
        end
      end
      if (bitmap_enable) begin
        bitmap_check    = bitmap_known[bitmap_address];
        bitmap_expected = bitmap_model[bitmap_address];
        if (bitmap_write) begin
          bitmap_model[bitmap_address] = bitmap_write_data;
          bitmap_known[bitmap_address] = 1'b1;
        end
      end
    end

    @(negedge clk);
    directory_enable = 1'b0;
    bank_enable      = 1'b0;
    bitmap_enable    = 1'b0;
  endtask

  // ================================================================
  // Tick prescaler
  // ================================================================

  logic tmo_rst_n;
  logic tick_level;

  agg_tick_prescaler u_prescaler (
    .tmo_clk    (tmo_clk),
    .rst_n      (tmo_rst_n),
    .tick_level (tick_level)
  );

  // After release at edge 0, the level is high from edge 100 + 100k to edge 149 + 100k.
  task automatic prescaler_test(input int cycles);
    int edges;
    logic expected;
    @(negedge tmo_clk);
    tmo_rst_n = 1'b0;
    repeat (4) @(negedge tmo_clk);
    checks++;
    if (tick_level !== 1'b0) begin
      fail("tick_level high in reset");
    end
    tmo_rst_n = 1'b1;
    edges     = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge tmo_clk);
      edges++;
      expected = (edges >= 100) && ((edges % 100) < 50);
      checks++;
      if (tick_level !== expected) begin
        fail($sformatf("tick_level %b expected %b after %0d edges", tick_level, expected, edges));
      end
    end

    // A reset while the level is high clears it at the next edge.
    while (tick_level !== 1'b1) begin
      @(negedge tmo_clk);
    end
    tmo_rst_n = 1'b0;
    @(negedge tmo_clk);
    checks++;
    if (tick_level !== 1'b0) begin
      fail("tick_level not cleared by reset");
    end
  endtask

  // ================================================================
  // Reset synchronizer and two-flop synchronizer
  // ================================================================

  logic reset_n_in;
  logic reset_n_out;
  logic sync_d;
  logic sync_q;
  logic sync_history [64];

  agg_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_n_in  (reset_n_in),
    .reset_n_out (reset_n_out)
  );

  agg_sync2 u_sync2 (
    .clk (clk),
    .d   (sync_d),
    .q   (sync_q)
  );

  task automatic synchronizer_test();
    // assertion between edges reaches the output at once
    @(negedge clk);
    reset_n_in = 1'b1;
    repeat (3) @(negedge clk);
    checks++;
    if (reset_n_out !== 1'b1) begin
      fail("reset_n_out low after release");
    end
    @(posedge clk);
    #2;
    reset_n_in = 1'b0;
    #1;
    checks++;
    if (reset_n_out !== 1'b0) begin
      fail("reset_n_out not asserted asynchronously");
    end

    // release takes two rising edges
    @(negedge clk);
    reset_n_in = 1'b1;
    @(negedge clk);
    checks++;
    if (reset_n_out !== 1'b0) begin
      fail("reset_n_out released after one edge");
    end
    @(negedge clk);
    checks++;
    if (reset_n_out !== 1'b1) begin
      fail("reset_n_out not released after two edges");
    end

    // sync2 delay of two edges
    for (int cycle = 0; cycle < 64; cycle++) begin
      @(negedge clk);
      if (cycle >= 2) begin
        checks++;
        if (sync_q !== sync_history[cycle-2]) begin
          fail("sync2 output is not the input of two edges before");
        end
      end
      sync_d              = 1'($urandom_range(1));
      sync_history[cycle] = sync_d;
    end
  endtask

  // ================================================================
  // Clock gate
  // ================================================================

  logic gate_enable;
  logic gate_test_enable;
  logic gated_clk;
  int   gated_edges;

  agg_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (gate_test_enable),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  // Enable changes while clk is high as well, which must not pass a glitch.
  task automatic clock_gate_test(input int cycles);
    int expected_edges;
    gated_edges    = 0;
    expected_edges = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      gate_enable      = 1'($urandom_range(1));
      gate_test_enable = $urandom_range(7) == 0;
      if (gate_enable || gate_test_enable) begin
        expected_edges++;
      end
      @(posedge clk);
      #2;
      gate_enable      = 1'($urandom_range(1));
      gate_test_enable = 1'($urandom_range(1));
    end
    @(negedge clk);
    gate_enable      = 1'b0;
    gate_test_enable = 1'b0;
    @(negedge clk);
    checks++;
    if (gated_edges != expected_edges) begin
      fail($sformatf("gated clock edges %0d expected %0d", gated_edges, expected_edges));
    end
  endtask

  // ================================================================
  // Sequence
  // ================================================================

  initial begin
    mismatches       = 0;
    checks           = 0;
    directory_enable = 1'b0;
    bank_enable      = 1'b0;
    bitmap_enable    = 1'b0;
    tmo_rst_n        = 1'b0;
    reset_n_in       = 1'b0;
    sync_d           = 1'b0;
    gate_enable      = 1'b0;
    gate_test_enable = 1'b0;

    sram_test(4000);
    prescaler_test(1000);
    synchronizer_test();
    clock_gate_test(500);

    $display("leaf: checks %0d mismatches %0d", checks, mismatches);
    if (mismatches != 0 || checks == 0) begin
      $fatal(1, "FAIL leaf");
    end
    $display("PASS leaf");
    $finish;
  end

endmodule
