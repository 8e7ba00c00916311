// Holds the gated update and lane clocks of ubr to their windows.
module gate_window_monitor
  import ubr_pkg::*;
#(
  parameter int LANES = 2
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
  input logic [LANES-1:0] lane_clk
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
    if (errors > SHOWN)
      $error("gate window: %0d errors, the first %0d shown", errors, SHOWN);
    $display("gate window: %0d errors", errors);
  end

endmodule
