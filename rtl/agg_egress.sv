// ==================================================================
// agg_egress.sv : egress word select and output registers
// ==================================================================

module agg_egress
  import agg_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // stored rows
  input  logic [ENTRIES-1:0][BEATS:0][127:0] entry_words,

  // issue
  input  logic                               issue_valid,
  input  logic [ENTRIES-1:0]                 issue_entry,
  input  logic [BEATS:0]                     issue_word,
  input  logic [6:0]                         issue_dest,
  input  logic [1:0]                         issue_user,
  input  logic                               issue_last,
  input  logic                               issue_final,
  output logic                               issue_ready,

  // entry release
  output logic [ENTRIES-1:0]                 release_taken,

  // egress stream
  output logic [127:0]                       m_axis_tdata,
  output logic                               m_axis_tvalid,
  output logic                               m_axis_tlast,
  output logic [6:0]                         m_axis_tdest,
  output logic [1:0]                         m_axis_tuser,
  input  logic                               m_axis_tready
);

  // ----------------------------------------------------------------
  // Word select
  // ----------------------------------------------------------------

  localparam int WORDS = ENTRIES * (BEATS + 1);

  logic [127:0] candidate [WORDS];
  logic [127:0] selected_word;

  // The select inputs are register outputs and exactly one word is
  // enabled, so the multiplexer is a flat AND-OR.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_select_entry
    for (genvar word = 0; word <= BEATS; word++) begin : g_select_word
      assign candidate[entry*(BEATS+1)+word] = {128{issue_entry[entry] && issue_word[word]}}
                                             & entry_words[entry][word];
    end
  end

  always_comb begin
    selected_word = '0;
    for (int index = 0; index < WORDS; index++) begin
      selected_word = selected_word | candidate[index];
    end
  end

  // ----------------------------------------------------------------
  // Select, skid and output registers
  // ----------------------------------------------------------------

  // A beat moves from the select register to the output register, and the
  // skid register catches the beat in flight when TREADY falls. TREADY
  // drives only the output register and the valid flags, to keep the port
  // input off the issue logic and the wide skid enable. The skid therefore
  // loads whenever it is empty, and a beat in the select register waits
  // there while the skid drains.
  logic               select_valid;
  logic [127:0]       select_data;
  logic [6:0]         select_dest;
  logic [1:0]         select_user;
  logic               select_last;
  logic               select_final;
  logic [ENTRIES-1:0] select_entry;

  logic               skid_valid;
  logic [127:0]       skid_data;
  logic [6:0]         skid_dest;
  logic [1:0]         skid_user;
  logic               skid_last;
  logic               skid_final;
  logic [ENTRIES-1:0] skid_entry;

  logic               output_valid;
  logic               output_final;
  logic [ENTRIES-1:0] output_entry;

  logic               output_load;
  logic               output_fill;
  logic               skid_load;

  assign issue_ready = !(select_valid && skid_valid);
  assign output_load = !output_valid || m_axis_tready;
  assign output_fill = output_load && (skid_valid || select_valid);
  assign skid_load   = select_valid && !skid_valid;

  // valid flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      skid_valid   <= 1'b0;
      output_valid <= 1'b0;
    end else begin
      if (output_load) begin
        output_valid <= skid_valid || select_valid;
      end

      skid_valid   <= !output_load && (skid_valid || select_valid);
      select_valid <= issue_valid || (select_valid && skid_valid);
    end
  end

  // select register
  always_ff @(posedge clk) begin
    if (issue_valid) begin
      select_data  <= selected_word;
      select_dest  <= issue_dest;
      select_user  <= issue_user;
      select_last  <= issue_last;
      select_final <= issue_final;
      select_entry <= issue_entry;
    end
  end

  // skid register
  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_data  <= select_data;
      skid_dest  <= select_dest;
      skid_user  <= select_user;
      skid_last  <= select_last;
      skid_final <= select_final;
      skid_entry <= select_entry;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (output_fill) begin
      m_axis_tdata <= skid_valid ? skid_data : select_data;
      output_final <= skid_valid ? skid_final : select_final;
      output_entry <= skid_valid ? skid_entry : select_entry;
    end
  end

  // Sideband outputs are reset so that no control port is unknown
  // before the first packet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tlast <= 1'b0;
      m_axis_tdest <= '0;
      m_axis_tuser <= '0;
    end else if (output_fill) begin
      m_axis_tlast <= skid_valid ? skid_last : select_last;
      m_axis_tdest <= skid_valid ? skid_dest : select_dest;
      m_axis_tuser <= skid_valid ? skid_user : select_user;
    end
  end

  // The valid flop clears only on a clock edge, so the reset also gates
  // the port directly.
  assign m_axis_tvalid = output_valid && rst_n;

  // ----------------------------------------------------------------
  // Release
  // ----------------------------------------------------------------

  // The release is registered so that TREADY reaches no further than the
  // output stage. The entry is free on the edge after the final transfer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_taken <= '0;
    end else begin
      release_taken <= (output_valid && m_axis_tready && output_final) ? output_entry : '0;
    end
  end

endmodule
