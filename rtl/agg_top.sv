// ==================================================================
// agg_top.sv : push aggregator top level
// ==================================================================

module agg_top
  import agg_pkg::*;
(
  // ingress stream
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  // egress stream
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  output logic [6:0]   m_axis_tdest,
  output logic [1:0]   m_axis_tuser,
  input  logic         m_axis_tready,

  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tmo_clk,
  input  logic         tmo_rst_n,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------

  logic core_rst_n;
  logic tmo_core_rst_n;

  agg_reset_sync u_reset_core (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .reset_n_out (core_rst_n)
  );

  agg_reset_sync u_reset_tmo (
    .clk         (tmo_clk),
    .reset_n_in  (tmo_rst_n),
    .reset_n_out (tmo_core_rst_n)
  );

  // Scan chains are stitched in the layout, so the RTL ties the outputs low.
  assign scan_out = 16'd0;

  // ----------------------------------------------------------------
  // Nets
  // ----------------------------------------------------------------

  logic                           sweep_done;
  logic                           multicast_init_done;
  logic                           alloc_ready;
  logic [1:0]                     alloc_entry;
  logic                           alloc_take;
  logic                           flush_request;
  logic [6:0]                     flush_slot;
  logic                           flush_taken;

  logic                           record_valid;
  logic [2:0]                     record_kind;
  logic [63:0]                    record_payload;
  logic [5:0]                     record_worker;
  logic [7:0]                     record_group;
  logic [6:0]                     record_slot;
  logic [1:0]                     record_entry;
  logic                           record_row;
  logic [1:0]                     record_errors;
  logic [7:0]                     record_address;

  logic                           issue_valid;
  logic [1:0]                     issue_bank;
  logic [7:0]                     issue_address;
  logic                           issue_half;
  logic [2:0]                     issue_beat;
  logic [1:0]                     issue_entry;
  logic                           issue_row;
  logic [LANES*16-1:0]            issue_addend;

  logic [6:0]                     worker_count;
  logic [15:0]                    timeout_limit;
  logic [127:0]                   status_word;
  logic [15:0]                    tick;

  logic                           scan_request;
  logic [6:0]                     scan_slot;
  logic                           scan_generation;
  logic                           scan_grant;
  logic                           scan_result_valid;
  logic [6:0]                     scan_result_slot;
  logic                           scan_result_generation;
  logic                           scan_result_expired;

  logic                           decide_valid;
  logic                           decide_row;
  logic                           decide_zero;
  logic                           decide_write;
  logic                           decide_emit;
  logic                           decide_raw;

  logic                           event_push;
  logic                           event_completed;
  logic                           event_collision;
  logic                           event_flush;
  logic [1:0]                     event_errors;
  logic                           config_write;
  logic [7:0]                     config_address;
  logic [15:0]                    config_data;

  logic                           outcome_valid;
  logic [1:0]                     outcome_entry;
  logic [2:0]                     outcome_kind;
  logic [127:0]                   outcome_header;
  logic [7:0]                     outcome_group;
  logic                           bitmap_write;
  logic [7:0]                     bitmap_group;
  logic [63:0]                    bitmap_data;

  logic [BANKS-1:0][LANES*32-1:0] bank_data;
  logic [BANKS-1:0]               write_valid;
  logic [7:0]                     write_address;
  logic                           write_half;
  logic [LANES*32-1:0]            write_data;

  logic                           array_valid;
  logic [LANES*16-1:0]            array_addend;
  logic [LANES*32-1:0]            array_sum;
  logic [ARRAY_TAG_WIDTH-1:0]     array_tag;
  logic                           array_out_valid;
  logic [LANES*32-1:0]            array_out_sum;
  logic [ARRAY_TAG_WIDTH-1:0]     array_out_tag;

  logic                           beat_valid;
  logic [1:0]                     beat_entry;
  logic [2:0]                     beat_index;
  logic                           beat_raw;
  logic [255:0]                   beat_data;

  // ----------------------------------------------------------------
  // Front end
  // ----------------------------------------------------------------

  agg_ingress #(
    .LANES (LANES)
  ) u_ingress (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .init_done      (sweep_done && multicast_init_done),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .alloc_ready    (alloc_ready),
    .alloc_entry    (alloc_entry),
    .alloc_take     (alloc_take),
    .flush_request  (flush_request),
    .flush_slot     (flush_slot),
    .flush_taken    (flush_taken),
    .record_valid   (record_valid),
    .record_kind    (record_kind),
    .record_payload (record_payload),
    .record_worker  (record_worker),
    .record_group   (record_group),
    .record_slot    (record_slot),
    .record_entry   (record_entry),
    .record_row     (record_row),
    .record_errors  (record_errors),
    .record_address (record_address),
    .issue_valid    (issue_valid),
    .issue_bank     (issue_bank),
    .issue_address  (issue_address),
    .issue_half     (issue_half),
    .issue_beat     (issue_beat),
    .issue_entry    (issue_entry),
    .issue_row      (issue_row),
    .issue_addend   (issue_addend)
  );

  agg_directory u_directory (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .sweep_done             (sweep_done),
    .record_valid           (record_valid),
    .record_kind            (record_kind),
    .record_payload         (record_payload),
    .record_worker          (record_worker),
    .record_group           (record_group),
    .record_slot            (record_slot),
    .record_entry           (record_entry),
    .record_row             (record_row),
    .record_errors          (record_errors),
    .record_address         (record_address),
    .worker_count           (worker_count),
    .timeout_limit          (timeout_limit),
    .tick                   (tick),
    .status_word            (status_word),
    .scan_request           (scan_request),
    .scan_slot              (scan_slot),
    .scan_generation        (scan_generation),
    .scan_grant             (scan_grant),
    .scan_result_valid      (scan_result_valid),
    .scan_result_slot       (scan_result_slot),
    .scan_result_generation (scan_result_generation),
    .scan_result_expired    (scan_result_expired),
    .decide_valid           (decide_valid),
    .decide_row             (decide_row),
    .decide_zero            (decide_zero),
    .decide_write           (decide_write),
    .decide_emit            (decide_emit),
    .decide_raw             (decide_raw),
    .event_push             (event_push),
    .event_completed        (event_completed),
    .event_collision        (event_collision),
    .event_flush            (event_flush),
    .event_errors           (event_errors),
    .config_write           (config_write),
    .config_address         (config_address),
    .config_data            (config_data),
    .outcome_valid          (outcome_valid),
    .outcome_entry          (outcome_entry),
    .outcome_kind           (outcome_kind),
    .outcome_header         (outcome_header),
    .outcome_group          (outcome_group),
    .bitmap_write           (bitmap_write),
    .bitmap_group           (bitmap_group),
    .bitmap_data            (bitmap_data)
  );

  agg_timeout u_timeout (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .tmo_clk                (tmo_clk),
    .tmo_rst_n              (tmo_core_rst_n),
    .tick                   (tick),
    .scan_request           (scan_request),
    .scan_slot              (scan_slot),
    .scan_generation        (scan_generation),
    .scan_grant             (scan_grant),
    .scan_result_valid      (scan_result_valid),
    .scan_result_slot       (scan_result_slot),
    .scan_result_generation (scan_result_generation),
    .scan_result_expired    (scan_result_expired),
    .flush_request          (flush_request),
    .flush_slot             (flush_slot),
    .flush_taken            (flush_taken)
  );

  agg_config u_config (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .event_push      (event_push),
    .event_completed (event_completed),
    .event_collision (event_collision),
    .event_flush     (event_flush),
    .event_errors    (event_errors),
    .config_write    (config_write),
    .config_address  (config_address),
    .config_data     (config_data),
    .worker_count    (worker_count),
    .timeout_limit   (timeout_limit),
    .status_word     (status_word)
  );

  // ----------------------------------------------------------------
  // Banks and data path
  // ----------------------------------------------------------------

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    agg_bank_port #(
      .LANES (LANES)
    ) u_bank_port (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .read_valid    (issue_valid && issue_bank == 2'(bank)),
      .read_address  (issue_address),
      .read_half     (issue_half),
      .write_valid   (write_valid[bank]),
      .write_address (write_address),
      .write_half    (write_half),
      .write_data    (write_data),
      .read_data     (bank_data[bank])
    );
  end

  agg_hazard_tracker #(
    .LANES (LANES)
  ) u_tracker (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .issue_valid     (issue_valid),
    .issue_bank      (issue_bank),
    .issue_address   (issue_address),
    .issue_half      (issue_half),
    .issue_beat      (issue_beat),
    .issue_entry     (issue_entry),
    .issue_row       (issue_row),
    .issue_addend    (issue_addend),
    .decide_valid    (decide_valid),
    .decide_row      (decide_row),
    .decide_zero     (decide_zero),
    .decide_write    (decide_write),
    .decide_emit     (decide_emit),
    .decide_raw      (decide_raw),
    .bank_data       (bank_data),
    .array_valid     (array_valid),
    .array_addend    (array_addend),
    .array_sum       (array_sum),
    .array_tag       (array_tag),
    .array_out_valid (array_out_valid),
    .array_out_sum   (array_out_sum),
    .array_out_tag   (array_out_tag),
    .write_valid     (write_valid),
    .write_address   (write_address),
    .write_half      (write_half),
    .write_data      (write_data),
    .beat_valid      (beat_valid),
    .beat_entry      (beat_entry),
    .beat_index      (beat_index),
    .beat_raw        (beat_raw),
    .beat_data       (beat_data)
  );

  agg_adder_array #(
    .LANES     (LANES),
    .TAG_WIDTH (ARRAY_TAG_WIDTH)
  ) u_array (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (array_valid),
    .in_addend (array_addend),
    .in_sum    (array_sum),
    .in_tag    (array_tag),
    .out_valid (array_out_valid),
    .out_sum   (array_out_sum),
    .out_tag   (array_out_tag)
  );

  // ----------------------------------------------------------------
  // Back end
  // ----------------------------------------------------------------

  agg_multicast u_multicast (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .init_done      (multicast_init_done),
    .alloc_ready    (alloc_ready),
    .alloc_entry    (alloc_entry),
    .alloc_take     (alloc_take),
    .outcome_valid  (outcome_valid),
    .outcome_entry  (outcome_entry),
    .outcome_kind   (outcome_kind),
    .outcome_header (outcome_header),
    .outcome_group  (outcome_group),
    .beat_valid     (beat_valid),
    .beat_entry     (beat_entry),
    .beat_index     (beat_index),
    .beat_raw       (beat_raw),
    .beat_data      (beat_data),
    .bitmap_write   (bitmap_write),
    .bitmap_group   (bitmap_group),
    .bitmap_data    (bitmap_data),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tdest   (m_axis_tdest),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tready  (m_axis_tready)
  );

endmodule
