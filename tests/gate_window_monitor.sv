// Holds the gated clocks of ubr to their windows.
module gate_window_monitor
  import ubr_pkg::*;
#(
  parameter int LANES = 2,
  parameter int PROBE_DEPTH = 5,
  parameter int VEC_ROWS = 9,
  parameter int ROT_STAGES = 5,
  parameter int SLOPE_GATES = 1,
  parameter string SLOPE_GATE_NAMES [SLOPE_GATES] = '{default: "slope"}
) (
  input logic             rx_clk,
  input logic             rx_rst_q_n,
  input logic             scan_en,
  input logic             bt_valid,
  input logic [1:0]       bt_type,
  input logic [7:0]       bt_idx,
  input logic             bt_last,
  input logic             bt_last_sym,
  input logic             bt_cut,
  input logic             ev_abort,
  input logic             upd_done,
  input logic             resume,
  input logic             upd_clk,
  input logic [LANES-1:0] lane_clk,

  // PROBE AND SLOPE GATES
  input logic             est_valid,
  input logic             est_type_b,
  input logic [7:0]       est_idx,
  input logic             c_done,
  input logic             ps_valid,
  input logic             ss_valid,
  input logic             probe_clk,
  input logic [SLOPE_GATES-1:0] slope_clk,

  // IN FLIGHT AT A CLOSE
  input logic             probe_valid [1:PROBE_DEPTH],
  input logic             vec_valid [VEC_ROWS],
  input logic             vec_out_valid,
  input logic             kind_c [LAT_VEC],
  input logic             kind_r [LAT_VEC],
  input logic             kind_s [LAT_VEC],
  input logic             kind_final [LAT_VEC],
  input logic             rot_valid,
  input logic             rot_even_valid [ROT_STAGES+1],
  input logic             rot_odd_valid [ROT_STAGES+1],
  input logic             rot_odd_out_valid,
  input logic             hp_valid,
  input logic             r_pending,
  input logic             s_pending,
  input logic             phi_valid,
  input logic             toff_valid,
  input logic             post_early,
  input logic             post_valid,

  // OUTPUT BUFFER
  input logic [LANES-1:0]        z_valid,
  input logic                    m_axis_tvalid,
  input logic                    m_axis_tready,
  input logic [EGRESS_DEPTH-2:0] entry_clk,

  // WRITE ROWS
  input logic             ls_req,
  input logic             ls_we,
  input logic             lss_write_clk,
  input logic             pr_req,
  input logic             pr_we,
  input logic             cf_req,
  input logic             bcoef_write_clk,
  input logic             nt_wr_req,
  input logic [7:0]       nt_wr_word,
  input logic             win_req,
  input logic             win_we,
  input logic [7:0]       win_word,
  input logic             win_ack,
  input logic [3:0]       pair_write_clk,

  // PARAMETER SETS
  input logic             cmd_write,
  input logic [13:0]      cmd_addr,
  input logic [31:0]      cmd_wdata,
  input logic             cmd_ack,
  input logic             applied_clk,
  input logic             take_set,
  input logic             in_use_clk
);

  localparam int SHOWN = 10;
  localparam int UPDATE_TAIL = 2;
  localparam int UPDATE_DROP_TAIL = LAT_PROBE_B + LAT_SLOPE_ROT + 4;   // burst ended before its update
  localparam int LANE_TAIL = LAT_LANE + 4;

  typedef enum logic [1:0] {CLOSED, OPEN, TAIL} phase_t;

  // SAMPLED EVENTS
  logic probe_a_end;
  logic probe_a_start;
  logic payload_beat;
  logic burst_end;
  logic cut_end;

  assign probe_a_end = bt_valid && bt_type == TYPE_PROBE_A && bt_last;
  assign probe_a_start = bt_valid && bt_type == TYPE_PROBE_A && bt_idx == 8'd0;
  assign payload_beat = bt_valid && bt_type == TYPE_PAYLOAD;
  assign burst_end = payload_beat && bt_last && bt_last_sym && !bt_cut;
  assign cut_end = payload_beat && bt_last && bt_cut;

  // COUNTS
  longint cycle = 0;
  int     errors = 0;
  longint run_cycles [2] = '{default: 0};      // update, lanes
  longint stop_cycles [2] = '{default: 0};
  int     update_opened = 0, update_done_closes = 0, update_abort_closes = 0, update_probe_a_closes = 0;
  int     update_reset_closes = 0;
  int     lane_opened = 0, lane_last_closes = 0, lane_cut_closes = 0, lane_abort_closes = 0;
  int     lane_probe_a_closes = 0, lane_reset_closes = 0;
  int     aborts = 0, resets = 0;
  longint reset_cycles = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= SHOWN)
      $error("gate window: %s at %0t, rx cycle %0d", text, $realtime, cycle);
  endfunction

  // GATED CLOCK EDGES
  // Gate 0 is the update gate, gate 1 + j the gate of lane j.
  int edges [LANES + 1] = '{default: 0};

  always @(posedge upd_clk)
    edges[0]++;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_edges
    always @(posedge lane_clk[lane])
      edges[1 + lane]++;
  end

  // WINDOWS
  // Each rising edge of rx_clk samples the events of the cycle that it ends and sets what the
  // gate enable must be in that cycle. The gated clock shows that enable at the same edge, so
  // it is read at the falling edge that follows.
  phase_t update_phase = CLOSED;
  phase_t lane_phase = CLOSED;
  int     update_count = 0;
  int     lane_count = 0;
  bit     resume_due = 1'b0;
  bit     armed = 1'b0;
  bit     in_reset = 1'b0;
  bit     checking = 1'b0;
  bit     want_run [2] = '{1'b0, 1'b0};

  task automatic start_update_tail(int length);
    update_phase = TAIL;
    update_count = length;
  endtask

  task automatic start_lane_tail();
    lane_phase = TAIL;
    lane_count = LANE_TAIL;
  endtask

  always @(posedge rx_clk) begin
    cycle++;
    checking = armed;

    // RESET
    if (rx_rst_q_n === 1'b0) begin
      if (!in_reset)
        resets++;
      if (update_phase != CLOSED)
        update_reset_closes++;
      if (lane_phase != CLOSED)
        lane_reset_closes++;
      in_reset = 1'b1;
      armed = 1'b1;
      update_phase = CLOSED;
      lane_phase = CLOSED;
      resume_due = 1'b0;
      want_run = '{1'b1, 1'b1};
      reset_cycles++;
    end else if (armed && $isunknown({rx_rst_q_n, scan_en, bt_valid, bt_type, bt_idx, bt_last, bt_last_sym,
                                      bt_cut, ev_abort, upd_done, resume})) begin
      fail("sequencing signal unknown");
      checking = 1'b0;
    end else if (armed) begin
      in_reset = 1'b0;
      if (ev_abort)
        aborts++;

      // UPDATE GATE
      // The cycle of probe A's last beat is still outside the window.
      want_run[0] = update_phase != CLOSED;

      if (upd_done) begin
        if (update_phase == OPEN)
          update_done_closes++;
        start_update_tail(UPDATE_TAIL);
      end else if (probe_a_end) begin
        update_opened++;
        update_phase = OPEN;
      end else if (update_phase == OPEN && ev_abort) begin
        update_abort_closes++;
        start_update_tail(UPDATE_DROP_TAIL);
      end else if (update_phase == OPEN && probe_a_start) begin
        update_probe_a_closes++;
        start_update_tail(UPDATE_DROP_TAIL);
      end else if (update_phase == TAIL) begin
        update_count--;
        if (update_count == 0)
          update_phase = CLOSED;
      end

      // LANE GATES
      if (resume && resume_due) begin
        lane_opened++;
        lane_phase = OPEN;
      end

      want_run[1] = lane_phase != CLOSED;

      if (lane_phase == OPEN) begin
        if (burst_end) begin
          lane_last_closes++;
          start_lane_tail();
        end else if (cut_end) begin
          lane_cut_closes++;
          start_lane_tail();
        end else if (ev_abort) begin
          lane_abort_closes++;
          start_lane_tail();
        end else if (probe_a_start) begin
          lane_probe_a_closes++;
          start_lane_tail();
        end
      end else if (lane_phase == TAIL) begin
        lane_count--;
        if (lane_count == 0)
          lane_phase = CLOSED;
      end

      if (upd_done)
        resume_due = 1'b1;
      else if (resume)
        resume_due = 1'b0;

      if (scan_en)
        want_run = '{1'b1, 1'b1};
    end
  end

  // CHECKS
  int seen [LANES + 1] = '{default: 0};

  function automatic void check_gate(int gate);
    int kind;
    int count;
    string name;
    kind = gate == 0 ? 0 : 1;
    count = edges[gate] - seen[gate];
    name = gate == 0 ? "update" : $sformatf("lane %0d", gate - 1);
    if (count > 1)
      fail($sformatf("%s clock ran %0d times in one cycle", name, count));
    if (want_run[kind]) begin
      run_cycles[kind]++;
      if (count == 0)
        fail($sformatf("%s clock stopped inside its window", name));
    end else begin
      stop_cycles[kind]++;
      if (count != 0)
        fail($sformatf("%s clock ran outside its window", name));
    end
  endfunction

  always @(negedge rx_clk) begin
    if (checking) begin
      if ($isunknown({upd_clk, lane_clk}))
        fail("gated clock unknown");
      for (int gate = 0; gate <= LANES; gate++)
        check_gate(gate);
    end
    for (int gate = 0; gate <= LANES; gate++)
      seen[gate] = edges[gate];
  end

  // SUMMARY
  function automatic void report(string kind, int count);
    if (count == 0)
      $display("gate window: never seen: %s", kind);
    else
      $display("gate window: seen %0d: %s", count, kind);
  endfunction

  // PHASE AND REGISTER GATES
  localparam int ENTRIES = EGRESS_DEPTH - 1;          // the output register is the last place
  localparam int PAIRS = 4;
  localparam int PROBE_TAIL = 6;
  localparam int SLOPE_TAIL = LAT_VEC + 3;
  localparam logic [12:0] REG_CTRL = 13'd1;

  // Clock numbers
  localparam int PROBE = 0;
  localparam int FIRST_SLOPE = 1;
  localparam int FIRST_ENTRY = FIRST_SLOPE + SLOPE_GATES;
  localparam int LSS_WRITE = FIRST_ENTRY + ENTRIES;
  localparam int BCOEF_WRITE = LSS_WRITE + 1;
  localparam int FIRST_PAIR = BCOEF_WRITE + 1;
  localparam int APPLIED = FIRST_PAIR + PAIRS;
  localparam int IN_USE = APPLIED + 1;
  localparam int CLOCKS = IN_USE + 1;

  // Kinds, as counted and reported
  localparam int KINDS = 8;
  localparam int SLOPE_KIND = 1;
  localparam int ENTRY_KIND = 2;
  localparam int PAIR_KIND = 5;
  localparam string KIND_NAME [KINDS] = '{"probe", "slope", "output-buffer entry", "u_lss write",
                                          "u_bcoef write", "node-table write", "applied set", "set in use"};

  function automatic int kind_of(int clock);
    if (clock == PROBE)
      return PROBE;
    if (clock < FIRST_ENTRY)
      return SLOPE_KIND;
    if (clock < LSS_WRITE)
      return ENTRY_KIND;
    if (clock < FIRST_PAIR)
      return ENTRY_KIND + 1 + clock - LSS_WRITE;
    if (clock < APPLIED)
      return PAIR_KIND;
    return PAIR_KIND + 1 + clock - APPLIED;
  endfunction

  function automatic string clock_name(int clock);
    if (clock >= FIRST_SLOPE && clock < FIRST_ENTRY)
      return SLOPE_GATE_NAMES[clock - FIRST_SLOPE];
    if (clock >= FIRST_ENTRY && clock < LSS_WRITE)
      return $sformatf("output-buffer entry %0d", clock - FIRST_ENTRY);
    if (clock >= FIRST_PAIR && clock < APPLIED)
      return $sformatf("node-table pair %0d write", clock - FIRST_PAIR);
    return KIND_NAME[kind_of(clock)];
  endfunction

  // A window write to a node-table pair and a CTRL write with APPLY show only by their
  // acknowledge in the next cycle, so these gates are judged one cycle late.
  function automatic bit judged_late(int clock);
    return clock >= FIRST_PAIR && clock <= APPLIED;
  endfunction

  // PHASE AND REGISTER GATE EDGES
  int gated_edges [CLOCKS] = '{default: 0};

  always @(posedge probe_clk)
    gated_edges[PROBE]++;

  for (genvar gate = 0; gate < SLOPE_GATES; gate++) begin : g_slope_edges
    always @(posedge slope_clk[gate])
      gated_edges[FIRST_SLOPE + gate]++;
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry_edges
    always @(posedge entry_clk[entry])
      gated_edges[FIRST_ENTRY + entry]++;
  end

  always @(posedge lss_write_clk)
    gated_edges[LSS_WRITE]++;

  always @(posedge bcoef_write_clk)
    gated_edges[BCOEF_WRITE]++;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair_edges
    always @(posedge pair_write_clk[pair])
      gated_edges[FIRST_PAIR + pair]++;
  end

  always @(posedge applied_clk)
    gated_edges[APPLIED]++;

  always @(posedge in_use_clk)
    gated_edges[IN_USE]++;

  // PHASE AND REGISTER GATE COUNTS
  longint gate_run [KINDS] = '{default: 0};
  longint gate_stop [KINDS] = '{default: 0};
  longint gate_edge_count [KINDS] = '{default: 0};
  int     gate_opened [KINDS] = '{default: 0};
  int     excused_edges = 0;
  int     probe_a_opens = 0, probe_b_opens = 0, probe_tail_closes = 0, probe_reset_closes = 0;
  int     slope_opens = 0, slope_tail_closes = 0, slope_reset_closes = 0;
  int     slope_b_estimates = 0, slope_first_estimates = 0, slope_c_done = 0, slope_ps_valid = 0;
  int     slope_ss_valid = 0;
  int     probe_quiet = 0, slope_quiet = 0;
  int     entry_writes [ENTRIES] = '{default: 0};
  int     lss_writes = 0, bcoef_probe_writes = 0, bcoef_update_writes = 0;
  int     pair_update_writes [PAIRS] = '{default: 0};
  int     pair_window_writes [PAIRS] = '{default: 0};
  int     applies = 0, takes = 0;

  // PHASE AND REGISTER GATE WINDOWS
  // Set at each rising edge of rx_clk for the cycle that it ends, as for the update and lane
  // gates, and for the cycle before that where a gate is judged late.
  bit gates_armed = 1'b0;
  bit gates_checking = 1'b0;
  bit late_checking = 1'b0;
  bit inputs_unknown = 1'b0;
  bit buffer_over = 1'b0;
  bit want_now [CLOCKS] = '{default: 1'b0};
  bit want_late [CLOCKS] = '{default: 1'b0};
  bit excused_late [CLOCKS] = '{default: 1'b0};
  int probe_left = 0;
  int slope_left = 0;
  bit probe_window_q = 1'b0;
  bit slope_window_q = 1'b0;
  int buffer_count = 0;
  int buffer_write = 0;
  bit pair_update_q [PAIRS] = '{default: 1'b0};
  bit pair_window_q [PAIRS] = '{default: 1'b0};
  bit apply_asked_q = 1'b0;
  bit reset_q = 1'b0;
  bit scan_q = 1'b0;

  always @(posedge rx_clk) begin
    bit reset_now;
    bit probe_a_beat;
    bit probe_b_beat;
    bit slope_input;
    bit slope_want;
    bit output_free;
    bit push;
    bit pop;
    bit window_write;
    bit apply_done;

    reset_now = rx_rst_q_n === 1'b0;
    late_checking = gates_checking;
    gates_checking = gates_armed;
    inputs_unknown = 1'b0;
    buffer_over = 1'b0;
    want_now = '{default: 1'b0};
    want_late = '{default: 1'b0};
    excused_late = '{default: 1'b0};

    if (gates_armed && !reset_now
        && ($isunknown({scan_en, bt_valid, est_valid, c_done, ps_valid, ss_valid, z_valid[0], m_axis_tvalid,
                        m_axis_tready, ls_req, pr_req, cf_req, nt_wr_req, win_req, win_ack, cmd_ack, take_set})
            || (est_valid && $isunknown({est_type_b, est_idx})) || (ls_req && $isunknown(ls_we))
            || (pr_req && $isunknown(pr_we)) || (nt_wr_req && $isunknown(nt_wr_word))
            || ((win_req || win_ack) && $isunknown({win_we, win_word})))) begin
      inputs_unknown = 1'b1;
      gates_checking = 1'b0;
    end

    // PROBE GATE
    probe_a_beat = bt_valid && bt_type == TYPE_PROBE_A;
    probe_b_beat = bt_valid && bt_type == TYPE_PROBE_B;
    if (probe_a_beat || probe_b_beat) begin
      if (!probe_window_q && !reset_now) begin
        if (probe_a_beat)
          probe_a_opens++;
        else
          probe_b_opens++;
      end
      probe_left = PROBE_TAIL;
      want_now[PROBE] = 1'b1;
    end else if (probe_left > 0) begin
      probe_left--;
      want_now[PROBE] = 1'b1;
    end

    // SLOPE GATE
    slope_input = (est_valid && (est_type_b || est_idx == 8'd0)) || c_done || ps_valid || ss_valid;
    slope_want = 1'b0;
    if (slope_input) begin
      if (!slope_window_q && !reset_now)
        slope_opens++;
      if (est_valid && est_type_b)
        slope_b_estimates++;
      if (est_valid && !est_type_b && est_idx == 8'd0)
        slope_first_estimates++;
      if (c_done)
        slope_c_done++;
      if (ps_valid)
        slope_ps_valid++;
      if (ss_valid)
        slope_ss_valid++;
      slope_left = SLOPE_TAIL;
      slope_want = 1'b1;
    end else if (slope_left > 0) begin
      slope_left--;
      slope_want = 1'b1;
    end

    // OUTPUT BUFFER
    // A beat goes straight to the output register when that is free and nothing waits, and
    // otherwise into the next entry in turn.
    output_free = !m_axis_tvalid || m_axis_tready;
    push = z_valid[0] && !(output_free && buffer_count == 0);
    pop = output_free && buffer_count != 0;
    if (push) begin
      want_now[FIRST_ENTRY + buffer_write] = 1'b1;
      entry_writes[buffer_write]++;
      buffer_write = (buffer_write + 1) % ENTRIES;
    end
    buffer_count += int'(push) - int'(pop);
    if (buffer_count > ENTRIES) begin
      buffer_over = 1'b1;
      buffer_count = ENTRIES;
    end

    // WRITE ROWS
    want_now[LSS_WRITE] = ls_req && ls_we;
    want_now[BCOEF_WRITE] = cf_req || (pr_req && pr_we);
    if (ls_req && ls_we)
      lss_writes++;
    if (cf_req)
      bcoef_update_writes++;
    if (pr_req && pr_we)
      bcoef_probe_writes++;

    // A reset that comes right after a window write is served clears its acknowledge, so an
    // edge is let pass in a cycle where one was waiting.
    for (int pair = 0; pair < PAIRS; pair++) begin
      window_write = !reset_now && win_ack && win_we && win_word[2:1] == 2'(pair);
      if (window_write)
        pair_window_writes[pair]++;
      want_late[FIRST_PAIR + pair] = pair_update_q[pair] || window_write || scan_q;
      excused_late[FIRST_PAIR + pair] = reset_now && !reset_q && !pair_update_q[pair] && pair_window_q[pair];
      pair_update_q[pair] = nt_wr_req && nt_wr_word[2:1] == 2'(pair);
      pair_window_q[pair] = win_req && win_we && !win_ack && win_word[2:1] == 2'(pair);
      if (pair_update_q[pair])
        pair_update_writes[pair]++;
    end

    // PARAMETER SETS
    apply_done = apply_asked_q && !reset_now && cmd_ack === 1'b1;
    if (apply_done)
      applies++;
    want_late[APPLIED] = reset_q || apply_done || scan_q;
    excused_late[APPLIED] = reset_now && apply_asked_q && !reset_q;
    apply_asked_q = !reset_now && cmd_ack === 1'b0 && cmd_write === 1'b1 && cmd_addr[13] === 1'b0
                    && cmd_addr[12:0] === REG_CTRL && cmd_wdata[0] === 1'b1;

    want_now[IN_USE] = take_set;
    if (take_set && !reset_now)
      takes++;

    // RESET
    if (reset_now) begin
      if (probe_window_q)
        probe_reset_closes++;
      if (slope_window_q)
        slope_reset_closes++;
      gates_armed = 1'b1;
      probe_left = 0;
      slope_left = 0;
      buffer_count = 0;
      buffer_write = 0;
      want_now[PROBE] = 1'b1;
      slope_want = 1'b1;
      want_now[IN_USE] = 1'b1;
      probe_window_q = 1'b0;
      slope_window_q = 1'b0;
    end else begin
      if (probe_window_q && !want_now[PROBE])
        probe_tail_closes++;
      if (slope_window_q && !slope_want)
        slope_tail_closes++;
      probe_window_q = want_now[PROBE];
      slope_window_q = slope_want;
    end

    for (int gate = 0; gate < SLOPE_GATES; gate++)
      want_now[FIRST_SLOPE + gate] = slope_want;

    if (scan_en)
      want_now = '{default: 1'b1};
    reset_q = reset_now;
    scan_q = scan_en;
  end

  // PHASE AND REGISTER GATE CHECKS
  int gated_seen [CLOCKS] = '{default: 0};
  int late_count [CLOCKS] = '{default: 0};
  bit gate_ran [CLOCKS] = '{default: 1'b0};

  function automatic void judge(int clock, int count, bit want, bit excused, string when);
    int kind;
    kind = kind_of(clock);
    gate_edge_count[kind] += count;
    if (count > 1)
      fail($sformatf("%s clock ran %0d times in one cycle%s", clock_name(clock), count, when));
    if (count > 0 && !gate_ran[clock])
      gate_opened[kind]++;
    gate_ran[clock] = count > 0;
    if (excused) begin
      if (count > 0)
        excused_edges++;
    end else if (want) begin
      gate_run[kind]++;
      if (count == 0)
        fail($sformatf("%s clock stopped inside its window%s", clock_name(clock), when));
    end else begin
      gate_stop[kind]++;
      if (count != 0)
        fail($sformatf("%s clock ran outside its window%s", clock_name(clock), when));
    end
  endfunction

  function automatic void quiet(string unit, string name, logic value);
    if (value !== 1'b0)
      fail($sformatf("%s gate closed with %s = %b", unit, name, value));
  endfunction

  // A closed unit must hold nothing in flight, because a frozen valid would come out when the
  // gate opens again. The flops are read in the first cycle without an edge.
  task automatic check_probe_quiet();
    probe_quiet++;
    for (int stage = 1; stage <= PROBE_DEPTH; stage++)
      quiet("probe", $sformatf("valid_q[%0d]", stage), probe_valid[stage]);
    quiet("probe", "est_valid", est_valid);
    quiet("probe", "ps_valid", ps_valid);
  endtask

  task automatic check_slope_quiet();
    slope_quiet++;
    for (int row = 0; row < VEC_ROWS; row++)
      quiet("slope", $sformatf("u_vec.valid_q[%0d]", row), vec_valid[row]);
    quiet("slope", "u_vec.out_valid", vec_out_valid);
    for (int row = 0; row < LAT_VEC; row++) begin
      quiet("slope", $sformatf("kind_c[%0d]", row), kind_c[row]);
      quiet("slope", $sformatf("kind_r[%0d]", row), kind_r[row]);
      quiet("slope", $sformatf("kind_s[%0d]", row), kind_s[row]);
      quiet("slope", $sformatf("kind_final[%0d]", row), kind_final[row]);
    end
    quiet("slope", "rot_valid", rot_valid);
    for (int stage = 0; stage <= ROT_STAGES; stage++) begin
      quiet("slope", $sformatf("u_rot_even.valid_q[%0d]", stage), rot_even_valid[stage]);
      quiet("slope", $sformatf("u_rot_odd.valid_q[%0d]", stage), rot_odd_valid[stage]);
    end
    quiet("slope", "u_rot_odd.out_valid", rot_odd_out_valid);
    quiet("slope", "hp_valid", hp_valid);
    quiet("slope", "r_pending", r_pending);
    quiet("slope", "s_pending", s_pending);
    quiet("slope", "phi_valid", phi_valid);
    quiet("slope", "toff_valid", toff_valid);
    quiet("slope", "post_early", post_early);
    quiet("slope", "post_valid", post_valid);
  endtask

  always @(negedge rx_clk) begin
    int count;
    bit slope_closed;
    slope_closed = 1'b0;
    if (inputs_unknown)
      fail("gate input unknown");
    if (buffer_over)
      fail("output buffer took a beat with every entry full");
    if (gates_checking && $isunknown({probe_clk, slope_clk, entry_clk, lss_write_clk, bcoef_write_clk,
                                      pair_write_clk, applied_clk, in_use_clk}))
      fail("phase or register gate clock unknown");
    for (int clock = 0; clock < CLOCKS; clock++) begin
      count = gated_edges[clock] - gated_seen[clock];
      gated_seen[clock] = gated_edges[clock];
      if (judged_late(clock)) begin
        if (late_checking && gates_checking)
          judge(clock, late_count[clock], want_late[clock], excused_late[clock], " a cycle earlier");
        late_count[clock] = count;
      end else if (gates_checking) begin
        if (count == 0 && gate_ran[clock]) begin
          if (clock == PROBE)
            check_probe_quiet();
          else if (kind_of(clock) == SLOPE_KIND)
            slope_closed = 1'b1;
        end
        judge(clock, count, want_now[clock], 1'b0, "");
      end
    end
    if (slope_closed)
      check_slope_quiet();
  end

  // PHASE AND REGISTER GATE SUMMARY
  function automatic void report_gates();
    for (int kind = 0; kind < KINDS; kind++)
      $display("gate window: %s cycles run %0d stop %0d, opened %0d, edges %0d%s", KIND_NAME[kind],
               gate_run[kind], gate_stop[kind], gate_opened[kind], gate_edge_count[kind],
               kind == SLOPE_KIND && SLOPE_GATES > 1 ? $sformatf(", summed over %0d gates", SLOPE_GATES)
               : kind == ENTRY_KIND ? $sformatf(", summed over %0d entries", ENTRIES)
               : kind == PAIR_KIND ? $sformatf(", summed over %0d pairs", PAIRS) : "");
    $display("gate window: edges let pass where a reset cleared the acknowledge %0d", excused_edges);
    report("probe opened by a probe-A beat", probe_a_opens);
    report("probe opened by a probe-B beat", probe_b_opens);
    report("probe closed after its tail", probe_tail_closes);
    report("probe closed by a reset", probe_reset_closes);
    report("probe closed with nothing in flight", probe_quiet);
    report("slope opened", slope_opens);
    report("slope input from a probe-B estimate", slope_b_estimates);
    report("slope input from probe A's beat 0", slope_first_estimates);
    report("slope input from c_done", slope_c_done);
    report("slope input from ps_valid", slope_ps_valid);
    report("slope input from ss_valid", slope_ss_valid);
    report("slope closed after its tail", slope_tail_closes);
    report("slope closed by a reset", slope_reset_closes);
    report("slope closed with nothing in flight", slope_quiet);
    for (int entry = 0; entry < ENTRIES; entry++)
      report($sformatf("output-buffer entry %0d written", entry), entry_writes[entry]);
    report("u_lss write", lss_writes);
    report("u_bcoef write from probe A", bcoef_probe_writes);
    report("u_bcoef write from the update", bcoef_update_writes);
    for (int pair = 0; pair < PAIRS; pair++) begin
      report($sformatf("node-table pair %0d update write", pair), pair_update_writes[pair]);
      report($sformatf("node-table pair %0d window write", pair), pair_window_writes[pair]);
    end
    report("applied set loaded by APPLY", applies);
    report("set in use loaded by take_set", takes);
  endfunction

  final begin
    $display("gate window: update cycles run %0d stop %0d", run_cycles[0], stop_cycles[0]);
    $display("gate window: lane cycles run %0d stop %0d, summed over %0d lanes", run_cycles[1], stop_cycles[1],
             LANES);
    $display("gate window: reset cycles %0d, aborts %0d", reset_cycles, aborts);
    report("update opened", update_opened);
    report("update closed after upd_done", update_done_closes);
    report("update closed after an abort", update_abort_closes);
    report("update closed after a new probe A", update_probe_a_closes);
    report("update closed by a reset", update_reset_closes);
    report("lane opened", lane_opened);
    report("lane closed after the last symbol", lane_last_closes);
    report("lane closed after a cut", lane_cut_closes);
    report("lane closed after an abort", lane_abort_closes);
    report("lane closed after a new probe A", lane_probe_a_closes);
    report("lane closed by a reset", lane_reset_closes);
    report("reset", resets);
    report_gates();
    if (errors > SHOWN)
      $error("gate window: %0d errors, the first %0d shown", errors, SHOWN);
    $display("gate window: %0d errors", errors);
  end

endmodule
