// ==================================================================
// agg_ingress.sv : ingress skid buffer, framing and beat issue
// ==================================================================

module agg_ingress #(
  parameter int LANES = agg_pkg::LANES
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                init_done,

  // ingress stream
  input  logic [127:0]        s_axis_tdata,
  input  logic                s_axis_tvalid,
  input  logic                s_axis_tlast,
  output logic                s_axis_tready,

  // row buffer entry
  input  logic                alloc_ready,
  input  logic [1:0]          alloc_entry,
  output logic                alloc_take,

  // flush row request
  input  logic                flush_request,
  input  logic [6:0]          flush_slot,
  output logic                flush_taken,

  // packet record to the directory
  output logic                record_valid,
  output logic [2:0]          record_kind,
  output logic [63:0]         record_payload,
  output logic [5:0]          record_worker,
  output logic [7:0]          record_group,
  output logic [6:0]          record_slot,
  output logic [1:0]          record_entry,
  output logic                record_row,
  output logic [1:0]          record_errors,
  output logic [7:0]          record_address,

  // beat issue, loaded at RD
  output logic                issue_valid,
  output logic [1:0]          issue_bank,
  output logic [7:0]          issue_address,
  output logic                issue_half,
  output logic [2:0]          issue_beat,
  output logic [1:0]          issue_entry,
  output logic                issue_row,
  output logic [LANES*16-1:0] issue_addend
);

  import agg_pkg::*;

  localparam int          ADDEND_WIDTH = LANES * 16;
  localparam logic        LAST_PASS    = 1'(PASSES - 1);

  localparam logic [2:0]  STATE_IDLE  = 3'd0;
  localparam logic [2:0]  STATE_DATA  = 3'd1;
  localparam logic [2:0]  STATE_PAD   = 3'd2;
  localparam logic [2:0]  STATE_FLUSH = 3'd3;
  localparam logic [2:0]  STATE_DROP  = 3'd4;

  // ----------------------------------------------------------------
  // Port register and skid queue
  // ----------------------------------------------------------------

  // The port register samples the stream with no logic in front of it. Ready is registered,
  // so up to two more beats can arrive after the framer stops and are kept in the queue.
  logic         ready;
  logic         port_valid;
  logic [127:0] port_data;
  logic         port_last;

  assign s_axis_tready = ready && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= s_axis_tvalid && s_axis_tready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= s_axis_tdata;
    port_last <= s_axis_tlast;
  end

  logic [1:0]   queue_count;
  logic         queue_read;
  logic         queue_write;
  logic [127:0] queue_data [2];
  logic         queue_last [2];
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_last;
  logic         consume;
  logic         queue_pop;
  logic         queue_push;
  logic [1:0]   queue_count_next;

  assign head_valid = (queue_count != 2'd0) || port_valid;
  assign head_data  = (queue_count != 2'd0) ? queue_data[queue_read] : port_data;
  assign head_last  = (queue_count != 2'd0) ? queue_last[queue_read] : port_last;

  assign queue_pop        = consume && (queue_count != 2'd0);
  assign queue_push       = port_valid && !(consume && queue_count == 2'd0);
  assign queue_count_next = queue_count - 2'(queue_pop) + 2'(queue_push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_read  <= 1'b0;
      queue_write <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      queue_read  <= queue_read ^ queue_pop;
      queue_write <= queue_write ^ queue_push;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(port_valid && queue_count == 2'd2));

  // A port beat is written into the free entry even when the framer takes it straight from
  // the port, so the wide load enable never waits for the framer's decision.
  always_ff @(posedge clk) begin
    if (port_valid) begin
      queue_data[queue_write] <= port_data;
      queue_last[queue_write] <= port_last;
    end
  end

  // ----------------------------------------------------------------
  // Header decode
  // ----------------------------------------------------------------

  logic [31:0] head_key;
  logic [7:0]  head_opcode;
  logic [7:0]  head_address;
  logic [6:0]  head_slot;
  logic        head_known_address;

  assign head_key     = head_data[31:0];
  assign head_opcode  = head_data[47:40];
  assign head_address = head_data[63:56];
  assign head_slot    = head_key[6:0] ^ head_key[13:7] ^ head_key[20:14] ^ head_key[27:21]
                      ^ {3'b000, head_key[31:28]};

  assign head_known_address = head_address == REG_WORKER_COUNT
                           || head_address == REG_TIMEOUT_LIMIT
                           || head_address == REG_BITMAP;

  // ----------------------------------------------------------------
  // Framer
  // ----------------------------------------------------------------

  logic [2:0]              state;
  logic [2:0]              beat;
  logic                    pass;
  logic [ADDEND_WIDTH-1:0] head_addend;

  if (PASSES == 1) begin : g_addend_full
    assign head_addend = head_data;
  end else begin : g_addend_split
    assign head_addend = pass ? head_data[127:64] : head_data[63:0];
  end

  logic       row;
  logic [6:0] row_slot;
  logic [1:0] row_entry;
  logic [2:0] state_next;
  logic [2:0] beat_next;
  logic       pass_next;
  logic       row_start;
  logic       record_next;
  logic [2:0] kind_next;
  logic [1:0] errors_next;
  logic       beat_done;

  assign beat_done = (pass == LAST_PASS);

  always_comb begin
    state_next   = state;
    beat_next    = beat;
    pass_next    = pass;
    consume      = 1'b0;
    alloc_take   = 1'b0;
    flush_taken  = 1'b0;
    row_start    = 1'b0;
    record_next  = 1'b0;
    kind_next    = KIND_NONE;
    errors_next  = 2'd0;
    issue_valid  = 1'b0;
    issue_addend = {LANES{BF16_NEGATIVE_ZERO}};

    case (state)
      STATE_IDLE: begin
        beat_next = 3'd0;
        pass_next = 1'b0;
        if (flush_request && alloc_ready) begin
          alloc_take  = 1'b1;
          flush_taken = 1'b1;
          row_start   = 1'b1;
          record_next = 1'b1;
          kind_next   = KIND_FLUSH;
          state_next  = STATE_FLUSH;
        end else if (head_valid) begin
          case (head_opcode)
            OPCODE_PUSH: begin
              if (alloc_ready) begin
                consume     = 1'b1;
                alloc_take  = 1'b1;
                row_start   = 1'b1;
                record_next = 1'b1;
                kind_next   = KIND_PUSH;
                errors_next = 2'(head_last);
                state_next  = head_last ? STATE_PAD : STATE_DATA;
              end
            end
            OPCODE_STATUS: begin
              if (alloc_ready) begin
                consume     = 1'b1;
                alloc_take  = 1'b1;
                record_next = 1'b1;
                kind_next   = KIND_STATUS;
                errors_next = 2'(!head_last);
                state_next  = head_last ? STATE_IDLE : STATE_DROP;
              end
            end
            OPCODE_CONFIG: begin
              consume     = 1'b1;
              record_next = 1'b1;
              kind_next   = KIND_CONFIG;
              errors_next = 2'(!head_last) + 2'(!head_known_address);
              state_next  = head_last ? STATE_IDLE : STATE_DROP;
            end
            default: begin
              consume     = 1'b1;
              record_next = 1'b1;
              errors_next = 2'd1;
              state_next  = head_last ? STATE_IDLE : STATE_DROP;
            end
          endcase
        end
      end

      STATE_DATA: begin
        if (head_valid) begin
          issue_valid  = 1'b1;
          issue_addend = head_addend;
          pass_next    = !pass;
          if (beat_done) begin
            consume   = 1'b1;
            beat_next = beat + 3'd1;
            pass_next = 1'b0;
            if (beat == 3'd7) begin
              state_next = head_last ? STATE_IDLE : STATE_DROP;
              if (!head_last) begin
                record_next = 1'b1;
                errors_next = 2'd1;
              end
            end else if (head_last) begin
              state_next  = STATE_PAD;
              record_next = 1'b1;
              errors_next = 2'd1;
            end
          end
        end
      end

      STATE_PAD,
      STATE_FLUSH: begin
        issue_valid = 1'b1;
        pass_next   = !pass;
        if (beat_done) begin
          beat_next = beat + 3'd1;
          pass_next = 1'b0;
          if (beat == 3'd7) begin
            state_next = STATE_IDLE;
          end
        end
      end

      default: begin
        if (head_valid) begin
          consume = 1'b1;
          if (head_last) begin
            state_next = STATE_IDLE;
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      beat  <= '0;
      pass  <= 1'b0;
      row   <= 1'b0;
      ready <= 1'b0;
    end else begin
      state <= state_next;
      beat  <= beat_next;
      pass  <= pass_next && (PASSES > 1);
      row   <= row ^ row_start;
      // Ready also falls while padding or flush beats are inserted and while a flush row
      // waits at a packet boundary for its entry.
      ready <= init_done
            && (queue_count_next + 2'(ready) <= 2'd1)
            && state_next != STATE_PAD
            && state_next != STATE_FLUSH
            && !(state_next == STATE_IDLE && flush_request && !flush_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (row_start) begin
      row_slot  <= flush_taken ? flush_slot : head_slot;
      row_entry <= alloc_entry;
    end
  end

  // ----------------------------------------------------------------
  // Beat issue
  // ----------------------------------------------------------------

  assign issue_bank    = beat[1:0];
  assign issue_address = {row_slot, beat[2]};
  assign issue_half    = pass;
  assign issue_beat    = beat;
  assign issue_entry   = row_entry;
  assign issue_row     = row;

  // ----------------------------------------------------------------
  // Packet record
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= record_next;
    end
  end

  // Opcode bit 0 alone tells a push from a configuration write, which keeps the payload select
  // short. The payload of every other packet is unused.
  always_ff @(posedge clk) begin
    record_kind    <= kind_next;
    record_payload <= head_opcode[0] ? {32'd0, head_key} : head_data[127:64];
    record_worker  <= head_data[37:32];
    record_group   <= head_data[55:48];
    record_slot    <= flush_taken ? flush_slot : head_slot;
    record_entry   <= alloc_entry;
    record_row     <= row ^ row_start;
    record_errors  <= errors_next;
    record_address <= head_address;
  end

endmodule
