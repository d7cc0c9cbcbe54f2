// ==================================================================
// agg_multicast.sv : row buffer, replicator and egress
// ==================================================================

module agg_multicast
  import agg_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  output logic         init_done,

  // entry allocation
  output logic         alloc_ready,
  output logic [1:0]   alloc_entry,
  input  logic         alloc_take,

  // outcome
  input  logic         outcome_valid,
  input  logic [1:0]   outcome_entry,
  input  logic [2:0]   outcome_kind,
  input  logic [127:0] outcome_header,
  input  logic [7:0]   outcome_group,

  // row beats
  input  logic         beat_valid,
  input  logic [1:0]   beat_entry,
  input  logic [2:0]   beat_index,
  input  logic         beat_raw,
  input  logic [255:0] beat_data,

  // bitmap configuration
  input  logic         bitmap_write,
  input  logic [7:0]   bitmap_group,
  input  logic [63:0]  bitmap_data,

  // egress stream
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  output logic [6:0]   m_axis_tdest,
  output logic [1:0]   m_axis_tuser,
  input  logic         m_axis_tready
);

  logic [ENTRIES-1:0][BEATS:0][127:0] entry_words;
  logic [ENTRIES-1:0][63:0]           entry_bitmap;
  logic [ENTRIES-1:0][BEATS-1:0]      entry_written;

  logic                               bitmap_load;
  logic [1:0]                         bitmap_entry;
  logic [63:0]                        bitmap_value;
  logic                               bitmap_empty;
  logic                               subscriber_clear;
  logic [ENTRIES-1:0]                 subscriber_entry;
  logic [5:0]                         subscriber_index;

  logic                               issue_ready;
  logic                               issue_valid;
  logic [ENTRIES-1:0]                 issue_entry;
  logic [BEATS:0]                     issue_word;
  logic [6:0]                         issue_dest;
  logic [1:0]                         issue_user;
  logic                               issue_last;
  logic                               issue_final;
  logic [ENTRIES-1:0]                 release_taken;

  // ----------------------------------------------------------------
  // Row buffer
  // ----------------------------------------------------------------

  agg_row_buffer u_row_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .alloc_ready     (alloc_ready),
    .alloc_entry     (alloc_entry),
    .alloc_take      (alloc_take),
    .outcome_valid   (outcome_valid),
    .outcome_entry   (outcome_entry),
    .outcome_kind    (outcome_kind),
    .outcome_header  (outcome_header),
    .beat_valid      (beat_valid),
    .beat_entry      (beat_entry),
    .beat_index      (beat_index),
    .beat_raw        (beat_raw),
    .beat_data       (beat_data),
    .bitmap_load     (bitmap_load),
    .bitmap_entry    (bitmap_entry),
    .bitmap_value    (bitmap_value),
    .bitmap_empty    (bitmap_empty),
    .subscriber_clear(subscriber_clear),
    .subscriber_entry(subscriber_entry),
    .subscriber_index(subscriber_index),
    .release_taken   (release_taken),
    .entry_words     (entry_words),
    .entry_bitmap    (entry_bitmap),
    .entry_written   (entry_written)
  );

  // ----------------------------------------------------------------
  // Replicator
  // ----------------------------------------------------------------

  agg_replicator u_replicator (
    .clk             (clk),
    .rst_n           (rst_n),
    .init_done       (init_done),
    .outcome_valid   (outcome_valid),
    .outcome_entry   (outcome_entry),
    .outcome_kind    (outcome_kind),
    .outcome_group   (outcome_group),
    .bitmap_write    (bitmap_write),
    .bitmap_group    (bitmap_group),
    .bitmap_data     (bitmap_data),
    .bitmap_load     (bitmap_load),
    .bitmap_entry    (bitmap_entry),
    .bitmap_value    (bitmap_value),
    .bitmap_empty    (bitmap_empty),
    .subscriber_clear(subscriber_clear),
    .subscriber_entry(subscriber_entry),
    .subscriber_index(subscriber_index),
    .entry_bitmap    (entry_bitmap),
    .entry_written   (entry_written),
    .issue_ready     (issue_ready),
    .issue_valid     (issue_valid),
    .issue_entry     (issue_entry),
    .issue_word      (issue_word),
    .issue_dest      (issue_dest),
    .issue_user      (issue_user),
    .issue_last      (issue_last),
    .issue_final     (issue_final)
  );

  // ----------------------------------------------------------------
  // Egress
  // ----------------------------------------------------------------

  agg_egress u_egress (
    .clk          (clk),
    .rst_n        (rst_n),
    .entry_words  (entry_words),
    .issue_valid  (issue_valid),
    .issue_entry  (issue_entry),
    .issue_word   (issue_word),
    .issue_dest   (issue_dest),
    .issue_user   (issue_user),
    .issue_last   (issue_last),
    .issue_final  (issue_final),
    .issue_ready  (issue_ready),
    .release_taken(release_taken),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tdest (m_axis_tdest),
    .m_axis_tuser (m_axis_tuser),
    .m_axis_tready(m_axis_tready)
  );

  // ----------------------------------------------------------------
  // Interface assertions
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(alloc_take && !alloc_ready));
      assert (!(outcome_valid && bitmap_write));
      assert (!(outcome_valid && (outcome_kind > OUTCOME_STATUS)));
      assert (init_done || !(outcome_valid || bitmap_write || alloc_take));
    end
  end

endmodule
