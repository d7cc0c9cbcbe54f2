// ==================================================================
// agg_hazard_tracker.sv : in-flight beats, operand select, write-back
// ==================================================================

module agg_hazard_tracker #(
  parameter int LANES = agg_pkg::LANES
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  // beat issued by the ingress, loaded at RD
  input  logic                                    issue_valid,
  input  logic [1:0]                              issue_bank,
  input  logic [7:0]                              issue_address,
  input  logic                                    issue_half,
  input  logic [2:0]                              issue_beat,
  input  logic [1:0]                              issue_entry,
  input  logic                                    issue_row,
  input  logic [LANES*16-1:0]                     issue_addend,

  // row flags from the directory decision
  input  logic                                    decide_valid,
  input  logic                                    decide_row,
  input  logic                                    decide_zero,
  input  logic                                    decide_write,
  input  logic                                    decide_emit,
  input  logic                                    decide_raw,

  // bank read data (RQ)
  input  logic [agg_pkg::BANKS-1:0][LANES*32-1:0] bank_data,

  // adder array
  output logic                                    array_valid,
  output logic [LANES*16-1:0]                     array_addend,
  output logic [LANES*32-1:0]                     array_sum,
  output logic [agg_pkg::ARRAY_TAG_WIDTH-1:0]     array_tag,
  input  logic                                    array_out_valid,
  input  logic [LANES*32-1:0]                     array_out_sum,
  input  logic [agg_pkg::ARRAY_TAG_WIDTH-1:0]     array_out_tag,

  // bank write-back
  output logic [agg_pkg::BANKS-1:0]               write_valid,
  output logic [7:0]                              write_address,
  output logic                                    write_half,
  output logic [LANES*32-1:0]                     write_data,

  // row beats to the row buffer
  output logic                                    beat_valid,
  output logic [1:0]                              beat_entry,
  output logic [2:0]                              beat_index,
  output logic                                    beat_raw,
  output logic [255:0]                            beat_data
);

  import agg_pkg::*;

  localparam int ADDEND_WIDTH = LANES * 16;
  localparam int SUM_WIDTH    = LANES * 32;

  typedef struct packed {
    logic [1:0] bank;
    logic [7:0] address;
    logic       half;
  } word_t;

  typedef struct packed {
    word_t      word;
    logic [2:0] beat;
    logic [1:0] entry;
    logic       row;
  } beat_meta_t;

  // ----------------------------------------------------------------
  // Row flags
  // ----------------------------------------------------------------

  // Rows that reach the directory are at least nine cycles apart, so at most two rows have
  // beats between RD and WB and a row's flags are indexed by its alternating row bit.
  logic [1:0] flag_zero;
  logic [1:0] flag_write;
  logic [1:0] flag_emit;
  logic [1:0] flag_raw;

  always_ff @(posedge clk) begin
    if (decide_valid) begin
      flag_zero[decide_row]  <= decide_zero;
      flag_write[decide_row] <= decide_write;
      flag_emit[decide_row]  <= decide_emit;
      flag_raw[decide_row]   <= decide_raw;
    end
  end

  // ----------------------------------------------------------------
  // RD to OS stages
  // ----------------------------------------------------------------

  beat_meta_t                issue_meta;
  logic                      rd_valid;
  beat_meta_t                rd_meta;
  logic [ADDEND_WIDTH-1:0]   rd_addend;
  logic                      br_valid;
  beat_meta_t                br_meta;
  logic [ADDEND_WIDTH-1:0]   br_addend;
  logic                      rq_valid;
  beat_meta_t                rq_meta;
  logic [ADDEND_WIDTH-1:0]   rq_addend;
  logic                      os_valid;
  beat_meta_t                os_meta;
  logic [ADDEND_WIDTH-1:0]   os_addend;
  logic                      rd_clk;
  logic                      br_clk;
  logic                      rq_clk;
  logic                      os_clk;

  assign issue_meta.word.bank    = issue_bank;
  assign issue_meta.word.address = issue_address;
  assign issue_meta.word.half    = issue_half;
  assign issue_meta.beat         = issue_beat;
  assign issue_meta.entry        = issue_entry;
  assign issue_meta.row          = issue_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      br_valid <= 1'b0;
      rq_valid <= 1'b0;
      os_valid <= 1'b0;
    end else begin
      rd_valid <= issue_valid;
      br_valid <= rd_valid;
      rq_valid <= br_valid;
      os_valid <= rq_valid;
    end
  end

  always_ff @(posedge clk) begin
    rd_meta <= issue_meta;
    br_meta <= rd_meta;
    rq_meta <= br_meta;
    os_meta <= rq_meta;
  end

  agg_clock_gate u_rd_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (rd_clk)
  );

  agg_clock_gate u_br_gate (
    .clk         (clk),
    .enable      (rd_valid),
    .test_enable (scan_en),
    .gated_clk   (br_clk)
  );

  agg_clock_gate u_rq_gate (
    .clk         (clk),
    .enable      (br_valid),
    .test_enable (scan_en),
    .gated_clk   (rq_clk)
  );

  agg_clock_gate u_os_gate (
    .clk         (clk),
    .enable      (rq_valid),
    .test_enable (scan_en),
    .gated_clk   (os_clk)
  );

  always_ff @(posedge rd_clk) begin
    rd_addend <= issue_addend;
  end

  always_ff @(posedge br_clk) begin
    br_addend <= rd_addend;
  end

  always_ff @(posedge rq_clk) begin
    rq_addend <= br_addend;
  end

  always_ff @(posedge os_clk) begin
    os_addend <= rq_addend;
  end

  // ----------------------------------------------------------------
  // Operand select
  // ----------------------------------------------------------------

  // Beat 0 of a row reaches RQ in the cycle of its row's decision, so the new-round flag
  // is taken straight from the decision when the table is written on the same edge.
  logic [BANKS-1:0] select_bank;
  logic             select_zero;

  always_comb begin
    select_bank = '0;
    select_bank[br_meta.word.bank] = 1'b1;
  end

  assign select_zero = (decide_valid && decide_row == br_meta.row) ? decide_zero : flag_zero[br_meta.row];

  agg_operand_select #(
    .LANES (LANES)
  ) u_operand_select (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .select_valid (br_valid),
    .select_bank  (select_bank),
    .select_zero  (select_zero),
    .bank_data    (bank_data),
    .operand      (array_sum)
  );

  assign array_valid  = os_valid;
  assign array_addend = os_addend;
  assign array_tag    = os_meta;

  // ----------------------------------------------------------------
  // Collision bypass beside the array
  // ----------------------------------------------------------------

  logic                    a1_raw;
  logic                    a2_raw;
  logic                    a3_raw;
  logic [ADDEND_WIDTH-1:0] a1_addend;
  logic [ADDEND_WIDTH-1:0] a2_addend;
  logic [ADDEND_WIDTH-1:0] a3_addend;
  logic                    os_raw;
  logic                    a1_clk;
  logic                    a2_clk;
  logic                    a3_clk;

  assign os_raw = os_valid && flag_raw[os_meta.row];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a1_raw <= 1'b0;
      a2_raw <= 1'b0;
      a3_raw <= 1'b0;
    end else begin
      a1_raw <= os_raw;
      a2_raw <= a1_raw;
      a3_raw <= a2_raw;
    end
  end

  agg_clock_gate u_a1_gate (
    .clk         (clk),
    .enable      (os_raw),
    .test_enable (scan_en),
    .gated_clk   (a1_clk)
  );

  agg_clock_gate u_a2_gate (
    .clk         (clk),
    .enable      (a1_raw),
    .test_enable (scan_en),
    .gated_clk   (a2_clk)
  );

  agg_clock_gate u_a3_gate (
    .clk         (clk),
    .enable      (a2_raw),
    .test_enable (scan_en),
    .gated_clk   (a3_clk)
  );

  always_ff @(posedge a1_clk) begin
    a1_addend <= os_addend;
  end

  always_ff @(posedge a2_clk) begin
    a2_addend <= a1_addend;
  end

  always_ff @(posedge a3_clk) begin
    a3_addend <= a2_addend;
  end

  // ----------------------------------------------------------------
  // WB stage
  // ----------------------------------------------------------------

  beat_meta_t           out_meta;
  logic                 wb_valid;
  word_t                wb_word;
  logic [2:0]           wb_beat;
  logic [1:0]           wb_entry;
  logic                 wb_write;
  logic                 wb_emit;
  logic                 wb_raw;
  logic [SUM_WIDTH-1:0] wb_data;
  logic                 wb_clk;

  assign out_meta = array_out_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= array_out_valid;
    end
  end

  always_ff @(posedge clk) begin
    wb_word  <= out_meta.word;
    wb_beat  <= out_meta.beat;
    wb_entry <= out_meta.entry;
    wb_write <= flag_write[out_meta.row];
    wb_emit  <= flag_emit[out_meta.row];
    wb_raw   <= a3_raw;
  end

  agg_clock_gate u_wb_gate (
    .clk         (clk),
    .enable      (array_out_valid),
    .test_enable (scan_en),
    .gated_clk   (wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    if (a3_raw) begin
      wb_data <= SUM_WIDTH'(a3_addend);
    end else begin
      wb_data <= array_out_sum;
    end
  end

  // bank write-back
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_write
    assign write_valid[bank] = wb_valid && wb_write && (wb_word.bank == 2'(bank));
  end

  assign write_address = wb_word.address;
  assign write_half    = wb_word.half;
  assign write_data    = wb_data;

  // ----------------------------------------------------------------
  // Row beats
  // ----------------------------------------------------------------

  assign beat_entry = wb_entry;
  assign beat_index = wb_beat;
  assign beat_raw   = wb_raw;

  if (LANES == 8) begin : g_beat_full
    assign beat_valid = wb_valid && wb_emit;
    assign beat_data  = wb_data;
  end else begin : g_beat_split
    // The first pass of a beat is held until the second pass completes the beat.
    logic                 hold_load;
    logic                 hold_clk;
    logic [SUM_WIDTH-1:0] hold_data;

    assign hold_load = wb_valid && wb_emit && !wb_word.half;

    agg_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (hold_load),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_data <= wb_data;
    end

    assign beat_valid = wb_valid && wb_emit && wb_word.half;
    assign beat_data  = wb_raw ? {128'b0, wb_data[63:0], hold_data[63:0]} : {wb_data, hold_data};
  end

  // ----------------------------------------------------------------
  // In-flight table check
  // ----------------------------------------------------------------

  logic       a1_valid;
  logic       a2_valid;
  logic       a3_valid;
  word_t      a1_word;
  word_t      a2_word;
  word_t      a3_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a1_valid <= 1'b0;
      a2_valid <= 1'b0;
      a3_valid <= 1'b0;
    end else begin
      a1_valid <= os_valid;
      a2_valid <= a1_valid;
      a3_valid <= a2_valid;
    end
  end

  always_ff @(posedge clk) begin
    a1_word <= os_meta.word;
    a2_word <= a1_word;
    a3_word <= a2_word;
  end

  function automatic logic same_word(input logic valid, input word_t word);
    same_word = valid
             && word.bank == rd_meta.word.bank
             && word.address == rd_meta.word.address
             && (LANES == 8 || word.half == rd_meta.word.half);
  endfunction

  // No bank word may be read while a beat that read it earlier has yet to write it back.
  logic read_pending_word;

  assign read_pending_word = rd_valid
                          && (same_word(br_valid, br_meta.word)
                           || same_word(rq_valid, rq_meta.word)
                           || same_word(os_valid, os_meta.word)
                           || same_word(a1_valid, a1_word)
                           || same_word(a2_valid, a2_word)
                           || same_word(a3_valid, a3_word)
                           || same_word(wb_valid, wb_word));

  assert property (@(posedge clk) disable iff (!rst_n) !read_pending_word);
  assert property (@(posedge clk) disable iff (!rst_n) array_out_valid == a3_valid);

endmodule
