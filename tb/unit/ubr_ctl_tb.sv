// Unit testbench of the burst sequencer: stalls, update start, clock-gate enables and counters.
`timescale 1ns / 1ps

module ubr_ctl_tb;

  import ubr_pkg::*;

  localparam int LANES = 2;

  // CLOCK AND DUT
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.255 clk = ~clk;

  logic             bt_valid = 1'b0;
  logic [1:0]       bt_type = '0;
  logic [3:0]       bt_node = '0;
  logic             bt_last_sym = 1'b0;
  logic             bt_last = 1'b0;
  logic             bt_cut = 1'b0;
  logic             ev_abort = 1'b0;
  logic             ev_format = 1'b0;
  logic             phi_valid = 1'b0;
  logic             post_early = 1'b0;
  logic             upd_done = 1'b0;
  logic             resume;
  logic             upd_start;
  logic             take_set;
  logic [LANES-1:0] lane_clk_en;
  logic             upd_clk_en;
  logic             ev_burst;
  logic [15:0]      format_count;
  logic [15:0]      burst_count;
  logic [3:0]       last_node;

  ubr_ctl #(.LANES(LANES)) dut (.*);

  // REFERENCE
  // Expected outputs for the next cycle, from the sequencer's rules in the specification.
  int   errors = 0;
  int   cycle = 0;
  logic checking = 1'b0;

  logic        x_resume = 1'b0;
  logic        x_upd_start = 1'b0;
  logic        x_take_set = 1'b0;
  logic        x_upd_clk_en = 1'b0;
  logic        x_lane_clk_en = 1'b0;
  logic        x_ev_burst = 1'b0;
  logic [15:0] x_format_count = '0;
  logic [15:0] x_burst_count = '0;
  logic [3:0]  x_last_node = '0;

  logic        first_beat_a = 1'b0;   // the TB marks the first beat of probe A itself
  logic        waiting_phi = 1'b0;
  logic        waiting_post = 1'b0;
  logic        updating = 1'b0;
  logic [3:0]  update_node = '0;
  logic        update_open = 1'b0;
  int          update_close = -1;     // last cycle of the update clock after it closes
  logic        lanes_open = 1'b0;
  int          lanes_close = -1;

  int n_updates = 0;
  int n_phi_resumes = 0;
  int n_update_aborts = 0;
  int n_lane_ends = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  always @(posedge clk) begin
    logic a_last;
    logic b_last;
    logic burst_end;

    cycle++;
    if (checking) begin
      if (resume !== x_resume) fail($sformatf("resume %b, expected %b", resume, x_resume));
      if (upd_start !== x_upd_start) fail($sformatf("upd_start %b, expected %b", upd_start, x_upd_start));
      if (take_set !== x_take_set) fail($sformatf("take_set %b, expected %b", take_set, x_take_set));
      if (upd_clk_en !== x_upd_clk_en) fail($sformatf("upd_clk_en %b, expected %b", upd_clk_en, x_upd_clk_en));
      if (lane_clk_en !== {LANES{x_lane_clk_en}}) begin
        fail($sformatf("lane_clk_en %b, expected %b", lane_clk_en, x_lane_clk_en));
      end
      if (ev_burst !== x_ev_burst) fail($sformatf("ev_burst %b, expected %b", ev_burst, x_ev_burst));
      if (format_count !== x_format_count || burst_count !== x_burst_count || last_node !== x_last_node) begin
        fail($sformatf("counters %0d %0d %0d, expected %0d %0d %0d", format_count, burst_count,
                       last_node, x_format_count, x_burst_count, x_last_node));
      end
    end

    a_last = bt_valid && bt_type == TYPE_PROBE_A && bt_last;
    b_last = bt_valid && bt_type == TYPE_PROBE_B && bt_last;
    burst_end = (bt_valid && bt_type == TYPE_PAYLOAD && bt_last && (bt_last_sym || bt_cut))
             || ev_abort || first_beat_a;

    // Stalls and starts
    x_take_set <= first_beat_a;
    x_resume <= (phi_valid && (waiting_phi || a_last)) || (upd_done && updating);
    x_upd_start <= post_early && (waiting_post || b_last);
    if (phi_valid && (waiting_phi || a_last)) n_phi_resumes++;
    if (post_early && (waiting_post || b_last)) updating = 1'b1;
    if (a_last) waiting_phi = !phi_valid;
    else if (phi_valid || ev_abort || first_beat_a) waiting_phi = 1'b0;
    if (b_last) begin
      waiting_post = !post_early;
      update_node = bt_node;
    end else if (post_early || ev_abort || first_beat_a) begin
      waiting_post = 1'b0;
    end

    // Update clock: from probe A's last beat to two cycles after the pass or the abort
    if (update_open && (upd_done || ev_abort || first_beat_a)) begin
      update_open = 1'b0;
      update_close = cycle + 2;
      if (!upd_done) n_update_aborts++;
    end
    if (a_last) update_open = 1'b1;
    x_upd_clk_en <= update_open || cycle < update_close;

    // Lane clocks: from the resume after the update to LAT_LANE + 4 after the burst's end
    if (lanes_open && burst_end) begin
      lanes_open = 1'b0;
      lanes_close = cycle + LAT_LANE + 4;
      n_lane_ends++;
    end
    if (upd_done && updating) lanes_open = 1'b1;
    x_lane_clk_en <= lanes_open || cycle < lanes_close;

    // Events and counters
    x_ev_burst <= upd_done;
    if (upd_done) begin
      updating = 1'b0;
      x_burst_count <= x_burst_count + 16'd1;
      x_last_node <= update_node;
      n_updates++;
    end
    if (ev_format && x_format_count != 16'hFFFF) begin
      x_format_count <= x_format_count + 16'd1;
    end
  end

  // STIMULUS
  // The TB plays the ingress, the slope unit and the update pass around the sequencer.
  task automatic idle(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic beat(input logic [1:0] sym_type, input logic [3:0] node, input int idx,
                      input logic last_sym, input logic last, input logic cut);
    @(posedge clk);
    bt_valid <= 1'b1;
    bt_type <= sym_type;
    bt_node <= node;
    bt_last_sym <= sym_type == TYPE_PAYLOAD && last_sym;
    bt_last <= last;
    bt_cut <= cut;
    first_beat_a <= sym_type == TYPE_PROBE_A && idx == 0;
    @(posedge clk);
    bt_valid <= 1'b0;
    bt_last <= 1'b0;
    bt_cut <= 1'b0;
    first_beat_a <= 1'b0;
  endtask

  task automatic pulse_abort();
    @(posedge clk);
    ev_abort <= 1'b1;
    ev_format <= 1'b1;
    @(posedge clk);
    ev_abort <= 1'b0;
    ev_format <= 1'b0;
  endtask

  // Beats from first to last of a symbol, cut short at cut_at if it is not negative
  task automatic symbol(input logic [1:0] sym_type, input logic [3:0] node, input logic last_sym,
                        input int count = BEATS, input int cut_at = -1);
    for (int w = 0; w < count; w++) begin
      if (w == cut_at) begin
        if (sym_type == TYPE_PAYLOAD) begin
          fork
            beat(sym_type, node, w, last_sym, 1'b1, 1'b1);
            pulse_abort();
          join
        end else begin
          pulse_abort();
        end
        return;
      end
      beat(sym_type, node, w, last_sym, w == BEATS - 1, 1'b0);
      if ($urandom_range(0, 9) == 0) idle($urandom_range(1, 3));
    end
  endtask

  task automatic wait_resume();
    int guard;
    guard = 0;
    while (!resume && guard < 2000) begin
      @(posedge clk);
      guard++;
    end
    if (!resume) fail("no resume");
  endtask

  task automatic pulse_phi();
    @(posedge clk);
    phi_valid <= 1'b1;
    @(posedge clk);
    phi_valid <= 1'b0;
  endtask

  task automatic pulse_post_early();
    @(posedge clk);
    post_early <= 1'b1;
    @(posedge clk);
    post_early <= 1'b0;
  endtask

  task automatic pulse_done();
    @(posedge clk);
    upd_done <= 1'b1;
    @(posedge clk);
    upd_done <= 1'b0;
  endtask

  task automatic probes(input logic [3:0] node, output logic good);
    symbol(TYPE_PROBE_A, node, 1'b0);
    idle($urandom_range(2, 11));
    pulse_phi();
    wait_resume();
    symbol(TYPE_PROBE_B, node, 1'b0);
    idle($urandom_range(15, 25));
    pulse_post_early();
    while (!upd_start) @(posedge clk);
    idle(240 + UPD_DEPTH - 2);
    pulse_done();
    wait_resume();
    good = 1'b1;
  endtask

  task automatic burst(input logic [3:0] node, input int payloads);
    logic good;
    probes(node, good);
    idle($urandom_range(1, 4));
    for (int n = 0; n < payloads; n++) begin
      symbol(TYPE_PAYLOAD, node, n == payloads - 1, BEATS);
    end
    idle($urandom_range(0, 30));
  endtask

  initial begin
    idle(3);
    rst_n <= 1'b1;
    @(posedge clk);
    checking = 1'b1;

    // Good bursts
    burst(4'd3, 2);
    burst(4'd9, 1);
    burst(4'd9, 3);

    // Abort in probe A: no phi, no update, no stall left behind
    symbol(TYPE_PROBE_A, 4'd2, 1'b0, BEATS, 120);
    idle(10);
    burst(4'd2, 1);

    // Abort in probe B: the update clock closes two cycles later
    symbol(TYPE_PROBE_A, 4'd4, 1'b0);
    idle(5);
    pulse_phi();
    wait_resume();
    symbol(TYPE_PROBE_B, 4'd4, 1'b0, BEATS, 77);
    idle(30);

    // Payload cut, and an abort on a payload's first beat with no beat of it forwarded
    burst(4'd5, 0);
    symbol(TYPE_PAYLOAD, 4'd5, 1'b0);
    symbol(TYPE_PAYLOAD, 4'd5, 1'b0, BEATS, 100);
    idle(40);
    burst(4'd6, 0);
    symbol(TYPE_PAYLOAD, 4'd6, 1'b0);
    idle(3);
    pulse_abort();
    idle(40);

    // A new probe A ends the old burst while it waits for payload or for probe B
    burst(4'd7, 0);
    symbol(TYPE_PAYLOAD, 4'd7, 1'b0);
    burst(4'd8, 1);
    symbol(TYPE_PROBE_A, 4'd1, 1'b0);
    idle(4);
    pulse_phi();
    wait_resume();
    burst(4'd1, 2);

    // format_count saturates
    @(posedge clk);
    ev_format <= 1'b1;
    idle(65600);
    ev_format <= 1'b0;
    idle(5);
    if (format_count != 16'hFFFF) fail("format_count did not saturate");

    // Reset clears everything
    rst_n <= 1'b0;
    checking = 1'b0;
    idle(2);
    if (resume || upd_clk_en || lane_clk_en != '0 || format_count != 0 || burst_count != 0) begin
      fail("outputs not cleared by reset");
    end

    $display("updates %0d, phi resumes %0d, update clock aborts %0d, lane clock ends %0d",
             n_updates, n_phi_resumes, n_update_aborts, n_lane_ends);
    if (n_updates < 8 || n_update_aborts < 2 || n_lane_ends < 8) fail("a case was not exercised");
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(2ms);
    $display("UNIT FAIL (watchdog)");
    $finish;
  end

endmodule
