// ==================================================================
// agg_directory.sv : key directory, round counting and outcomes
// ==================================================================

module agg_directory
  import agg_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic         sweep_done,

  // packet record from the ingress
  input  logic         record_valid,
  input  logic [2:0]   record_kind,
  input  logic [63:0]  record_payload,
  input  logic [5:0]   record_worker,
  input  logic [7:0]   record_group,
  input  logic [6:0]   record_slot,
  input  logic [1:0]   record_entry,
  input  logic         record_row,
  input  logic [1:0]   record_errors,
  input  logic [7:0]   record_address,

  // registers and time
  input  logic [6:0]   worker_count,
  input  logic [15:0]  timeout_limit,
  input  logic [15:0]  tick,
  input  logic [127:0] status_word,

  // timeout scanner
  input  logic         scan_request,
  input  logic [6:0]   scan_slot,
  input  logic         scan_generation,
  output logic         scan_grant,
  output logic         scan_result_valid,
  output logic [6:0]   scan_result_slot,
  output logic         scan_result_generation,
  output logic         scan_result_expired,

  // row flags for the hazard tracker
  output logic         decide_valid,
  output logic         decide_row,
  output logic         decide_zero,
  output logic         decide_write,
  output logic         decide_emit,
  output logic         decide_raw,

  // counter and register updates
  output logic         event_push,
  output logic         event_completed,
  output logic         event_collision,
  output logic         event_flush,
  output logic [1:0]   event_errors,
  output logic         config_write,
  output logic [7:0]   config_address,
  output logic [15:0]  config_data,

  // outcome and bitmap write to the row buffer
  output logic         outcome_valid,
  output logic [1:0]   outcome_entry,
  output logic [2:0]   outcome_kind,
  output logic [127:0] outcome_header,
  output logic [7:0]   outcome_group,
  output logic         bitmap_write,
  output logic [7:0]   bitmap_group,
  output logic [63:0]  bitmap_data
);

  typedef struct packed {
    logic        valid;
    logic [2:0]  kind;
    logic [63:0] payload;
    logic [5:0]  worker;
    logic [7:0]  group;
    logic [6:0]  slot;
    logic [1:0]  entry;
    logic        row;
    logic [1:0]  errors;
    logic [7:0]  address;
  } record_t;

  // ----------------------------------------------------------------
  // Initialization sweep
  // ----------------------------------------------------------------

  logic [6:0] sweep_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_slot <= '0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_slot <= sweep_slot + 1'b1;
      if (sweep_slot == 7'(SLOTS - 1)) begin
        sweep_done <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------
  // SRAM port
  // ----------------------------------------------------------------

  record_t     d1;
  logic        d1_access;
  logic        scan_read;
  logic        writeback_valid;
  logic [6:0]  writeback_slot;
  logic [63:0] writeback_data;
  logic        sram_enable;
  logic        sram_write;
  logic [6:0]  sram_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_read_data;

  assign d1.valid   = record_valid;
  assign d1.kind    = record_kind;
  assign d1.payload = record_payload;
  assign d1.worker  = record_worker;
  assign d1.group   = record_group;
  assign d1.slot    = record_slot;
  assign d1.entry   = record_entry;
  assign d1.row     = record_row;
  assign d1.errors  = record_errors;
  assign d1.address = record_address;

  assign d1_access = d1.valid && (d1.kind == KIND_PUSH || d1.kind == KIND_FLUSH);

  // Packets that use the directory are at least nine cycles apart, so a header read never
  // meets the write-back of the packet before it. The scanner reads in the remaining cycles
  // and rests while timeouts are disabled.
  assign scan_read  = scan_request && timeout_limit != 16'd0;
  assign scan_grant = sweep_done && !d1_access && !writeback_valid && scan_read;

  always_comb begin
    sram_enable     = 1'b1;
    sram_write      = 1'b0;
    sram_address    = scan_slot;
    sram_write_data = writeback_data;
    if (!sweep_done) begin
      sram_write      = 1'b1;
      sram_address    = sweep_slot;
      sram_write_data = '0;
    end else if (d1_access) begin
      sram_address = d1.slot;
    end else if (writeback_valid) begin
      sram_write   = 1'b1;
      sram_address = writeback_slot;
    end else if (!scan_read) begin
      sram_enable = 1'b0;
    end
  end

  agg_sram_directory u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  // ----------------------------------------------------------------
  // Record pipeline
  // ----------------------------------------------------------------

  record_t     d2;
  record_t     d3;
  logic        stored_match;
  logic        stored_expired;
  logic        read_match;
  logic        read_expired;
  logic [15:0] read_age;
  logic [15:0] limit_next;
  logic        d2_scan;
  logic        d3_scan;
  logic [6:0]  d2_scan_slot;
  logic [6:0]  d3_scan_slot;
  logic        d2_scan_generation;
  logic        d3_scan_generation;
  logic [63:0] stored;

  // The key compare and the expiry test are taken from the SRAM output a cycle ahead of the
  // decision. A limit written by the packet at the decision applies to this read already.
  assign limit_next   = (d3.valid && d3.kind == KIND_CONFIG && d3.address == REG_TIMEOUT_LIMIT)
                      ? d3.payload[15:0] : timeout_limit;
  assign read_age     = tick - sram_read_data[DIR_STAMP_LSB +: 16];
  assign read_match   = sram_read_data[DIR_KEY_LSB +: 32] == d2.payload[31:0];
  assign read_expired = sram_read_data[DIR_VALID_BIT] && (limit_next != 16'd0) && (read_age >= limit_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d2.valid <= 1'b0;
      d3.valid <= 1'b0;
      d2_scan  <= 1'b0;
      d3_scan  <= 1'b0;
    end else begin
      d2.valid <= d1.valid;
      d3.valid <= d2.valid;
      d2_scan  <= scan_grant;
      d3_scan  <= d2_scan;
    end
  end

  always_ff @(posedge clk) begin
    d2.kind            <= d1.kind;
    d2.payload         <= d1.payload;
    d2.worker          <= d1.worker;
    d2.group           <= d1.group;
    d2.slot            <= d1.slot;
    d2.entry           <= d1.entry;
    d2.row             <= d1.row;
    d2.errors          <= d1.errors;
    d2.address         <= d1.address;
    d3.kind            <= d2.kind;
    d3.payload         <= d2.payload;
    d3.worker          <= d2.worker;
    d3.group           <= d2.group;
    d3.slot            <= d2.slot;
    d3.entry           <= d2.entry;
    d3.row             <= d2.row;
    d3.errors          <= d2.errors;
    d3.address         <= d2.address;
    d2_scan_slot       <= scan_slot;
    d3_scan_slot       <= d2_scan_slot;
    d2_scan_generation <= scan_generation;
    d3_scan_generation <= d2_scan_generation;
    stored             <= sram_read_data;
    stored_match       <= read_match;
    stored_expired     <= read_expired;
  end

  // ----------------------------------------------------------------
  // Decision
  // ----------------------------------------------------------------

  // Outcomes, counters and register writes of every packet take effect at this stage, three
  // cycles after the ingress accepts it, so a status reply counts exactly the packets ahead.
  logic        stored_valid;
  logic [31:0] stored_key;
  logic [6:0]  stored_count;
  logic [7:0]  stored_group;
  logic        expired;
  logic        is_push;
  logic        is_flush;
  logic        is_status;
  logic        is_config;
  logic [31:0] key;
  logic        collision;
  logic [6:0]  count_next;
  logic        complete;
  logic [7:0]  round_group;
  logic        flush_sends;

  assign stored_valid = stored[DIR_VALID_BIT];
  assign stored_key   = stored[DIR_KEY_LSB +: 32];
  assign stored_count = stored[DIR_COUNT_LSB +: 7];
  assign stored_group = stored[DIR_GROUP_LSB +: 8];
  assign expired      = stored_expired;

  assign is_push   = d3.valid && d3.kind == KIND_PUSH;
  assign is_flush  = d3.valid && d3.kind == KIND_FLUSH;
  assign is_status = d3.valid && d3.kind == KIND_STATUS;
  assign is_config = d3.valid && d3.kind == KIND_CONFIG;
  assign key       = d3.payload[31:0];

  assign collision   = stored_valid && !stored_match;
  assign count_next  = stored_valid ? stored_count + 7'd1 : 7'd1;
  assign complete    = !collision && (count_next >= worker_count);
  assign round_group = stored_valid ? stored_group : d3.group;
  assign flush_sends = is_flush && expired;

  assign decide_valid = is_push || is_flush;
  assign decide_row   = d3.row;
  assign decide_zero  = is_push && !stored_valid;
  assign decide_write = is_push && !collision && !complete;
  assign decide_emit  = (is_push && (collision || complete)) || flush_sends;
  assign decide_raw   = is_push && collision;

  assign event_push      = is_push;
  assign event_completed = is_push && complete;
  assign event_collision = is_push && collision;
  assign event_flush     = flush_sends;
  assign event_errors    = d3.valid ? d3.errors : 2'd0;
  assign config_write    = is_config;
  assign config_address  = d3.address;
  assign config_data     = d3.payload[15:0];

  assign scan_result_valid      = d3_scan;
  assign scan_result_slot       = d3_scan_slot;
  assign scan_result_generation = d3_scan_generation;
  assign scan_result_expired    = expired;

  // ----------------------------------------------------------------
  // Write-back
  // ----------------------------------------------------------------

  logic [63:0] entry_next;

  always_comb begin
    entry_next = '0;
    if (is_push && !complete) begin
      entry_next[DIR_VALID_BIT]         = 1'b1;
      entry_next[DIR_KEY_LSB +: 32]     = key;
      entry_next[DIR_COUNT_LSB +: 7]    = count_next;
      entry_next[DIR_GROUP_LSB +: 8]    = round_group;
      entry_next[DIR_STAMP_LSB +: 16]   = tick;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_valid <= 1'b0;
    end else begin
      writeback_valid <= (is_push && !collision) || flush_sends;
    end
  end

  always_ff @(posedge clk) begin
    writeback_slot <= d3.slot;
    writeback_data <= entry_next;
  end

  // ----------------------------------------------------------------
  // Outcome
  // ----------------------------------------------------------------

  logic [2:0]   kind_next;
  logic [127:0] header_next;

  always_comb begin
    kind_next   = OUTCOME_NONE;
    header_next = '0;
    header_next[HEADER_SLOT_LSB +: 7] = d3.slot;
    if (is_push) begin
      header_next[HEADER_KEY_LSB +: 32]   = key;
      header_next[HEADER_WORKER_LSB +: 6] = d3.worker;
      if (collision) begin
        kind_next = OUTCOME_COLLISION;
        header_next[HEADER_GROUP_LSB +: 8] = d3.group;
      end else begin
        kind_next = complete ? OUTCOME_RESULT : OUTCOME_NONE;
        header_next[HEADER_COUNT_LSB +: 7] = count_next;
        header_next[HEADER_GROUP_LSB +: 8] = round_group;
      end
    end else if (is_flush) begin
      kind_next = flush_sends ? OUTCOME_FLUSH : OUTCOME_NONE;
      header_next[HEADER_KEY_LSB +: 32]  = stored_key;
      header_next[HEADER_COUNT_LSB +: 7] = stored_count;
      header_next[HEADER_GROUP_LSB +: 8] = stored_group;
    end else if (is_status) begin
      kind_next   = OUTCOME_STATUS;
      header_next = status_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outcome_valid <= 1'b0;
      bitmap_write  <= 1'b0;
    end else begin
      outcome_valid <= is_push || is_flush || is_status;
      bitmap_write  <= is_config && d3.address == REG_BITMAP;
    end
  end

  always_ff @(posedge clk) begin
    outcome_entry  <= d3.entry;
    outcome_kind   <= kind_next;
    outcome_header <= header_next;
    outcome_group  <= round_group;
    bitmap_group   <= d3.group;
    bitmap_data    <= d3.payload;
  end

  // port checks
  assert property (@(posedge clk) disable iff (!rst_n) !(d1_access && writeback_valid));
  assert property (@(posedge clk) disable iff (!rst_n) !(d1.valid && !sweep_done));

endmodule
