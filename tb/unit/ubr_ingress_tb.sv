// Unit testbench of the ingress: framing, malformed input, hold and resume, credits.
`timescale 1ns / 1ps

module ubr_ingress_tb;

  import ubr_pkg::*;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.255 clk = ~clk;

  // DUT
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [47:0] s_axis_tdata = '0;
  logic [7:0]  s_axis_tuser = '0;
  logic        s_axis_tlast = 1'b0;
  logic        resume = 1'b0;
  logic        credit_ok = 1'b1;
  logic        bt_valid;
  logic [1:0]  bt_type;
  logic [7:0]  bt_idx;
  logic [47:0] bt_data;
  logic [3:0]  bt_node;
  logic        bt_first_sym;
  logic        bt_last_sym;
  logic        bt_last;
  logic        bt_cut;
  logic        ev_abort;
  logic        ev_format;

  ubr_ingress dut (.*);

  // STIMULUS
  typedef struct packed {
    logic [7:0]  tuser;
    logic        tlast;
    logic [47:0] tdata;
  } beat_t;

  typedef enum int {
    MOD_NONE,
    MOD_EARLY_TLAST,                    // tlast on beat at, which ends the symbol
    MOD_MISSING_TLAST,                  // no tlast on beat 239, extra beats follow up to a tlast
    MOD_TUSER_CHANGE,                   // TUSER changes from beat at, tlast still on 239
    MOD_BIT7                            // TUSER bit 7 set on every beat
  } mod_t;

  beat_t source_queue [$];
  int    symbols_queued = 0;

  function automatic logic [7:0] make_tuser(input logic [1:0] sym_type, input logic [3:0] node,
                                            input logic last_sym);
    return {1'b0, last_sym, sym_type, node};
  endfunction

  task automatic push_symbol(input logic [1:0] sym_type, input logic [3:0] node, input logic last_sym,
                             input mod_t modifier = MOD_NONE, input int at = 0);
    logic [7:0] tuser;
    beat_t      beat;
    int         length;

    tuser = make_tuser(sym_type, node, last_sym);
    if (modifier == MOD_BIT7) begin
      tuser[7] = 1'b1;
    end
    length = (modifier == MOD_EARLY_TLAST) ? at + 1 : BEATS;
    for (int j = 0; j < length; j++) begin
      beat.tuser = tuser;
      if (modifier == MOD_TUSER_CHANGE && j >= at) begin
        beat.tuser = tuser ^ 8'h44;
      end
      beat.tlast = (j == length - 1) && modifier != MOD_MISSING_TLAST;
      beat.tdata = 48'({$urandom, $urandom});
      source_queue.push_back(beat);
    end
    if (modifier == MOD_MISSING_TLAST) begin
      for (int j = 0; j < at; j++) begin
        beat.tuser = tuser;
        beat.tlast = j == at - 1;
        beat.tdata = 48'({$urandom, $urandom});
        source_queue.push_back(beat);
      end
    end
    symbols_queued++;
  endtask

  task automatic push_burst(input logic [3:0] node, input int payloads);
    push_symbol(TYPE_PROBE_A, node, 1'b0);
    push_symbol(TYPE_PROBE_B, node, 1'b0);
    for (int n = 0; n < payloads; n++) begin
      push_symbol(TYPE_PAYLOAD, node, n == payloads - 1);
    end
  endtask

  // REFERENCE MODEL
  // Framing as the specification's Malformed input section states it, one accepted beat at a time.
  typedef enum int {EXP_IDLE, EXP_B, EXP_FIRST, EXP_PAYLOAD, EXP_DROP} expect_t;

  expect_t    m_expect;
  int         m_pos;
  logic       m_skip;
  logic [7:0] m_sym;
  logic       m_first;
  logic [3:0] m_node;
  logic       m_hold;

  typedef struct packed {
    logic        valid;
    logic [1:0]  sym_type;
    logic [7:0]  idx;
    logic [47:0] data;
    logic [3:0]  node;
    logic        first_sym;
    logic        last_sym;
    logic        last;
    logic        cut;
    logic        aborted;
    logic        format;
  } out_t;

  out_t  expected;
  logic  expected_tready;
  int    format_debt = 0;               // format events not yet seen as ev_format pulses

  // Coverage of the cases
  int n_good_symbols = 0;
  int n_errors_start = 0;
  int n_errors_mid = 0;
  int n_cuts = 0;
  int n_old_burst_ends = 0;
  int n_dropped = 0;
  int n_holds = 0;
  int n_credit_stalls = 0;
  int n_beats = 0;
  int n_resets = 0;
  int n_double_events = 0;

  function automatic void model_reset();
    m_expect = EXP_IDLE;
    m_pos = 0;
    m_skip = 1'b0;
    m_sym = '0;
    m_first = 1'b0;
    m_node = '0;
    m_hold = 1'b0;
    format_debt = 0;
  endfunction

  function automatic out_t model_beat(input beat_t beat);
    out_t       result;
    logic [1:0] start_type;
    logic       bad;

    result = '0;
    n_beats++;
    if (m_skip) begin
      n_dropped++;
      m_skip = !beat.tlast;
      return result;
    end

    if (m_pos == 0) begin
      start_type = beat.tuser[5:4];
      if (m_expect == EXP_DROP && start_type != TYPE_PROBE_A) begin
        n_dropped++;
        m_skip = !beat.tlast;
        return result;
      end
      // A probe A ends a burst that waits for payload, whatever its own checks give
      if (start_type == TYPE_PROBE_A && m_expect inside {EXP_FIRST, EXP_PAYLOAD}) begin
        n_old_burst_ends++;
        result.format = 1'b1;
        format_debt++;
      end
      bad = beat.tlast || beat.tuser[7] || start_type == TYPE_RESERVED;
      if (start_type == TYPE_PROBE_B && m_expect != EXP_B) bad = 1'b1;
      if (start_type == TYPE_PAYLOAD && !(m_expect inside {EXP_FIRST, EXP_PAYLOAD})) bad = 1'b1;
      if (start_type != TYPE_PROBE_A && beat.tuser[3:0] != m_node) bad = 1'b1;
      if (bad) begin
        n_errors_start++;
        if (result.format) n_double_events++;
        result.aborted = 1'b1;
        result.format = 1'b1;
        format_debt++;
        m_expect = EXP_DROP;
        m_skip = !beat.tlast;
        return result;
      end
      m_first = m_expect == EXP_FIRST;
      if (start_type == TYPE_PROBE_A) begin
        m_node = beat.tuser[3:0];
        m_expect = EXP_IDLE;
      end
      m_sym = beat.tuser;
    end else begin
      bad = beat.tuser != m_sym || beat.tlast != (m_pos == BEATS - 1);
      if (bad) begin
        n_errors_mid++;
        result.aborted = 1'b1;
        result.format = 1'b1;
        format_debt++;
        if (m_sym[5:4] == TYPE_PAYLOAD) begin
          n_cuts++;
          result.valid = 1'b1;
          result.last = 1'b1;
          result.cut = 1'b1;
        end
        m_skip = !(beat.tlast || m_pos == BEATS - 1);
        m_expect = EXP_DROP;
      end else begin
        result.valid = 1'b1;
      end
    end

    result.valid = result.valid || (m_pos == 0);
    result.sym_type = m_sym[5:4];
    result.idx = 8'(m_pos);
    result.data = beat.tdata;
    result.node = m_node;
    result.first_sym = m_sym[5:4] == TYPE_PAYLOAD && m_first;
    result.last_sym = m_sym[5:4] == TYPE_PAYLOAD && m_sym[6];
    if (result.aborted) begin
      m_pos = 0;
    end else if (m_pos == BEATS - 1) begin
      result.last = 1'b1;
      n_good_symbols++;
      m_pos = 0;
      case (m_sym[5:4])
        TYPE_PROBE_A: m_expect = EXP_B;
        TYPE_PROBE_B: m_expect = EXP_FIRST;
        default:      m_expect = m_sym[6] ? EXP_IDLE : EXP_PAYLOAD;
      endcase
      if (m_sym[5:4] != TYPE_PAYLOAD) begin
        m_hold = 1'b1;
        n_holds++;
      end
    end else begin
      m_pos++;
    end
    return result;
  endfunction

  // Whether the next accepted beat could be a forwarded payload beat
  function automatic logic model_payload_next();
    if (m_skip) return 1'b0;
    if (m_pos != 0) return m_sym[5:4] == TYPE_PAYLOAD;
    return m_expect inside {EXP_FIRST, EXP_PAYLOAD};
  endfunction

  // CHECKER AND DRIVERS
  int   errors = 0;
  int   cycle = 0;
  int   idle_cycles = 0;
  int   resume_delay = -1;
  int   credit_percent = 100;
  int   valid_percent = 100;
  int   reset_left = 4;                  // edges left with rst_n low, the last one releases it
  logic reset_flush = 1'b0;             // empty the source when the reset starts

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  always @(posedge clk) begin
    out_t  next;
    beat_t beat;
    logic  handshake;

    cycle++;

    // Outputs of the cycle that ends now, against the prediction made one edge earlier
    if (s_axis_tready !== expected_tready) begin
      fail($sformatf("tready %b, expected %b", s_axis_tready, expected_tready));
    end
    if (bt_valid !== expected.valid) begin
      fail($sformatf("bt_valid %b, expected %b", bt_valid, expected.valid));
    end else if (bt_valid) begin
      if (bt_type !== expected.sym_type || bt_idx !== expected.idx || bt_data !== expected.data
          || bt_node !== expected.node || bt_first_sym !== expected.first_sym
          || bt_last_sym !== expected.last_sym || bt_last !== expected.last
          || bt_cut !== expected.cut) begin
        fail($sformatf("beat type %0d idx %0d node %0d first %b lastsym %b last %b cut %b, expected %0d %0d %0d %b %b %b %b",
                       bt_type, bt_idx, bt_node, bt_first_sym, bt_last_sym, bt_last, bt_cut,
                       expected.sym_type, expected.idx, expected.node, expected.first_sym,
                       expected.last_sym, expected.last, expected.cut));
      end
    end
    if (ev_abort !== expected.aborted || ev_format !== expected.format) begin
      fail($sformatf("ev_abort %b ev_format %b, expected %b %b", ev_abort, ev_format,
                     expected.aborted, expected.format));
    end

    // Model step for the beat accepted in this cycle
    handshake = s_axis_tvalid && s_axis_tready;
    next = '0;
    if (handshake) begin
      beat = source_queue.pop_front();
      if (beat.tuser !== s_axis_tuser || beat.tlast !== s_axis_tlast || beat.tdata !== s_axis_tdata) begin
        fail("source queue out of step");
      end
      idle_cycles = 0;
    end else begin
      idle_cycles++;
    end

    if (reset_left > 0) begin
      // The DUT drops whatever it took at this edge, and its outputs stay low one cycle
      // after the release.
      if (reset_flush) begin
        source_queue.delete();
        reset_flush = 1'b0;
      end
      rst_n <= reset_left == 1;
      reset_left--;
      model_reset();
      resume_delay = -1;
      expected <= '0;
      expected_tready <= 1'b0;
    end else begin
      if (handshake) begin
        next = model_beat(beat);
      end
      // One ev_format pulse a cycle, a second event of the same beat follows a cycle later
      next.format = format_debt > 0;
      if (format_debt > 0) format_debt--;
      if (resume) begin
        m_hold = 1'b0;
      end
      if (!m_hold && !credit_ok && model_payload_next()) begin
        n_credit_stalls++;
      end
      expected <= next;
      expected_tready <= !m_hold && (credit_ok || !model_payload_next());
    end

    // Resume some cycles after a good probe leaves the ingress, as the sequencer would
    resume <= 1'b0;
    if (bt_valid && bt_last && bt_type != TYPE_PAYLOAD && reset_left == 0) begin
      resume_delay = $urandom_range(0, 16);
    end
    if (resume_delay == 0) begin
      resume <= 1'b1;
      resume_delay = -1;
    end else if (resume_delay > 0) begin
      resume_delay--;
    end

    // Credits and source, which holds a beat until it is taken
    credit_ok <= $urandom_range(0, 99) < credit_percent;
    if (!(s_axis_tvalid && !s_axis_tready) || reset_left > 0) begin
      if (source_queue.size() != 0 && reset_left == 0 && $urandom_range(0, 99) < valid_percent) begin
        beat = source_queue[0];
        s_axis_tvalid <= 1'b1;
        s_axis_tuser <= beat.tuser;
        s_axis_tlast <= beat.tlast;
        s_axis_tdata <= beat.tdata;
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end
  end

  // Scenario steps run on the falling edge, away from the checker
  task automatic drain();
    int guard;
    guard = 0;
    while (source_queue.size() != 0 && guard < 200000) begin
      @(negedge clk);
      guard++;
    end
    repeat (40) @(negedge clk);
  endtask

  // SCENARIOS
  initial begin
    model_reset();
    expected = '0;
    expected_tready = 1'b0;
    repeat (6) @(negedge clk);

    // Good bursts at full rate
    push_burst(4'd3, 2);
    push_burst(4'd7, 1);
    drain();

    // Good bursts with gaps and back-pressure
    credit_percent = 60;
    valid_percent = 80;
    push_burst(4'd1, 3);
    push_burst(4'd15, 2);
    drain();
    credit_percent = 100;
    valid_percent = 100;

    // Malformed probe A: early tlast mid-symbol, then junk until the next probe A
    push_symbol(TYPE_PROBE_A, 4'd2, 1'b0, MOD_EARLY_TLAST, 100);
    push_symbol(TYPE_PROBE_B, 4'd2, 1'b0);
    push_symbol(TYPE_PAYLOAD, 4'd2, 1'b1);
    push_burst(4'd2, 1);

    // Probe A with tlast on beat 0, probe A with a TUSER change, probe A with bit 7
    push_symbol(TYPE_PROBE_A, 4'd4, 1'b0, MOD_EARLY_TLAST, 0);
    push_symbol(TYPE_PROBE_A, 4'd4, 1'b0, MOD_TUSER_CHANGE, 17);
    push_symbol(TYPE_PROBE_A, 4'd4, 1'b0, MOD_BIT7);
    push_burst(4'd4, 1);

    // Malformed probe B: missing tlast with extra beats, wrong node, TUSER change
    push_symbol(TYPE_PROBE_A, 4'd5, 1'b0);
    push_symbol(TYPE_PROBE_B, 4'd5, 1'b0, MOD_MISSING_TLAST, 10);
    push_symbol(TYPE_PAYLOAD, 4'd5, 1'b1);
    push_symbol(TYPE_PROBE_A, 4'd5, 1'b0);
    push_symbol(TYPE_PROBE_B, 4'd6, 1'b0);
    push_symbol(TYPE_PROBE_A, 4'd5, 1'b0);
    push_symbol(TYPE_PROBE_B, 4'd5, 1'b0, MOD_TUSER_CHANGE, 239);
    push_burst(4'd5, 1);
    drain();

    // Malformed payload: TUSER change mid-symbol, early tlast on beat 1, missing tlast,
    // wrong node on beat 0, bit 7, and tlast on beat 238
    push_burst(4'd8, 0);
    push_symbol(TYPE_PAYLOAD, 4'd8, 1'b0);
    push_symbol(TYPE_PAYLOAD, 4'd8, 1'b0, MOD_TUSER_CHANGE, 50);
    push_symbol(TYPE_PAYLOAD, 4'd8, 1'b1);
    push_burst(4'd8, 0);
    push_symbol(TYPE_PAYLOAD, 4'd8, 1'b0, MOD_EARLY_TLAST, 1);
    push_burst(4'd9, 0);
    push_symbol(TYPE_PAYLOAD, 4'd9, 1'b1, MOD_MISSING_TLAST, 5);
    push_burst(4'd10, 0);
    push_symbol(TYPE_PAYLOAD, 4'd10, 1'b0);
    push_symbol(TYPE_PAYLOAD, 4'd11, 1'b0);
    push_burst(4'd10, 0);
    push_symbol(TYPE_PAYLOAD, 4'd10, 1'b0, MOD_BIT7);
    push_burst(4'd12, 0);
    push_symbol(TYPE_PAYLOAD, 4'd12, 1'b1, MOD_EARLY_TLAST, 238);
    drain();

    // Order: probe B, payload and reserved types with no burst open, payload after probe A,
    // probe A twice, probe B twice
    push_symbol(TYPE_PROBE_B, 4'd0, 1'b0);
    push_symbol(TYPE_PAYLOAD, 4'd0, 1'b0);
    push_symbol(TYPE_RESERVED, 4'd0, 1'b0);
    push_symbol(TYPE_PROBE_A, 4'd0, 1'b0);
    push_symbol(TYPE_PAYLOAD, 4'd0, 1'b1);
    push_burst(4'd0, 1);
    push_symbol(TYPE_PROBE_A, 4'd1, 1'b0);
    push_symbol(TYPE_PROBE_A, 4'd1, 1'b0);
    push_symbol(TYPE_PROBE_B, 4'd1, 1'b0);
    push_symbol(TYPE_PAYLOAD, 4'd1, 1'b1);
    push_burst(4'd1, 1);
    push_symbol(TYPE_RESERVED, 4'd1, 1'b0);
    push_burst(4'd1, 1);
    push_burst(4'd2, 0);
    push_symbol(TYPE_PROBE_B, 4'd2, 1'b0);
    push_burst(4'd2, 1);
    drain();

    // A new probe A where the old burst waits for probe B, the first payload or a later one
    push_symbol(TYPE_PROBE_A, 4'd13, 1'b0);
    push_burst(4'd14, 0);
    push_burst(4'd13, 1);
    push_symbol(TYPE_PROBE_A, 4'd2, 1'b0);
    push_symbol(TYPE_PROBE_B, 4'd2, 1'b0);
    push_symbol(TYPE_PAYLOAD, 4'd2, 1'b0);
    push_burst(4'd3, 2);

    // A probe A that is bad on beat 0 where the old burst waits for payload counts twice, and
    // a second bad one right behind it meets the deferred event
    push_burst(4'd6, 0);
    push_symbol(TYPE_PROBE_A, 4'd6, 1'b0, MOD_EARLY_TLAST, 0);
    push_burst(4'd6, 1);
    push_burst(4'd6, 0);
    push_symbol(TYPE_PROBE_A, 4'd6, 1'b0, MOD_EARLY_TLAST, 0);
    push_symbol(TYPE_PROBE_A, 4'd6, 1'b0, MOD_EARLY_TLAST, 0);
    push_symbol(TYPE_PROBE_A, 4'd6, 1'b0, MOD_BIT7);
    push_burst(4'd6, 1);
    drain();

    // Random mix under back-pressure
    credit_percent = 50;
    valid_percent = 70;
    for (int n = 0; n < 40; n++) begin
      logic [1:0] sym_type;
      logic [3:0] node;
      mod_t       modifier;
      int         at;
      sym_type = 2'($urandom_range(0, 3));
      node = 4'($urandom_range(0, 2));
      modifier = ($urandom_range(0, 3) == 0) ? mod_t'($urandom_range(1, 4)) : MOD_NONE;
      at = $urandom_range(0, 239);
      if (sym_type == TYPE_PROBE_A && $urandom_range(0, 1) == 0) begin
        push_burst(node, $urandom_range(0, 2));
      end else begin
        push_symbol(sym_type, node, 1'($urandom_range(0, 1)), modifier, at);
      end
    end
    drain();

    // Reset in the middle of a payload symbol, then a clean burst
    credit_percent = 100;
    valid_percent = 100;
    push_burst(4'd9, 2);
    repeat (900) @(negedge clk);
    reset_flush = 1'b1;
    reset_left = 3;
    n_resets++;
    repeat (5) @(negedge clk);
    push_burst(4'd9, 1);
    drain();

    // SUMMARY
    $display("beats %0d, good symbols %0d, start errors %0d, mid errors %0d, cuts %0d",
             n_beats, n_good_symbols, n_errors_start, n_errors_mid, n_cuts);
    $display("old bursts ended %0d, dropped beats %0d, holds %0d, credit stalls %0d, resets %0d, double events %0d",
             n_old_burst_ends, n_dropped, n_holds, n_credit_stalls, n_resets, n_double_events);
    if (n_good_symbols == 0 || n_errors_start == 0 || n_errors_mid == 0 || n_cuts == 0
        || n_old_burst_ends == 0 || n_dropped == 0 || n_holds == 0 || n_credit_stalls == 0
        || n_resets == 0 || n_double_events == 0) begin
      fail("a case was not exercised");
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (idle_cycles > 2000 || cycle > 400000) begin
      $display("watchdog: idle %0d cycles, cycle %0d, queue %0d", idle_cycles, cycle, source_queue.size());
      $display("UNIT FAIL (watchdog)");
      $finish;
    end
  end

endmodule
