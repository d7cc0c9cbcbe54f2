// ==================================================================
// agg_replicator.sv : subscriber bitmaps and copy sequencing
// ==================================================================

module agg_replicator
  import agg_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  output logic                          init_done,

  // outcome
  input  logic                          outcome_valid,
  input  logic [1:0]                    outcome_entry,
  input  logic [2:0]                    outcome_kind,
  input  logic [7:0]                    outcome_group,

  // bitmap configuration
  input  logic                          bitmap_write,
  input  logic [7:0]                    bitmap_group,
  input  logic [63:0]                   bitmap_data,

  // row buffer
  output logic                          bitmap_load,
  output logic [1:0]                    bitmap_entry,
  output logic [63:0]                   bitmap_value,
  output logic                          bitmap_empty,
  output logic                          subscriber_clear,
  output logic [ENTRIES-1:0]            subscriber_entry,
  output logic [5:0]                    subscriber_index,
  input  logic [ENTRIES-1:0][63:0]      entry_bitmap,
  input  logic [ENTRIES-1:0][BEATS-1:0] entry_written,

  // egress issue
  input  logic                          issue_ready,
  output logic                          issue_valid,
  output logic [ENTRIES-1:0]            issue_entry,
  output logic [BEATS:0]                issue_word,
  output logic [6:0]                    issue_dest,
  output logic [1:0]                    issue_user,
  output logic                          issue_last,
  output logic                          issue_final
);

  // ----------------------------------------------------------------
  // Bitmap SRAM request
  // ----------------------------------------------------------------

  logic        outcome_row;
  logic [7:0]  sweep_group;
  logic        request_enable;
  logic        request_write;
  logic [7:0]  request_address;
  logic [63:0] request_data;
  logic [63:0] read_data;

  assign outcome_row = outcome_valid
                    && ((outcome_kind == OUTCOME_RESULT) || (outcome_kind == OUTCOME_FLUSH));

  // init sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_group <= '0;
      init_done   <= 1'b0;
    end else if (!init_done) begin
      sweep_group <= sweep_group + 8'd1;
      init_done   <= (sweep_group == 8'(GROUPS - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_enable <= 1'b0;
      request_write  <= 1'b0;
    end else begin
      request_enable <= !init_done || bitmap_write || outcome_row;
      request_write  <= !init_done || bitmap_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!init_done) begin
      request_address <= sweep_group;
    end else if (bitmap_write) begin
      request_address <= bitmap_group;
    end else begin
      request_address <= outcome_group;
    end
    request_data <= init_done ? bitmap_data : '0;
  end

  agg_sram_bitmap u_bitmap_sram (
    .clk       (clk),
    .enable    (request_enable),
    .write     (request_write),
    .address   (request_address),
    .write_data(request_data),
    .read_data (read_data)
  );

  // ----------------------------------------------------------------
  // Outcome pipeline
  // ----------------------------------------------------------------

  // Every outcome that sends takes the same two stages, so rows that wait
  // for their bitmap keep their order with collisions and status replies.
  logic       request_valid;
  logic [1:0] request_entry;
  logic [1:0] request_user;
  logic       request_row;
  logic       lookup_valid;
  logic [1:0] lookup_entry;
  logic [1:0] lookup_user;
  logic       lookup_row;
  logic [1:0] outcome_user;
  logic       outcome_sends;

  always_comb begin
    outcome_sends = outcome_valid;
    case (outcome_kind)
      OUTCOME_RESULT:    outcome_user = TUSER_RESULT;
      OUTCOME_FLUSH:     outcome_user = TUSER_FLUSH;
      OUTCOME_COLLISION: outcome_user = TUSER_COLLISION;
      OUTCOME_STATUS:    outcome_user = TUSER_STATUS;
      default: begin
        outcome_user  = TUSER_RESULT;
        outcome_sends = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      lookup_valid  <= 1'b0;
    end else begin
      request_valid <= outcome_sends;
      lookup_valid  <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_entry <= outcome_entry;
    request_user  <= outcome_user;
    request_row   <= outcome_row;
    lookup_entry  <= request_entry;
    lookup_user   <= request_user;
    lookup_row    <= request_row;
  end

  // read data is valid in the lookup cycle only
  assign bitmap_load  = lookup_valid && lookup_row;
  assign bitmap_entry = lookup_entry;
  assign bitmap_value = read_data;
  assign bitmap_empty = (read_data == 64'd0);

  // ----------------------------------------------------------------
  // Next subscriber search
  // ----------------------------------------------------------------

  // The search runs on each entry's remaining bitmap and is registered,
  // because a 64-bit priority encode does not fit beside the issue logic.
  logic [ENTRIES-1:0][5:0] next_subscriber;
  logic [ENTRIES-1:0]      more_subscribers;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_search
    logic [7:0]      group_any;
    logic [7:0][2:0] group_low;
    logic [2:0]      group_first;
    logic [5:0]      first_subscriber;

    for (genvar group = 0; group < 8; group++) begin : g_group
      assign group_any[group] = |entry_bitmap[entry][8*group+7:8*group];

      always_comb begin
        group_low[group] = 3'd0;
        for (int bit_index = 7; bit_index >= 0; bit_index--) begin
          if (entry_bitmap[entry][8*group+bit_index]) begin
            group_low[group] = 3'(bit_index);
          end
        end
      end
    end

    always_comb begin
      group_first = 3'd0;
      for (int group = 7; group >= 0; group--) begin
        if (group_any[group]) begin
          group_first = 3'(group);
        end
      end
    end

    assign first_subscriber = {group_first, group_low[group_first]};

    always_ff @(posedge clk) begin
      next_subscriber[entry]  <= first_subscriber;
      more_subscribers[entry] <= |group_any;
    end
  end

  // ----------------------------------------------------------------
  // Send queue
  // ----------------------------------------------------------------

  // Entries join in outcome order, which is allocation order. Rows with an
  // empty bitmap never join.
  logic                              queue_push;
  logic                              queue_pop;
  logic [ENTRIES-1:0]                queue_valid;
  logic [ENTRIES-1:0][ENTRIES-1:0]   queue_entry;
  logic [ENTRIES-1:0][1:0]           queue_user;
  logic [ENTRIES-1:0]                shifted_valid;
  logic [ENTRIES-1:0]                push_slot;
  logic [ENTRIES-1:0]                push_entry;

  assign queue_push = lookup_valid && !(lookup_row && bitmap_empty);

  always_comb begin
    for (int slot = 0; slot < ENTRIES; slot++) begin
      push_entry[slot] = (lookup_entry == 2'(slot));
    end
  end

  always_comb begin
    for (int slot = 0; slot < ENTRIES - 1; slot++) begin
      shifted_valid[slot] = queue_pop ? queue_valid[slot+1] : queue_valid[slot];
    end
    shifted_valid[ENTRIES-1] = queue_pop ? 1'b0 : queue_valid[ENTRIES-1];

    push_slot = '0;
    for (int slot = ENTRIES - 1; slot >= 0; slot--) begin
      if (!shifted_valid[slot]) begin
        push_slot = '0;
        push_slot[slot] = queue_push;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= shifted_valid | push_slot;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < ENTRIES; slot++) begin
      if (push_slot[slot]) begin
        queue_entry[slot] <= push_entry;
        queue_user[slot]  <= lookup_user;
      end else if (queue_pop && (slot < ENTRIES - 1)) begin
        queue_entry[slot] <= queue_entry[slot+1];
        queue_user[slot]  <= queue_user[slot+1];
      end
    end
  end

  // ----------------------------------------------------------------
  // Copy sequencing
  // ----------------------------------------------------------------

  logic [ENTRIES-1:0] head_entry;
  logic [1:0]         head_user;
  logic               head_status;
  logic               head_row;
  logic [BEATS-1:0]   head_written;
  logic [5:0]         head_subscriber;
  logic               head_more;
  logic               word_ready;
  logic [BEATS:0]     word;
  logic [5:0]         copy_subscriber;

  assign head_entry  = queue_entry[0];
  assign head_user   = queue_user[0];
  assign head_status = (head_user == TUSER_STATUS);
  assign head_row    = (head_user == TUSER_RESULT) || (head_user == TUSER_FLUSH);

  always_comb begin
    head_written    = '0;
    head_subscriber = '0;
    head_more       = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (head_entry[entry]) begin
        head_written    = head_written | entry_written[entry];
        head_subscriber = head_subscriber | next_subscriber[entry];
        head_more       = head_more | more_subscribers[entry];
      end
    end
  end

  // A copy starts once the header and its first beat are in the entry,
  // and each data beat goes once it has been written.
  assign word_ready = word[0] ? (head_status || head_written[0])
                              : |(word[BEATS:1] & head_written);

  assign issue_valid = queue_valid[0] && issue_ready && word_ready;
  assign issue_entry = head_entry;
  assign issue_word  = word;
  assign issue_user  = head_user;
  assign issue_last  = head_status || word[BEATS];
  assign issue_final = head_status || (word[BEATS] && !(head_row && head_more));
  assign queue_pop   = issue_valid && issue_final;

  always_comb begin
    if (!head_row) begin
      issue_dest = TDEST_HOST;
    end else if (word[0]) begin
      issue_dest = {1'b0, head_subscriber};
    end else begin
      issue_dest = {1'b0, copy_subscriber};
    end
  end

  assign subscriber_clear = issue_valid && word[0] && head_row;
  assign subscriber_entry = head_entry;
  assign subscriber_index = head_subscriber;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word <= (BEATS + 1)'(1);
    end else if (issue_valid) begin
      word <= issue_last ? (BEATS + 1)'(1) : {word[BEATS-1:0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (subscriber_clear) begin
      copy_subscriber <= head_subscriber;
    end
  end

endmodule
