// ==================================================================
// agg_tb.sv : self-checking testbench of the push aggregator
// ==================================================================

`timescale 1ns / 1ps

module agg_tb;

  import agg_tb_pkg::*;

  // ----------------------------------------------------------------
  // Bench parameters
  // ----------------------------------------------------------------

  // Adder lanes built, as set in the RTL package, so LANES/8 beats a cycle
  localparam int LANES = 8;

  localparam int  STIM_DEPTH        = 16384;
  localparam int  EXP_DEPTH         = 16384;
  localparam real TMO_PERIOD_NS     = 10.0;
  localparam real TICK_NS           = 1000.0;
  localparam int  RESET_CYCLES      = 16;
  localparam int  TMO_RESET_CYCLES  = 4;
  localparam int  SWEEP_MIN_CYCLES  = 256;
  localparam int  SWEEP_MAX_CYCLES  = 300;
  localparam int  FLUSH_BOUND_CYCLES = 300;
  localparam int  MAX_REPORTS       = 20;
  localparam int  RACE_LIMIT        = 2;

  // A tick rises at a known tmo_clk edge, one cycle early at most and up to
  // three cycles late for the release synchronizer, and then crosses in a few clk cycles.
  localparam real TICK_LEAD_NS = 10.0;
  localparam real TICK_LAG_NS  = 40.0;

  // ----------------------------------------------------------------
  // Clocks, resets and ports
  // ----------------------------------------------------------------

  real clk_period_ns = 1.0;

  logic clk = 1'b0;
  logic tmo_clk = 1'b0;
  logic rst_n = 1'b0;
  logic tmo_rst_n = 1'b0;

  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic [6:0]   m_axis_tdest;
  logic [1:0]   m_axis_tuser;
  logic         m_axis_tready;
  logic [15:0]  scan_out;

  agg_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .tmo_clk       (tmo_clk),
    .tmo_rst_n     (tmo_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tdest  (m_axis_tdest),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // tmo_clk starts at a random phase against clk
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    #(real'($urandom_range(999)) / 100.0);
    forever #(TMO_PERIOD_NS / 2.0) tmo_clk = ~tmo_clk;
  end

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // ----------------------------------------------------------------
  // Reporting
  // ----------------------------------------------------------------

  int errors = 0;
  logic trace = 1'b0;
  initial trace = $test$plusargs("trace");
  string first_error = "";

  function automatic void fail(string message);
    errors++;
    if (first_error == "") first_error = message;
    if (errors <= MAX_REPORTS) $display("[%0.1f ns] ERROR %s", $realtime, message);
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    end
    $finish;
  endtask

  // ----------------------------------------------------------------
  // Tick model
  // ----------------------------------------------------------------

  // tick_origin_ns is the first tmo_clk edge that samples tmo_rst_n high,
  // and a tick is modelled at every 1000 ns from it.
  real tick_origin_ns = 0.0;
  real tmo_release_ns = 0.0;
  logic tmo_origin_pending = 1'b0;

  always @(posedge tmo_clk) begin
    if (tmo_rst_n && tmo_origin_pending) begin
      tick_origin_ns = $realtime;
      tmo_origin_pending = 1'b0;
    end
  end

  function automatic real rise_after(real time_ns);
    real count;
    count = $floor((time_ns - tick_origin_ns) / TICK_NS) + 1.0;
    if (count < 1.0) count = 1.0;
    return tick_origin_ns + count * TICK_NS;
  endfunction

  task automatic wait_until(real time_ns);
    if (time_ns > $realtime) #(time_ns - $realtime);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // ----------------------------------------------------------------
  // Ingress driver
  // ----------------------------------------------------------------

  // Queue entry: [130] ends a measured window, [129] starts one, [128] tlast
  logic [130:0] ingress_queue[$];
  int     valid_percent = 100;
  logic   driver_valid = 1'b0;
  logic [130:0] driver_beat = '0;
  longint enqueued_beats = 0;
  longint accepted_beats = 0;
  real    accept_ns[longint];
  logic   ingress_in_packet = 1'b0;
  int     ingress_packet_beats = 0;

  // Padding and flush rows show as cycles with valid high and ready low
  logic [7:0] ingress_opcode = 8'd0;
  int     ingress_data_beats = 0;
  int     padding_owed = 0;
  logic   padding_skid = 1'b0;
  longint stall_cycles = 0;
  longint stall_before[longint];

  longint ready_rise_cycle = -1;
  logic   valid_at_ready_rise = 1'b0;
  longint core_release_cycle = 0;

  // measured windows
  int     window_id = 0;
  logic   window_open = 1'b0;
  longint window_first_cycle = 0;
  longint window_beats = 0;
  longint window_rate[int];
  longint window_egress_idle = 0;
  longint window_idle[int];
  real    window_from_ns[int];
  real    window_to_ns[int];

  assign s_axis_tvalid = driver_valid;
  assign s_axis_tdata  = driver_beat[127:0];
  assign s_axis_tlast  = driver_beat[128];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      driver_valid <= 1'b0;
      ingress_queue.delete();
      enqueued_beats = accepted_beats;
      window_open = 1'b0;
      ready_rise_cycle = -1;
      ingress_in_packet = 1'b0;
      ingress_packet_beats = 0;
      padding_owed = 0;
      padding_skid = 1'b0;
      stall_cycles = 0;
    end else begin
      if (trace && (driver_valid || padding_owed > 0))
        $display("[%0.1f ns] ingress valid %b ready %b last %b beat %h", $realtime, driver_valid, s_axis_tready,
                 driver_beat[128], driver_beat[127:0]);
      if (!s_axis_tready && padding_owed > 0) padding_owed--;
      if (driver_valid && !s_axis_tready) stall_cycles++;
      if (s_axis_tready && ready_rise_cycle < 0) begin
        ready_rise_cycle = cycle;
        valid_at_ready_rise = driver_valid;
      end
      if (driver_valid && s_axis_tready) begin
        accepted_beats++;
        accept_ns[accepted_beats] = $realtime;
        if (stall_cycles != 0) stall_before[accepted_beats] = stall_cycles;
        stall_cycles = 0;

        // A short push is padded with s_axis_tready low. The skid register
        // may take one beat after its TLAST before ready falls.
        if (padding_owed > 0) begin
          if (padding_skid) padding_skid = 1'b0;
          else fail($sformatf("beat taken while %0d padding beats were still owed", padding_owed));
        end
        if (!ingress_in_packet) begin
          ingress_opcode = driver_beat[47:40];
          ingress_data_beats = 0;
        end else begin
          ingress_data_beats++;
        end
        if (driver_beat[128] && ingress_opcode == OP_PUSH && ingress_data_beats < 8)
        begin
          padding_owed += 8 - ingress_data_beats;
          padding_skid = 1'b1;
        end

        ingress_in_packet = !driver_beat[128];
        ingress_packet_beats = driver_beat[128] ? 0 : ingress_packet_beats + 1;
        if (driver_beat[129]) begin
          window_open = 1'b1;
          window_first_cycle = cycle;
          window_beats = 0;
          window_egress_idle = 0;
          window_from_ns[window_id] = $realtime;
        end
        if (window_open) window_beats++;
        if (driver_beat[130] && window_open) begin
          window_rate[window_id] = window_beats * 1000 / (cycle - window_first_cycle + 1);
          window_idle[window_id] = window_egress_idle;
          window_to_ns[window_id] = $realtime;
          window_open = 1'b0;
        end
      end
      if (!driver_valid || s_axis_tready) begin
        if (ingress_queue.size() != 0 && int'($urandom_range(99)) < valid_percent) begin
          driver_beat <= ingress_queue.pop_front();
          driver_valid <= 1'b1;
        end else begin
          driver_valid <= 1'b0;
        end
      end
    end
  end

  task automatic enqueue(logic [127:0] data, logic last);
    ingress_queue.push_back({2'b00, last, data});
    enqueued_beats++;
  endtask

  task automatic wait_ingress_idle();
    while (ingress_queue.size() != 0 || driver_valid) @(posedge clk);
  endtask

  // Waits for the header of the push enqueued last and returns its time
  task automatic send_and_wait(output real accepted_ns);
    longint target;
    target = enqueued_beats - 8;
    while (accepted_beats < target) @(posedge clk);
    accepted_ns = accept_ns[target];
  endtask

  // ----------------------------------------------------------------
  // Egress sink and monitor
  // ----------------------------------------------------------------

  int   ready_percent = 100;
  logic sink_ready = 1'b1;
  assign m_axis_tready = sink_ready;

  always @(posedge clk) begin
    sink_ready <= ready_percent >= 100 ? 1'b1 : int'($urandom_range(99)) < ready_percent;
  end

  Packet  rx_packets[$];
  Packet  rx_current;
  longint rx_total = 0;
  longint egress_idle_cycles = 0;
  logic         held_valid = 1'b0;
  logic [127:0] held_data;
  logic         held_last;
  logic [6:0]   held_dest;
  logic [1:0]   held_user;

  // Outputs are judged only once the power-on reset has had two edges to act
  logic judge = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (judge && s_axis_tready) fail("s_axis_tready high while rst_n is low");
      if (judge && m_axis_tvalid) fail("m_axis_tvalid high while rst_n is low");
      rx_current = null;
      held_valid = 1'b0;
    end else begin

      // stable until taken
      if (held_valid) begin
        if (!m_axis_tvalid) fail("m_axis_tvalid fell before the beat was taken");
        else if (m_axis_tdata !== held_data || m_axis_tlast !== held_last
                 || m_axis_tdest !== held_dest || m_axis_tuser !== held_user)
          fail($sformatf("egress beat changed while waiting: %h -> %h", held_data, m_axis_tdata));
      end
      held_valid = m_axis_tvalid && !m_axis_tready;
      held_data = m_axis_tdata;
      held_last = m_axis_tlast;
      held_dest = m_axis_tdest;
      held_user = m_axis_tuser;

      if ($isunknown({m_axis_tvalid, s_axis_tready})) fail("unknown value on a handshake output");
      egress_idle_cycles = m_axis_tvalid ? 0 : egress_idle_cycles + 1;
      if (window_open && !m_axis_tvalid) window_egress_idle++;

      // packet assembly
      if (m_axis_tvalid && m_axis_tready) begin
        if (rx_current == null) begin
          rx_current = new(m_axis_tuser, m_axis_tdest);
          rx_current.time_ns = $realtime;
        end else if (rx_current.user !== m_axis_tuser || rx_current.dest !== m_axis_tdest) begin
          fail($sformatf("tuser or tdest changed inside a packet: %s", rx_current.describe()));
        end
        rx_current.beats.push_back(m_axis_tdata);
        if (rx_current.beats.size() > 9) fail($sformatf("egress packet longer than nine beats: %s",
                                                        rx_current.describe()));
        if (m_axis_tlast) begin
          if (trace) $display("[%0.1f ns] egress %s", $realtime, rx_current.describe());
          rx_packets.push_back(rx_current);
          rx_total++;
          rx_current = null;
        end
      end
    end
  end

  // Outputs fall as soon as rst_n is asserted
  always @(negedge rst_n) begin
    #(clk_period_ns / 10.0);
    if (judge && !rst_n && (s_axis_tready || m_axis_tvalid)) fail("handshake output high just after rst_n fell");
  end

  // The same rules as concurrent properties
  property egress_valid_held;
    @(posedge clk) disable iff (!rst_n) m_axis_tvalid && !m_axis_tready |=> m_axis_tvalid;
  endproperty

  property egress_beat_stable;
    @(posedge clk) disable iff (!rst_n)
      m_axis_tvalid && !m_axis_tready |=> $stable({m_axis_tdata, m_axis_tlast, m_axis_tdest, m_axis_tuser});
  endproperty

  assert property (egress_valid_held) else fail("assertion: m_axis_tvalid not held");
  assert property (egress_beat_stable) else fail("assertion: egress beat not stable");

  // Rows still in the pipeline reach the egress well within the window,
  // so the count restarts here rather than trusting an earlier idle spell.
  task automatic wait_egress_quiet(int cycles = 64);
    egress_idle_cycles = 0;
    while (egress_idle_cycles < cycles || rx_current != null) @(posedge clk);
  endtask

  // ----------------------------------------------------------------
  // Scoreboard
  // ----------------------------------------------------------------

  Packet  expected[$];
  logic   strict = 1'b1;
  longint matched = 0;

  function automatic void compare(Packet want, Packet got, string where);
    if (want.user !== got.user || want.dest !== got.dest || want.beats.size() != got.beats.size()) begin
      fail($sformatf("%s: packet %0d expected %s, seen %s", where, matched, want.describe(), got.describe()));
      return;
    end
    foreach (want.beats[index]) begin
      if (((want.beats[index] ^ got.beats[index]) & ~want.ignore) != 0) begin
        fail($sformatf("%s: packet %0d (%s) beat %0d expected %h, seen %h", where, matched,
                       want.describe(), index, want.beats[index], got.beats[index]));
        return;
      end
    end
  endfunction

  function automatic void check_received();
    while (strict && rx_packets.size() != 0) begin
      Packet got;
      got = rx_packets.pop_front();
      if (expected.size() == 0) begin
        fail($sformatf("unexpected egress packet %s", got.describe()));
      end else begin
        compare(expected.pop_front(), got, "egress");
      end
      matched++;
    end
  endfunction

  always @(posedge clk) check_received();

  task automatic wait_expected(int cycles);
    int waited;
    waited = 0;
    while (expected.size() != 0 && waited < cycles) begin
      @(posedge clk);
      waited++;
    end
    if (expected.size() != 0)
      fail($sformatf("%0d expected packets never arrived, next %s", expected.size(), expected[0].describe()));
  endtask

  // A core reset abandons whatever was still on its way
  task automatic abandon_expected();
    check_received();
    expected.delete();
  endtask

  // ----------------------------------------------------------------
  // Packet helpers
  // ----------------------------------------------------------------

  task automatic send_config(logic [7:0] address, logic [63:0] data, logic [7:0] group = 8'd0);
    enqueue(config_header(address, data, group), 1'b1);
  endtask

  task automatic send_status();
    enqueue(status_header(), 1'b1);
  endtask

  // Data beat j carries base + j in every lane
  task automatic send_push(logic [31:0] key, logic [5:0] worker, logic [7:0] group, int base);
    enqueue(push_header(key, worker, group), 1'b0);
    for (int beat = 0; beat < 8; beat++) enqueue(counting_beat(base + beat), beat == 7);
  endtask

  function automatic Packet row_packet(logic [1:0] user, logic [6:0] dest, logic [31:0] key,
                                       int count, logic [5:0] worker, logic [7:0] group, int total);
    Packet packet;
    packet = new(user, dest);
    packet.beats.push_back(egress_header(key, 7'(count), worker, group));
    for (int beat = 0; beat < 8; beat++) packet.beats.push_back(counting_beat(total + count * beat));
    return packet;
  endfunction

  // total is the sum of the pushes' bases
  task automatic expect_row(logic [1:0] user, logic [63:0] bitmap, logic [31:0] key, int count,
                            logic [5:0] worker, logic [7:0] group, int total);
    for (int bit_index = 0; bit_index < 64; bit_index++)
      if (bitmap[bit_index]) expected.push_back(row_packet(user, 7'(bit_index), key, count, worker, group, total));
  endtask

  function automatic Packet status_packet(int pushes, int completed, int collisions, int flushes,
                                          int errors_count, int workers, int limit);
    Packet packet;
    packet = new(USER_STATUS, DEST_HOST);
    packet.beats.push_back({8'd0, 16'(limit), 1'b0, 7'(workers), 16'(errors_count), 16'(flushes),
                            16'(collisions), 16'(completed), 32'(pushes)});
    return packet;
  endfunction

  task automatic expect_status(int pushes, int completed, int collisions, int flushes,
                               int errors_count, int workers, int limit);
    expected.push_back(status_packet(pushes, completed, collisions, flushes, errors_count, workers, limit));
  endtask

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------

  // Core reset at minimum length, asserted off the clock edge
  task automatic pulse_core_reset();
    @(posedge clk);
    #(clk_period_ns * real'($urandom_range(90, 10)) / 100.0);
    rst_n = 1'b0;
    #(clk_period_ns * RESET_CYCLES);
    rst_n = 1'b1;
    core_release_cycle = cycle;
  endtask

  task automatic pulse_tmo_reset();
    tmo_rst_n = 1'b0;
    #(TMO_PERIOD_NS * TMO_RESET_CYCLES);
    tmo_rst_n = 1'b1;
    tmo_release_ns = $realtime;
    tmo_origin_pending = 1'b1;
  endtask

  // After a core reset, s_axis_tready must rise at the end of the sweep
  // and take the status read that waits for it in that very cycle.
  task automatic check_sweep_and_first_access(string where);
    longint start;
    start = cycle;
    send_status();
    expect_status(0, 0, 0, 0, 0, 1, 1000);
    while (ready_rise_cycle < 0 && cycle - start < SWEEP_MAX_CYCLES + 50) @(posedge clk);
    if (ready_rise_cycle < 0) begin
      fail($sformatf("%s: s_axis_tready still low %0d cycles after rst_n rose", where, cycle - start));
      return;
    end
    if (ready_rise_cycle - core_release_cycle > SWEEP_MAX_CYCLES
        || ready_rise_cycle - core_release_cycle < SWEEP_MIN_CYCLES)
      fail($sformatf("%s: s_axis_tready rose %0d cycles after rst_n", where,
                     ready_rise_cycle - core_release_cycle));
    if (!valid_at_ready_rise) fail($sformatf("%s: status read not offered when s_axis_tready rose", where));
    $display("%s: s_axis_tready rose %0d cycles after rst_n", where, ready_rise_cycle - core_release_cycle);
    wait_expected(200);
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    tmo_rst_n = 1'b0;
    wait_cycles(2);
    judge = 1'b1;
    #(clk_period_ns * 20 + TMO_PERIOD_NS * 5);
    tmo_rst_n = 1'b1;
    tmo_release_ns = $realtime;
    tmo_origin_pending = 1'b1;
    #(clk_period_ns * 3.3);
    rst_n = 1'b1;
    core_release_cycle = cycle;
    check_sweep_and_first_access("power-on");
  endtask

  // ----------------------------------------------------------------
  // Generated cases
  // ----------------------------------------------------------------

  logic [159:0] stimulus_words[STIM_DEPTH];
  logic [159:0] expected_words[EXP_DEPTH];

  task automatic run_file(string name);
    int     index;
    int     command;
    int     argument;
    logic   mark_next;
    Packet  packet;

    stimulus_words[0] = '1;
    expected_words[0] = '1;
    $readmemh({"tests/cases/", name, "_in.hex"}, stimulus_words);
    $readmemh({"tests/cases/", name, "_out.hex"}, expected_words);
    if (stimulus_words[0] === '1 || expected_words[0] === '1) begin
      fail({"cannot read the case files of ", name});
      return;
    end

    // expected packets
    packet = null;
    for (index = 0; index < EXP_DEPTH; index++) begin
      if (expected_words[index][159:156] == 4'(CMD_END)) break;
      if (packet == null) begin
        logic [1:0] user;
        logic [6:0] dest;
        user = expected_words[index][141:140];
        dest = expected_words[index][138:132];
        packet = new(user, dest);
      end
      packet.beats.push_back(expected_words[index][127:0]);
      if (expected_words[index][144]) packet.ignore = ERRORS_FIELD;
      if (expected_words[index][128]) begin
        expected.push_back(packet);
        packet = null;
      end
    end
    $display("case %s: %0d expected packets", name, expected.size());

    // stimulus
    mark_next = 1'b0;
    for (index = 0; index < STIM_DEPTH; index++) begin
      command = int'(stimulus_words[index][139:136]);
      argument = int'(stimulus_words[index][31:0]);
      if (trace && command != CMD_BEAT) $display("[%0.1f ns] command %0d %0d", $realtime, command, argument);
      case (command)
        CMD_BEAT: begin
          ingress_queue.push_back({1'b0, mark_next, stimulus_words[index][128:0]});
          enqueued_beats++;
          mark_next = 1'b0;
        end
        CMD_WAIT_CYCLES: wait_cycles(argument);
        CMD_IDLE_WITHIN: begin
          int waited;
          waited = 0;
          while ((ingress_queue.size() != 0 || driver_valid) && waited < argument) begin
            @(posedge clk);
            waited++;
          end
          if (waited >= argument)
            fail($sformatf("%s: ingress still waiting after %0d cycles, %0d beats taken of %0d", name,
                           argument, accepted_beats, enqueued_beats));
        end
        CMD_WAIT_NS: begin
          wait_ingress_idle();
          #(real'(argument));
        end
        CMD_DRAIN: begin
          wait_ingress_idle();
          wait_egress_quiet();
        end
        CMD_READY: ready_percent = argument;
        CMD_VALID: valid_percent = argument;
        CMD_MARK: begin
          window_id = argument;
          mark_next = 1'b1;
        end
        CMD_STOP: begin
          if (ingress_queue.size() == 0) fail({name, ": measured window ended on an empty queue"});
          else ingress_queue[ingress_queue.size() - 1][130] = 1'b1;
        end
        CMD_END: ;
        default: fail($sformatf("%s: unknown stimulus command %0d at word %0d", name, command, index));
      endcase
      if (command == CMD_END) break;
      // keep the queue short so that the simulation does not hold the whole case
      while (ingress_queue.size() > 64) @(posedge clk);
    end

    wait_ingress_idle();
    ready_percent = 100;
    wait_expected(20000);
    wait_egress_quiet();
  endtask

  // With W = S and the sink always ready, copies leave back to back
  task automatic check_egress_busy(string name);
    foreach (window_idle[id]) begin
      $display("window %0d: %0d idle egress cycles", id, window_idle[id]);
      if (window_idle[id] != 0)
        fail($sformatf("%s window %0d: egress idle for %0d cycles while the sink was ready", name, id,
                       window_idle[id]));
    end
  endtask

  task automatic check_rates(string name);
    int lowest;
    lowest = LANES * 1000 / 8;
    if (window_rate.num() == 0) fail({name, ": no throughput window was measured"});
    foreach (window_rate[id]) begin
      $display("window %0d: %0d ingress beats per 1000 cycles", id, window_rate[id]);
      if (window_rate[id] != lowest)
        fail($sformatf("%s window %0d: %0d beats per 1000 cycles, not LANES/8 (%0d)", name, id,
                       window_rate[id], lowest));
    end
  endtask

  // ----------------------------------------------------------------
  // Timeouts racing pushes
  // ----------------------------------------------------------------

  // Earliest and latest legal time of a flush whose round was last pushed at last_ns
  function automatic real flush_earliest(real last_ns, int limit);
    real bound;
    bound = last_ns + (limit - 1) * TICK_NS;
    // The stamp is certain only when no tick rose just before the push
    if (rise_after(last_ns - 60.0) > last_ns) begin
      real model;
      model = rise_after(last_ns) + (limit - 1) * TICK_NS - TICK_LEAD_NS;
      if (model > bound) bound = model;
    end
    return bound;
  endfunction

  function automatic real flush_latest(real last_ns, int limit);
    return rise_after(last_ns + 50.0) + (limit - 1) * TICK_NS + TICK_LAG_NS + FLUSH_BOUND_CYCLES * clk_period_ns;
  endfunction

  function automatic void check_flush(Packet got, logic [31:0] key, int count, logic [7:0] group,
                                      logic [6:0] dest, int total, real earliest, real latest, string where);
    Packet want;
    want = row_packet(USER_FLUSH, dest, key, count, 6'd0, group, total);
    compare(want, got, where);
    if (got.time_ns < earliest)
      fail($sformatf("%s: flush at %0.1f ns, earlier than %0.1f ns", where, got.time_ns, earliest));
    if (got.time_ns > latest)
      fail($sformatf("%s: flush at %0.1f ns, later than %0.1f ns", where, got.time_ns, latest));
  endfunction

  task automatic test_timeout();
    real offsets[] = '{-40.0, -10.0, -5.0, -2.0, 0.0, 2.0, 5.0, 10.0, 20.0, 30.0, 40.0, 50.0, 60.0, 70.0,
                       80.0, 90.0, 100.0, 110.0, 120.0, 130.0, 140.0, 150.0, 170.0, 250.0};
    logic [31:0] key;
    int joined;
    int split;
    int flushes;

    key = key_for_slot(7'd33, 25'h1ABC);
    send_config(ADDR_BITMAP, 64'h200, 8'd2);
    send_config(ADDR_WORKERS, 64'd3);
    send_config(ADDR_LIMIT, 64'(RACE_LIMIT));
    wait_ingress_idle();
    strict = 1'b0;
    joined = 0;
    split = 0;
    flushes = 0;

    foreach (offsets[index]) begin
      real first_ns;
      real second_ns;
      real third_ns;
      real finish_ns;
      real expiry_ns;
      int first_base;
      int second_base;
      int third_base;
      first_base = 10 + index;
      second_base = 50 + 3 * index;
      third_base = 7;

      wait_until(rise_after($realtime) + 100.0);
      send_push(key, 6'd1, 8'd2, first_base);
      send_and_wait(first_ns);

      wait_until(rise_after(first_ns) + (RACE_LIMIT - 1) * TICK_NS + offsets[index] - 1.0);
      send_push(key, 6'd2, 8'd2, second_base);
      send_and_wait(second_ns);
      wait_until(second_ns + 100.0 * clk_period_ns);
      send_push(key, 6'd3, 8'd2, third_base);
      send_and_wait(third_ns);

      finish_ns = flush_latest(third_ns, RACE_LIMIT) + 20.0;
      wait_until(finish_ns);
      expiry_ns = rise_after(first_ns) + (RACE_LIMIT - 1) * TICK_NS;

      // Far enough from the expiry tick only one outcome is legal
      if (second_ns < expiry_ns - TICK_LEAD_NS && rx_packets.size() != 1)
        fail($sformatf("race %0d: round flushed before its expiry tick", index));
      if (second_ns > expiry_ns + TICK_LAG_NS + 200 * clk_period_ns && rx_packets.size() != 2)
        fail($sformatf("race %0d: expired round not flushed within a directory scan", index));
      if (rx_packets.size() == 1) begin
        Packet want;
        joined++;
        want = row_packet(USER_RESULT, 7'd9, key, 3, 6'd3, 8'd2, first_base + second_base + third_base);
        compare(want, rx_packets[0], $sformatf("race %0d joined", index));
      end else if (rx_packets.size() == 2) begin
        split++;
        flushes += 2;
        check_flush(rx_packets[0], key, 1, 8'd2, 7'd9, first_base,
                    flush_earliest(first_ns, RACE_LIMIT), flush_latest(first_ns, RACE_LIMIT),
                    $sformatf("race %0d first round", index));
        check_flush(rx_packets[1], key, 2, 8'd2, 7'd9, second_base + third_base,
                    flush_earliest(third_ns, RACE_LIMIT), flush_latest(third_ns, RACE_LIMIT),
                    $sformatf("race %0d second round", index));
      end else begin
        fail($sformatf("race %0d: %0d egress packets, expected a result or two flushes", index, rx_packets.size()));
      end
      $display("race %0d: second push %0.1f ns after the expiry tick, %s", index,
               second_ns - rise_after(first_ns) - (RACE_LIMIT - 1) * TICK_NS,
               rx_packets.size() == 1 ? "joined the round" : "opened a new round");
      rx_packets.delete();
    end
    $display("races: %0d joined the round, %0d split by the flush", joined, split);

    strict = 1'b1;
    send_status();
    expect_status(3 * offsets.size(), joined, 0, flushes, 0, 3, RACE_LIMIT);
    wait_expected(500);

    test_limit_race();
    test_expiry_burst();
    send_status();
    expect_status(3 * offsets.size() + limit_pushes + BURST_SLOTS, joined + limit_completed, 0,
                  flushes + limit_flushed + BURST_SLOTS, 0, 2, 0);
    wait_expected(500);
  endtask

  // ----------------------------------------------------------------
  // Timeout limit writes racing the scanner
  // ----------------------------------------------------------------

  function automatic longint stalls_within(longint first, longint last);
    longint total;
    total = 0;
    for (longint beat = first; beat <= last; beat++)
      if (stall_before.exists(beat)) total += stall_before[beat];
    return total;
  endfunction

  function automatic longint longest_stall(longint first, longint last);
    longint longest;
    longest = 0;
    for (longint beat = first; beat <= last; beat++)
      if (stall_before.exists(beat) && stall_before[beat] > longest) longest = stall_before[beat];
    return longest;
  endfunction

  task automatic send_fillers(int count);
    for (int filler = 0; filler < count; filler++) send_config(ADDR_BITMAP, 64'd0, 8'd200);
  endtask

  // An expired slot is armed by a limit write of 1 and disarmed by a write
  // of 0 after a stream of configuration writes, which need no row buffer
  // entry. Only a flush row inserted between the two writes can send the row.
  int limit_pushes = 0;
  int limit_completed = 0;
  int limit_flushed = 0;

  task automatic test_limit_race();
    int offsets[] = '{0, 1, 2, 3, 5, 8, 13, 21, 34, 40, 41, 44, 45, 49, 50, 55, 89, 144, 200, 260};
    logic [31:0] key;
    key = key_for_slot(7'd44, 25'h2468);
    send_config(ADDR_LIMIT, 64'd0);
    send_config(ADDR_WORKERS, 64'd2);
    send_config(ADDR_BITMAP, 64'h20, 8'd3);
    wait_ingress_idle();
    strict = 1'b0;

    foreach (offsets[index]) begin
      real    push_ns;
      longint armed;
      longint disarmed;
      longint between;
      longint after;
      int     base;
      string  where;
      base = 20 + index;
      where = $sformatf("limit race %0d (%0d writes)", index, offsets[index]);

      send_push(key, 6'd4, 8'd3, base);
      limit_pushes++;
      send_and_wait(push_ns);
      wait_until(rise_after(push_ns + 60.0) + 100.0);
      wait_ingress_idle();
      wait_cycles(4);

      send_config(ADDR_LIMIT, 64'd1);
      armed = enqueued_beats;
      send_fillers(offsets[index]);
      send_config(ADDR_LIMIT, 64'd0);
      disarmed = enqueued_beats;
      send_fillers(40);
      wait_ingress_idle();
      wait_egress_quiet(200);
      between = stalls_within(armed + 1, disarmed);
      after = stalls_within(disarmed + 1, enqueued_beats);

      if (rx_packets.size() == 1) begin
        limit_flushed++;
        check_flush(rx_packets[0], key, 1, 8'd3, 7'd5, base, 0.0, 1.0e9, where);
        if (longest_stall(armed + 1, disarmed) < 9)
          fail($sformatf("%s: flush sent, but s_axis_tready was low for %0d cycles at most between the limit writes",
                         where, longest_stall(armed + 1, disarmed)));
      end else if (rx_packets.size() == 0) begin
        if (between >= 9)
          fail($sformatf("%s: s_axis_tready low %0d cycles between the limit writes, but no flush", where, between));
        if (offsets[index] >= 200)
          fail($sformatf("%s: expired slot not flushed within %0d cycles of the limit write", where, offsets[index]));
      end else begin
        fail($sformatf("%s: %0d egress packets, expected one flush at most", where, rx_packets.size()));
      end
      if (between + after >= 27)
        fail($sformatf("%s: s_axis_tready low %0d cycles, more than two flush rows for one slot", where,
                       between + after));
      $display("%s: %s, s_axis_tready low %0d cycles between the writes and %0d after", where,
               rx_packets.size() != 0 ? "flushed" : "not flushed", between, after);

      // an unflushed round completes at its second push
      if (rx_packets.size() == 0) begin
        strict = 1'b1;
        limit_pushes++;
        limit_completed++;
        send_push(key, 6'd5, 8'd3, 7);
        expect_row(USER_RESULT, 64'h20, key, 2, 6'd5, 8'd3, base + 7);
        wait_ingress_idle();
        wait_expected(500);
        strict = 1'b0;
      end
      rx_packets.delete();
    end
    $display("limit races: %0d flushed, %0d left to complete", limit_flushed, limit_completed);
    strict = 1'b1;
  endtask

  // Several slots expire at one tick while configuration writes stream in
  localparam int BURST_SLOTS = 6;

  task automatic test_expiry_burst();
    logic [31:0] keys[BURST_SLOTS];
    int          bases[BURST_SLOTS];
    logic        seen[BURST_SLOTS];
    real         last_ns;
    longint      first;
    longint      stalled;
    send_config(ADDR_LIMIT, 64'd0);
    send_config(ADDR_WORKERS, 64'd2);
    send_config(ADDR_BITMAP, 64'h20, 8'd3);
    for (int index = 0; index < BURST_SLOTS; index++) begin
      keys[index] = key_for_slot(7'(20 + index), 25'h3579);
      bases[index] = 40 + index;
      seen[index] = 1'b0;
      send_push(keys[index], 6'(index), 8'd3, bases[index]);
    end
    send_and_wait(last_ns);
    wait_until(rise_after(last_ns + 60.0) + 100.0);
    wait_ingress_idle();
    wait_cycles(4);
    strict = 1'b0;
    first = enqueued_beats + 1;
    send_config(ADDR_LIMIT, 64'd1);
    send_fillers(600);
    wait_ingress_idle();
    wait_egress_quiet(200);
    stalled = stalls_within(first, enqueued_beats);

    if (rx_packets.size() != BURST_SLOTS)
      fail($sformatf("expiry burst: %0d flushes, expected %0d", rx_packets.size(), BURST_SLOTS));
    foreach (rx_packets[packet]) begin
      int found;
      found = -1;
      for (int index = 0; index < BURST_SLOTS; index++)
        if (rx_packets[packet].beats[0][31:0] == keys[index]) found = index;
      if (found < 0 || seen[found]) begin
        fail($sformatf("expiry burst: unexpected packet %s", rx_packets[packet].describe()));
      end else begin
        seen[found] = 1'b1;
        check_flush(rx_packets[packet], keys[found], 1, 8'd3, 7'd5, bases[found], 0.0, 1.0e9, "expiry burst");
      end
    end
    if (stalled < 9 * BURST_SLOTS || stalled >= 18 * BURST_SLOTS + 9)
      fail($sformatf("expiry burst: s_axis_tready low %0d cycles for %0d flushes", stalled, BURST_SLOTS));
    $display("expiry burst: %0d flushes, s_axis_tready low %0d cycles", rx_packets.size(), stalled);
    rx_packets.delete();
    strict = 1'b1;
    send_config(ADDR_LIMIT, 64'd0);
  endtask

  // ----------------------------------------------------------------
  // Timeout-domain reset in each phase of the tick
  // ----------------------------------------------------------------

  task automatic test_reset_tick();
    logic [31:0] key;
    logic [31:0] busy_key;
    real phases[$];
    int  flushes;

    key = key_for_slot(7'd90, 25'h0F0F0);
    busy_key = key_for_slot(7'd91, 25'h0F0F0);

    // tmo_rst_n alone in mid-packet on both streams
    send_config(ADDR_LIMIT, 64'd0);
    send_config(ADDR_BITMAP, 64'h0000_0000_0000_0002, 8'd4);
    send_config(ADDR_BITMAP, 64'h8000_0000_0000_0001, 8'd6);
    wait_ingress_idle();
    ready_percent = 40;
    for (int index = 0; index < 6; index++) begin
      send_push(busy_key, 6'(index), 8'd6, 20 + index);
      expect_row(USER_RESULT, 64'h8000_0000_0000_0001, busy_key, 1, 6'(index), 8'd6, 20 + index);
    end
    while (accepted_beats < enqueued_beats - 30) @(posedge clk);
    while (rx_current == null || !ingress_in_packet) @(posedge clk);
    pulse_tmo_reset();
    @(posedge clk);
    wait_ingress_idle();
    ready_percent = 100;
    wait_expected(2000);
    @(posedge clk);
    begin
      longint offered;
      send_status();
      expect_status(6, 6, 0, 0, 0, 1, 0);
      offered = cycle;
      while (accepted_beats < enqueued_beats) @(posedge clk);
      if (cycle - offered > 2) fail("status read after tmo_rst_n not taken at once");
    end
    wait_expected(200);

    // slot one tick from expiry while the reset meets each phase of the tick
    send_config(ADDR_WORKERS, 64'd2);
    send_config(ADDR_LIMIT, 64'd1);
    wait_ingress_idle();
    for (int step = 0; step < 8; step++) phases.push_back(100.0 + 60.0 * step);
    phases.push_back(495.0);
    phases.push_back(500.0 + clk_period_ns / 2.0);
    phases.push_back(507.0);
    phases.push_back(750.0);
    for (int step = -6; step <= 30; step++) phases.push_back(1000.0 + step * clk_period_ns + clk_period_ns / 3.0);
    phases.push_back(1100.0);
    phases.push_back(1300.0);

    strict = 1'b0;
    flushes = 0;
    foreach (phases[index]) begin
      real origin_ns;
      real push_ns;
      real assert_ns;
      real release_ns;
      real earliest;
      real latest;
      int  base;
      base = 1 + (index % 100);

      origin_ns = rise_after($realtime);
      wait_until(origin_ns + 60.0);
      send_push(key, 6'd3, 8'd4, base);
      send_and_wait(push_ns);

      wait_until(origin_ns + phases[index]);
      assert_ns = $realtime;
      pulse_tmo_reset();
      release_ns = $realtime;
      @(posedge tmo_clk);
      #(0.01);

      // The tick at origin + 1000 counts only if it rose before the reset
      if (assert_ns < origin_ns + TICK_NS - TICK_LEAD_NS) earliest = rise_after(release_ns) - TICK_LEAD_NS;
      else earliest = origin_ns + TICK_NS - TICK_LEAD_NS;
      latest = rise_after(release_ns) + TICK_LAG_NS + FLUSH_BOUND_CYCLES * clk_period_ns;

      while (rx_packets.size() == 0 && $realtime < latest + 100.0) @(posedge clk);
      if (rx_packets.size() != 1) begin
        fail($sformatf("tick phase %0.1f ns: %0d egress packets, expected one flush", phases[index], rx_packets.size()));
      end else begin
        check_flush(rx_packets[0], key, 1, 8'd4, 7'd1, base, earliest, latest,
                    $sformatf("tick phase %0.1f ns", phases[index]));
        $display("tick phase %0.1f ns: flush %0.1f ns after the tick before the reset, %0.1f ns after the first tick after it",
                 phases[index], rx_packets[0].time_ns - (origin_ns + TICK_NS),
                 rx_packets[0].time_ns - rise_after(release_ns));
        flushes++;
      end
      rx_packets.delete();
    end

    strict = 1'b1;
    send_status();
    expect_status(6 + phases.size(), 6, 0, flushes, 0, 2, 1);
    wait_expected(500);
  endtask

  // ----------------------------------------------------------------
  // Core reset in mid-packet
  // ----------------------------------------------------------------

  // Rounds known to the bench, with the sum of the pushes' bases
  int round_count[logic [31:0]];
  int round_total[logic [31:0]];

  task automatic push_tracked(logic [31:0] key, logic [5:0] worker, logic [7:0] group, int base,
                              int workers, logic [63:0] bitmap);
    send_push(key, worker, group, base);
    if (!round_count.exists(key)) begin
      round_count[key] = 0;
      round_total[key] = 0;
    end
    round_count[key] = round_count[key] + 1;
    round_total[key] = round_total[key] + base;
    if (round_count[key] >= workers) begin
      expect_row(USER_RESULT, bitmap, key, round_count[key], worker, group, round_total[key]);
      round_count.delete(key);
      round_total.delete(key);
    end
  endtask

  // Random traffic of four keys with distinct slots, two workers, no timeouts
  task automatic random_traffic(int pushes, logic [63:0] bitmap);
    for (int index = 0; index < pushes; index++) begin
      logic [31:0] key;
      key = key_for_slot(7'(100 + $urandom_range(3)), 25'h155);
      push_tracked(key, 6'($urandom_range(63)), 8'd1, int'($urandom_range(40)), 2, bitmap);
    end
  endtask

  task automatic begin_traffic(logic [63:0] bitmap);
    round_count.delete();
    round_total.delete();
    send_config(ADDR_LIMIT, 64'd0);
    send_config(ADDR_WORKERS, 64'd2);
    send_config(ADDR_BITMAP, bitmap, 8'd1);
  endtask

  // After release: sweep, status, and a round that must start from nothing
  task automatic check_after_core_reset(string where, logic [31:0] key);
    check_sweep_and_first_access(where);
    send_config(ADDR_WORKERS, 64'd2);
    send_config(ADDR_BITMAP, 64'h0000_0001_0000_0010, 8'd1);
    send_push(key, 6'd7, 8'd1, 3);
    send_push(key, 6'd8, 8'd1, 4);
    expect_row(USER_RESULT, 64'h0000_0001_0000_0010, key, 2, 6'd8, 8'd1, 7);
    wait_ingress_idle();
    wait_expected(1000);
    send_status();
    expect_status(2, 1, 0, 0, 0, 2, 1000);
    wait_expected(300);
  endtask

  task automatic test_reset_core();
    logic [63:0] bitmap;
    logic [31:0] key;
    key = key_for_slot(7'd100, 25'h155);

    for (int round = 0; round < 9; round++) begin
      string where;
      int    waited;
      int    depth;
      int    kind;
      kind = round % 3;
      where = kind == 0 ? "rst_n in ingress packet" : kind == 1 ? "rst_n in egress packet" : "rst_n in both packets";
      bitmap = (64'd1 << $urandom_range(63)) | (64'd1 << $urandom_range(63)) | 64'h100;
      begin_traffic(bitmap);
      ready_percent = kind == 0 ? 100 : kind == 1 ? 30 : 70;
      random_traffic(4 + $urandom_range(12), bitmap);
      push_tracked(key, 6'd1, 8'd1, 5, 2, bitmap);
      push_tracked(key, 6'd2, 8'd1, 6, 2, bitmap);
      if (kind == 2) random_traffic(30, bitmap);
      depth = 1 + $urandom_range(6);

      waited = 0;
      if (kind == 0) begin
        while (ingress_queue.size() != 0) @(posedge clk);
        wait_cycles($urandom_range(100));
        send_push(key, 6'd0, 8'd1, 99);
        while (accepted_beats < enqueued_beats - 8 + depth) @(posedge clk);
      end else begin
        while (waited < 20000 && !(rx_current != null && rx_current.beats.size() >= depth
                                   && (kind == 1 || ingress_in_packet))) begin
          @(posedge clk);
          waited++;
        end
        if (waited >= 20000) fail({where, ": no cycle with a packet in mid-transfer"});
      end
      #(clk_period_ns / 4.0);
      $display("%s: %0d beats of the ingress packet and %0d of the egress packet taken", where,
               ingress_packet_beats, rx_current != null ? rx_current.beats.size() : 0);

      pulse_core_reset();
      abandon_expected();
      if (rx_current != null) fail({where, ": partial packet kept over reset"});
      ready_percent = 100;
      check_after_core_reset(where, key);
    end
  endtask

  // ----------------------------------------------------------------
  // Both resets, in either order, from a random start
  // ----------------------------------------------------------------

  task automatic test_reset_both();
    logic [31:0] key;
    key = key_for_slot(7'd77, 25'h321);

    for (int order = 0; order < 3; order++) begin
      logic [63:0] bitmap;
      real push_ns;
      real gap_ns;
      int  base;
      string where;
      where = $sformatf("both resets, order %0d", order);

      bitmap = (64'd1 << $urandom_range(63)) | 64'h4;
      begin_traffic(bitmap);
      ready_percent = 20 + $urandom_range(80);
      random_traffic(2 + $urandom_range(20), bitmap);
      wait_cycles($urandom_range(2000));

      gap_ns = real'($urandom_range(3000)) / 100.0;
      fork
        begin
          if (order == 1) #(gap_ns);
          pulse_core_reset();
        end
        begin
          if (order == 0) #(gap_ns);
          #(real'($urandom_range(999)) / 100.0);
          pulse_tmo_reset();
        end
      join
      abandon_expected();
      ready_percent = 100;
      check_sweep_and_first_access(where);

      // tick counter and slots start afresh
      base = 30 + order;
      send_config(ADDR_BITMAP, 64'h8, 8'd5);
      send_config(ADDR_WORKERS, 64'd2);
      send_config(ADDR_LIMIT, 64'd1);
      send_push(key, 6'd9, 8'd5, base);
      send_and_wait(push_ns);
      strict = 1'b0;
      begin
        real earliest;
        real latest;
        earliest = rise_after(push_ns - 60.0) - TICK_LEAD_NS;
        latest = rise_after(push_ns + 50.0) + TICK_LAG_NS + FLUSH_BOUND_CYCLES * clk_period_ns;
        while (rx_packets.size() == 0 && $realtime < latest + 100.0) @(posedge clk);
        if (rx_packets.size() != 1) fail({where, ": flush after the resets missing"});
        else check_flush(rx_packets[0], key, 1, 8'd5, 7'd3, base, earliest, latest, where);
        rx_packets.delete();
      end
      strict = 1'b1;
      send_config(ADDR_LIMIT, 64'd0);
      send_status();
      expect_status(1, 0, 0, 1, 0, 2, 0);
      wait_expected(300);
    end
  endtask

  // ----------------------------------------------------------------
  // Run selection
  // ----------------------------------------------------------------

  real watchdog_ns = 300000.0;

  initial begin
    #(watchdog_ns);
    fail($sformatf("watchdog expired: %0d of %0d ingress beats taken, s_axis_tready %b, %0d egress packets, %0d expected",
                   accepted_beats, enqueued_beats, s_axis_tready, rx_total, expected.size()));
    finish_bench();
  end

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    $display("test %s, clk period %0.3f ns, LANES %0d", test, clk_period_ns, LANES);
    power_on();

    case (test)
      "workload": begin
        run_file(test);
        check_rates(test);
        check_egress_busy(test);
        if (window_rate.exists(0)) begin
          $display("FIGURE ingress_beats_per_kcycle %0d", window_rate[0]);
          $display("FIGURE lanes %0d", LANES);
          $display("FIGURE steady_from_ns %0d", longint'(window_from_ns[0]));
          $display("FIGURE steady_to_ns %0d", longint'(window_to_ns[0]));
        end
      end
      "rates": begin
        run_file(test);
        check_rates(test);
        check_egress_busy(test);
      end
      "hot": begin
        run_file(test);
        check_rates(test);
      end
      "specials", "malformed", "ordering", "mixed": begin
        run_file(test);
        if (window_rate.num() != 0) check_rates(test);
      end
      "timeout": test_timeout();
      "reset_core": test_reset_core();
      "reset_tick": test_reset_tick();
      "reset_both": test_reset_both();
      default: fail({"unknown test ", test});
    endcase

    wait_ingress_idle();
    wait_egress_quiet(32);
    if (expected.size() != 0) fail($sformatf("%0d expected packets left over", expected.size()));
    if (rx_packets.size() != 0) fail($sformatf("%0d unchecked egress packets", rx_packets.size()));
    $display("%0d egress packets checked, %0d ingress beats, %0d cycles", matched, accepted_beats, cycle);
    $display("FIGURE cycles %0d", cycle);
    finish_bench();
  end

endmodule
