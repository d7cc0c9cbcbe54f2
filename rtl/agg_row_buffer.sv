// ==================================================================
// agg_row_buffer.sv : egress row entries and their allocation
// ==================================================================

module agg_row_buffer
  import agg_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // allocation
  output logic                               alloc_ready,
  output logic [1:0]                         alloc_entry,
  input  logic                               alloc_take,

  // outcome
  input  logic                               outcome_valid,
  input  logic [1:0]                         outcome_entry,
  input  logic [2:0]                         outcome_kind,
  input  logic [127:0]                       outcome_header,

  // row beats
  input  logic                               beat_valid,
  input  logic [1:0]                         beat_entry,
  input  logic [2:0]                         beat_index,
  input  logic                               beat_raw,
  input  logic [255:0]                       beat_data,

  // subscriber bitmap and copy start
  input  logic                               bitmap_load,
  input  logic [1:0]                         bitmap_entry,
  input  logic [63:0]                        bitmap_value,
  input  logic                               bitmap_empty,
  input  logic                               subscriber_clear,
  input  logic [ENTRIES-1:0]                 subscriber_entry,
  input  logic [5:0]                         subscriber_index,

  // release after the final beat is taken
  input  logic [ENTRIES-1:0]                 release_taken,

  // stored rows
  output logic [ENTRIES-1:0][BEATS:0][127:0] entry_words,
  output logic [ENTRIES-1:0][63:0]           entry_bitmap,
  output logic [ENTRIES-1:0][BEATS-1:0]      entry_written
);

  // ----------------------------------------------------------------
  // FP32 to BF16 rounding
  // ----------------------------------------------------------------

  localparam int VALUES = 8;

  logic [127:0] rounded_word;
  logic [127:0] beat_word;

  for (genvar lane = 0; lane < VALUES; lane++) begin : g_round
    agg_round_bf16 u_round (
      .value  (beat_data[32*lane+31:32*lane]),
      .rounded(rounded_word[16*lane+15:16*lane])
    );
  end

  // Collision beats bypass rounding so the host copy is bit for bit.
  assign beat_word = beat_raw ? beat_data[127:0] : rounded_word;

  // ----------------------------------------------------------------
  // Beat register
  // ----------------------------------------------------------------

  // The rounded beat is registered before it is written, so the rounding
  // and the fan-out to all stored words fall in different cycles. The
  // write strobes are decoded here and reach the word clock gates from flops.
  logic                          stage_clk;
  logic [127:0]                  stage_word;
  logic [ENTRIES-1:0][BEATS-1:0] stage_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_write <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        for (int beat = 0; beat < BEATS; beat++) begin
          stage_write[entry][beat] <= beat_valid && (beat_entry == 2'(entry)) && (beat_index == 3'(beat));
        end
      end
    end
  end

  agg_clock_gate u_stage_clock_gate (
    .clk        (clk),
    .enable     (beat_valid),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_word <= beat_word;
  end

  // ----------------------------------------------------------------
  // Allocation
  // ----------------------------------------------------------------

  logic [ENTRIES-1:0] busy;
  logic [ENTRIES-1:0] discard;

  assign alloc_ready = !(&busy);

  always_comb begin
    if (!busy[0]) begin
      alloc_entry = 2'd0;
    end else if (!busy[1]) begin
      alloc_entry = 2'd1;
    end else begin
      alloc_entry = 2'd2;
    end
  end

  // ----------------------------------------------------------------
  // Entries
  // ----------------------------------------------------------------

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic             take;
    logic             outcome_none;
    logic [BEATS:0]   word_write;
    logic [BEATS-1:0] beat_write;
    logic             bitmap_here;
    logic             clear_here;
    logic             release_here;
    logic             bitmap_clk;
    logic [63:0]      bitmap;

    assign take          = alloc_take && (alloc_entry == entry);
    assign outcome_none  = outcome_valid && (outcome_entry == entry) && (outcome_kind == OUTCOME_NONE);
    assign word_write[0] = outcome_valid && (outcome_entry == entry) && (outcome_kind != OUTCOME_NONE);
    assign bitmap_here   = bitmap_load && (bitmap_entry == entry);
    assign clear_here    = subscriber_clear && subscriber_entry[entry];

    assign beat_write          = stage_write[entry];
    assign word_write[BEATS:1] = beat_write;

    // A row with an empty bitmap has nothing to send, so it leaves as
    // soon as its last beat is written.
    assign release_here = outcome_none
                       || (discard[entry] && beat_write[BEATS-1])
                       || release_taken[entry];

    // entry state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy[entry]          <= 1'b0;
        discard[entry]       <= 1'b0;
        entry_written[entry] <= '0;
      end else begin
        if (take) begin
          busy[entry] <= 1'b1;
        end else if (release_here) begin
          busy[entry] <= 1'b0;
        end

        if (take) begin
          discard[entry] <= 1'b0;
        end else if (bitmap_here && bitmap_empty) begin
          discard[entry] <= 1'b1;
        end

        if (take) begin
          entry_written[entry] <= '0;
        end else begin
          entry_written[entry] <= entry_written[entry] | beat_write;
        end
      end
    end

    // Each word has its own clock gate, so a word register needs no hold
    // multiplexer and its D input is the shared write bus.
    for (genvar word = 0; word <= BEATS; word++) begin : g_word
      logic         word_clk;
      logic [127:0] word_data;

      agg_clock_gate u_clock_gate (
        .clk        (clk),
        .enable     (word_write[word]),
        .test_enable(scan_en),
        .gated_clk  (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word_data <= (word == 0) ? outcome_header : stage_word;
      end

      assign entry_words[entry][word] = word_data;
    end

    // subscriber bitmap
    agg_clock_gate u_bitmap_clock_gate (
      .clk        (clk),
      .enable     (bitmap_here || clear_here),
      .test_enable(scan_en),
      .gated_clk  (bitmap_clk)
    );

    // Bits are cleared as copies start, so the register holds the
    // subscribers still to be served.
    always_ff @(posedge bitmap_clk) begin
      if (bitmap_here) begin
        bitmap <= bitmap_value;
      end else begin
        bitmap[subscriber_index] <= 1'b0;
      end
    end

    assign entry_bitmap[entry] = bitmap;
  end

endmodule
