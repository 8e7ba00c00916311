// Unit testbench of the AHB slave: registers, wait states, ERROR, both channels and the resets.
`timescale 1ns / 1ps

module ubr_ahb_tb;

  import ubr_pkg::*;

  // CLOCKS
  // rx_clk gets a period per phase of the test and a random jitter on every half period, so
  // the two clocks slide over each other.
  real  h_half = 10.0;
  real  rx_half = 4.255;
  real  rx_jitter = 0.1;
  logic hclk = 1'b0;
  logic rx_clk = 1'b0;

  initial begin
    forever begin
      #(h_half);
      hclk = ~hclk;
    end
  end

  initial begin
    #(1.37);
    forever begin
      #(rx_half * (1.0 + rx_jitter * (real'($urandom_range(0, 2000)) - 1000.0) / 1000.0));
      rx_clk = ~rx_clk;
    end
  end

  // RESETS
  logic rx_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic rx_rst_q_n;
  logic h_rst_q_n;
  logic rx_in_reset_h;

  ubr_rst u_rst (
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .test_mode     (1'b0),
    .rx_rst_q_n    (rx_rst_q_n),
    .h_rst_q_n     (h_rst_q_n),
    .rx_in_reset_h (rx_in_reset_h)
  );

  // DUT
  logic         ahb_hsel = 1'b0;
  logic [15:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         irq;
  logic         take_set = 1'b0;
  logic [8:0]   alpha;
  logic [159:0] thresh;
  logic [15:0]  node_hold;
  logic [15:0]  node_commit;
  logic [15:0]  node_valid;
  logic         upd_busy = 1'b0;
  logic [3:0]   upd_node = '0;
  logic         commit_taken = 1'b0;
  logic         valid_set = 1'b0;
  logic         ev_burst = 1'b0;
  logic         ev_format = 1'b0;
  logic [3:0]   last_node = '0;
  logic [15:0]  burst_count = '0;
  logic [15:0]  last_toff = '0;
  logic [23:0]  last_sigma2 = '0;
  logic [15:0]  format_count = '0;
  logic         win_req;
  logic         win_we;
  logic [3:0]   win_node;
  logic [7:0]   win_word;
  logic         win_half;
  logic [31:0]  win_wdata;
  logic         win_ack = 1'b0;
  logic [31:0]  win_rdata = '0;

  ubr_ahb dut (
    .hclk          (hclk),
    .h_rst_n       (h_rst_q_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd3),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .rx_in_reset_h (rx_in_reset_h),
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_rst_q_n),
    .scan_en       (1'b0),
    .take_set      (take_set),
    .alpha         (alpha),
    .thresh        (thresh),
    .node_hold     (node_hold),
    .node_commit   (node_commit),
    .node_valid    (node_valid),
    .upd_busy      (upd_busy),
    .upd_node      (upd_node),
    .commit_taken  (commit_taken),
    .valid_set     (valid_set),
    .ev_burst      (ev_burst),
    .ev_format     (ev_format),
    .last_node     (last_node),
    .burst_count   (burst_count),
    .last_toff     (last_toff),
    .last_sigma2   (last_sigma2),
    .format_count  (format_count),
    .win_req       (win_req),
    .win_we        (win_we),
    .win_node      (win_node),
    .win_word      (win_word),
    .win_half      (win_half),
    .win_wdata     (win_wdata),
    .win_ack       (win_ack),
    .win_rdata     (win_rdata)
  );

  // REGISTER MAP
  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_CTRL = 16'h0004;
  localparam logic [15:0] A_STATUS = 16'h0008;
  localparam logic [15:0] A_IRQ_ENABLE = 16'h000C;
  localparam logic [15:0] A_ALPHA = 16'h0010;
  localparam logic [15:0] A_COMMIT = 16'h0014;
  localparam logic [15:0] A_HOLD = 16'h0018;
  localparam logic [15:0] A_VALID = 16'h001C;
  localparam logic [15:0] A_LAST_BURST = 16'h0020;
  localparam logic [15:0] A_LAST_TOFF = 16'h0024;
  localparam logic [15:0] A_LAST_SIGMA2 = 16'h0028;
  localparam logic [15:0] A_FORMAT_COUNT = 16'h002C;
  localparam logic [15:0] A_THRESH1 = 16'h0040;

  function automatic logic [15:0] window_address(input int node, input int word, input int half);
    return {1'b1, 4'(node), 8'(word), 1'(half), 2'b00};
  endfunction

  function automatic logic is_rx_address(input logic [15:0] addr);
    return addr[15] || addr[14:2] == 13'd1 || (addr[14:2] >= 13'd5 && addr[14:2] <= 13'd11);
  endfunction

  // CHECKS
  int errors = 0;
  int checks = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  task automatic check(input logic condition, input string what);
    checks++;
    if (!condition) begin
      fail(what);
    end
  endtask

  // AHB MASTER
  // Pipelined: the next address phase goes out in the data phase of the one before.
  typedef struct {
    logic        write;
    logic [15:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    int          id;
  } xfer_t;

  typedef struct {
    int          id;
    logic        resp;
    logic [31:0] rdata;
    int          waits;
    logic        shape_ok;
    logic        aborted;
    realtime     done_time;
  } result_t;

  xfer_t   pending [$];
  result_t results [$];
  xfer_t   ap;
  xfer_t   dp;
  logic    ap_valid = 1'b0;
  logic    dp_valid = 1'b0;
  int      dp_waits = 0;
  logic    dp_last_resp = 1'b0;
  int      dp_resp_cycles = 0;
  int      next_id = 0;
  int      gap_percent = 0;

  always @(posedge hclk) begin
    result_t r;
    logic    ready;
    ready = ahb_hreadyout;

    if (!h_rst_q_n) begin
      if (dp_valid) begin
        r = '{dp.id, 1'b0, 32'd0, dp_waits, 1'b1, 1'b1, $realtime};
        results.push_back(r);
      end
      if (ap_valid) begin
        r = '{ap.id, 1'b0, 32'd0, 0, 1'b1, 1'b1, $realtime};
        results.push_back(r);
      end
      while (pending.size() != 0) begin
        r = '{pending[0].id, 1'b0, 32'd0, 0, 1'b1, 1'b1, $realtime};
        results.push_back(r);
        void'(pending.pop_front());
      end
      ap_valid = 1'b0;
      dp_valid = 1'b0;
    end else begin
      // Data phase
      if (dp_valid) begin
        if (ready) begin
          r.id = dp.id;
          r.resp = ahb_hresp;
          r.rdata = ahb_hrdata;
          r.waits = dp_waits;
          r.shape_ok = ahb_hresp ? (dp_last_resp && dp_resp_cycles == 1) : dp_resp_cycles == 0;
          r.aborted = 1'b0;
          r.done_time = $realtime;
          results.push_back(r);
          dp_valid = 1'b0;
        end else begin
          if (ahb_hresp) begin
            dp_resp_cycles++;
          end
          dp_last_resp = ahb_hresp;
          dp_waits++;
        end
      end

      // Address phase
      if (ap_valid && ready) begin
        dp = ap;
        dp_valid = 1'b1;
        dp_waits = 0;
        dp_last_resp = 1'b0;
        dp_resp_cycles = 0;
        ap_valid = 1'b0;
      end
      if (!ap_valid && pending.size() != 0 && $urandom_range(0, 99) >= gap_percent) begin
        ap = pending.pop_front();
        ap_valid = 1'b1;
      end
    end

    ahb_hsel <= ap_valid || $urandom_range(0, 3) == 0;
    ahb_htrans <= ap_valid ? 2'b10 : 2'b00;
    ahb_haddr <= ap_valid ? ap.addr : 16'($urandom);
    ahb_hwrite <= ap_valid ? ap.write : 1'($urandom);
    ahb_hsize <= ap_valid ? ap.size : 3'd2;
    ahb_hwdata <= dp_valid ? dp.wdata : $urandom;
  end

  task automatic ahb_start(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                           input logic [2:0] size, output int id);
    xfer_t x;
    x.write = write;
    x.addr = addr;
    x.size = size;
    x.wdata = wdata;
    x.id = next_id;
    id = next_id;
    next_id++;
    pending.push_back(x);
  endtask

  task automatic ahb_wait(input int id, output result_t r);
    int found;
    found = -1;
    while (found < 0) begin
      @(negedge hclk);
      for (int i = 0; i < results.size(); i++) begin
        if (results[i].id == id) begin
          found = i;
        end
      end
    end
    r = results[found];
    results.delete(found);
  endtask

  task automatic ahb_do(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                        input logic [2:0] size, output result_t r);
    int id;
    ahb_start(write, addr, wdata, size, id);
    ahb_wait(id, r);
  endtask

  // Wait-state statistics of rx accesses
  int rx_waits_min = 1000;
  int rx_waits_max = 0;
  int rx_accesses = 0;

  task automatic note_rx_waits(input result_t r);
    rx_accesses++;
    if (r.waits < rx_waits_min) rx_waits_min = r.waits;
    if (r.waits > rx_waits_max) rx_waits_max = r.waits;
  endtask

  task automatic write_ok(input logic [15:0] addr, input logic [31:0] data);
    result_t r;
    ahb_do(1'b1, addr, data, 3'd2, r);
    check(!r.aborted && r.resp == 1'b0 && r.shape_ok, $sformatf("write %h: resp %b", addr, r.resp));
    if (is_rx_address(addr)) begin
      check(r.waits >= 1, $sformatf("write %h: rx access without wait states", addr));
      note_rx_waits(r);
    end else begin
      check(r.waits == 0, $sformatf("write %h: %0d wait states", addr, r.waits));
    end
  endtask

  task automatic read_ok(input logic [15:0] addr, output logic [31:0] data);
    result_t r;
    ahb_do(1'b0, addr, 32'd0, 3'($urandom_range(0, 2)), r);
    check(!r.aborted && r.resp == 1'b0 && r.shape_ok, $sformatf("read %h: resp %b", addr, r.resp));
    if (is_rx_address(addr)) begin
      check(r.waits >= 1, $sformatf("read %h: rx access without wait states", addr));
      note_rx_waits(r);
    end else begin
      check(r.waits == 0, $sformatf("read %h: %0d wait states", addr, r.waits));
    end
    data = r.rdata;
  endtask

  task automatic read_check(input logic [15:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    read_ok(addr, data);
    check(data === expected, $sformatf("read %h: %h, expected %h", addr, data, expected));
  endtask

  // An ERROR takes exactly two cycles, the first with hreadyout low
  task automatic expect_error(input logic write, input logic [15:0] addr, input logic [2:0] size);
    result_t r;
    ahb_do(write, addr, $urandom, size, r);
    check(!r.aborted && r.resp == 1'b1 && r.shape_ok && r.waits == 1,
          $sformatf("%s %h size %0d: resp %b waits %0d, expected a two-cycle ERROR",
                    write ? "write" : "read", addr, size, r.resp, r.waits));
  endtask

  // NODE-TABLE WINDOW
  // Answers win_req after a random number of cycles, as the bank arbiter does.
  logic [31:0] window_memory [logic [12:0]];
  int          window_count = -1;
  int          window_latency = 5;
  int          window_writes = 0;
  int          window_reads = 0;
  logic [45:0] window_fields;
  realtime     window_last_write_time = 0;

  always @(posedge rx_clk or negedge rx_rst_q_n) begin
    logic [12:0] index;
    if (!rx_rst_q_n) begin
      win_ack <= 1'b0;
      window_count = -1;
    end else begin
      win_ack <= 1'b0;
      if (win_req && !win_ack) begin
        index = {win_node, win_word, win_half};
        if (window_count < 0) begin
          window_count = $urandom_range(0, window_latency);
          window_fields = {win_we, win_node, win_word, win_half, win_wdata};
          check(!(win_we && upd_busy && win_node == upd_node),
                "window write to the node under update while it is busy");
          check(win_word < 8'd240, "window access to a word above 239");
        end else begin
          check(window_fields === {win_we, win_node, win_word, win_half, win_wdata},
                "window request changed before its ack");
        end
        if (window_count == 0) begin
          win_ack <= 1'b1;
          if (win_we) begin
            window_memory[index] = win_wdata;
            window_writes++;
            window_last_write_time = $realtime;
          end else begin
            win_rdata <= window_memory.exists(index) ? window_memory[index] : 32'd0;
            window_reads++;
          end
          window_count = -1;
        end else begin
          window_count--;
        end
      end
    end
  end

  // win_req must fall right after its ack
  logic ack_seen_q = 1'b0;

  always @(posedge rx_clk) begin
    if (ack_seen_q && rx_rst_q_n) begin
      check(!win_req, "win_req still high after its ack");
    end
    ack_seen_q <= win_ack;
  end

  // RX-SIDE STIMULUS
  task automatic rx_cycles(input int n);
    repeat (n) @(posedge rx_clk);
  endtask

  task automatic pulse_take_set();
    @(posedge rx_clk);
    take_set <= 1'b1;
    @(posedge rx_clk);
    take_set <= 1'b0;
  endtask

  task automatic pulse_events(input logic burst, input logic format);
    @(posedge rx_clk);
    ev_burst <= burst;
    ev_format <= format;
    @(posedge rx_clk);
    ev_burst <= 1'b0;
    ev_format <= 1'b0;
  endtask

  // An update pass as the coefficient unit runs it: busy from start to done, and the commit
  // and valid pulses in the done cycle. The commit is taken if the bit was set at the start.
  realtime busy_fall_time = 0;

  task automatic run_update(input int node, input int cycles);
    logic take_commit;
    @(posedge rx_clk);
    upd_busy <= 1'b1;
    upd_node <= 4'(node);
    take_commit = node_commit[node];
    repeat (cycles - 1) @(posedge rx_clk);
    commit_taken <= take_commit;
    valid_set <= 1'b1;
    @(posedge rx_clk);
    upd_busy <= 1'b0;
    commit_taken <= 1'b0;
    valid_set <= 1'b0;
    busy_fall_time = $realtime;
    pulse_events(1'b1, 1'b0);
  endtask

  // EVENT MONITOR
  // Counts rx events and the STATUS sets they cause; a set with no event behind it is spurious.
  int      rx_event_count [2] = '{0, 0};
  int      h_set_count [2] = '{0, 0};
  realtime last_event_time [2] = '{0, 0};
  realtime last_set_time [2] = '{0, 0};

  always @(posedge rx_clk) begin
    if (rx_rst_q_n) begin
      if (ev_burst) begin
        rx_event_count[0]++;
        last_event_time[0] = $realtime;
      end
      if (ev_format) begin
        rx_event_count[1]++;
        last_event_time[1] = $realtime;
      end
    end
  end

  always @(posedge hclk) begin
    if (h_rst_q_n) begin
      for (int b = 0; b < 2; b++) begin
        if (dut.u_h.status_set[b]) begin
          h_set_count[b]++;
          last_set_time[b] = $realtime;
          check(h_set_count[b] <= rx_event_count[b], $sformatf("spurious STATUS set of bit %0d", b));
        end
      end
    end
  end

  task automatic clear_event_counts();
    rx_event_count = '{0, 0};
    h_set_count = '{0, 0};
  endtask

  // REFERENCE STATE
  logic [31:0] shadow_window [logic [12:0]];
  int          n_rx_reset_okay = 0;
  int          n_rx_reset_error = 0;
  int          n_h_reset_done = 0;
  int          n_h_reset_not_done = 0;
  logic [8:0]  shadow_alpha;
  logic [15:0] shadow_thresh [10];
  logic [15:0] model_commit;
  logic [15:0] model_hold;
  logic [15:0] model_valid;

  function automatic void model_h_reset();
    shadow_alpha = ALPHA_RESET;
    for (int b = 0; b < 10; b++) begin
      shadow_thresh[b] = THRESH_RESET[16*b +: 16];
    end
  endfunction

  function automatic void model_rx_reset();
    model_commit = '0;
    model_hold = '0;
    model_valid = '0;
  endfunction

  task automatic wait_rx_reset_state(input logic level);
    int guard;
    guard = 0;
    while (rx_in_reset_h !== level && guard < 1000) begin
      @(negedge hclk);
      guard++;
    end
    check(rx_in_reset_h === level, "rx_in_reset_h did not follow the rx reset");
    repeat (2) @(negedge hclk);
  endtask

  task automatic wait_status_bit(input int b, input int limit);
    logic [31:0] data;
    int          n;
    n = 0;
    data = 32'd0;
    while (!data[b] && n < limit) begin
      read_ok(A_STATUS, data);
      n++;
    end
    check(data[b], $sformatf("STATUS bit %0d never set", b));
  endtask

  // SCENARIO PARTS
  task automatic test_reset_values();
    read_check(A_ID, 32'h5542_5201);
    read_check(A_CTRL, 32'd0);
    read_check(A_STATUS, 32'd0);
    read_check(A_IRQ_ENABLE, 32'd0);
    read_check(A_ALPHA, 32'(ALPHA_RESET));
    read_check(A_COMMIT, 32'd0);
    read_check(A_HOLD, 32'd0);
    read_check(A_VALID, 32'd0);
    read_check(A_LAST_BURST, 32'd0);
    read_check(A_LAST_TOFF, 32'd0);
    read_check(A_LAST_SIGMA2, 32'd0);
    read_check(A_FORMAT_COUNT, 32'd0);
    for (int b = 0; b < 10; b++) begin
      read_check(A_THRESH1 + 16'(4 * b), 32'(THRESH_RESET[16*b +: 16]));
    end
    read_check(16'h0030, 32'd0);
    read_check(16'h0068, 32'd0);
    read_check(16'h7FFC, 32'd0);
    check(alpha == ALPHA_RESET && thresh == THRESH_RESET, "rx parameter set not at reset values");
    check(irq == 1'b0, "irq high after reset");
  endtask

  task automatic test_local_registers();
    int ids [$];
    int id;
    result_t r;
    logic [31:0] value;

    // Each writable field, and the bits beyond it read 0
    write_ok(A_ALPHA, 32'hFFFF_FF23);
    shadow_alpha = 9'h123;
    read_check(A_ALPHA, 32'h123);
    write_ok(A_IRQ_ENABLE, 32'hFFFF_FFFA);
    read_check(A_IRQ_ENABLE, 32'h2);
    write_ok(A_IRQ_ENABLE, 32'h0);
    for (int b = 0; b < 10; b++) begin
      value = $urandom;
      write_ok(A_THRESH1 + 16'(4 * b), value);
      shadow_thresh[b] = value[15:0];
    end
    for (int b = 0; b < 10; b++) begin
      read_check(A_THRESH1 + 16'(4 * b), 32'(shadow_thresh[b]));
    end

    // Writes to read-only and unmapped addresses change nothing
    write_ok(A_ID, 32'h0);
    read_check(A_ID, 32'h5542_5201);
    write_ok(16'h0030, 32'hFFFF_FFFF);
    write_ok(16'h0068, 32'hFFFF_FFFF);
    read_check(16'h0030, 32'd0);
    read_check(16'h0068, 32'd0);
    write_ok(A_STATUS, 32'hFFFF_FFFF);
    read_check(A_STATUS, 32'd0);

    // Back to back: each read follows a write to the same register with no gap
    for (int n = 0; n < 8; n++) begin
      value = $urandom;
      ahb_start(1'b1, A_ALPHA, value, 3'd2, id);
      ids.push_back(id);
      ahb_start(1'b0, A_ALPHA, 32'd0, 3'd2, id);
      ids.push_back(id);
      ahb_wait(ids[0], r);
      check(r.resp == 1'b0 && r.waits == 0, "back-to-back write");
      ahb_wait(ids[1], r);
      check(r.resp == 1'b0 && r.waits == 0 && r.rdata == {23'd0, value[8:0]},
            $sformatf("read right after write: %h, expected %h", r.rdata, value[8:0]));
      ids.delete();
      shadow_alpha = value[8:0];
    end
    write_ok(A_ALPHA, 32'(ALPHA_RESET));
    shadow_alpha = ALPHA_RESET;
  endtask

  task automatic test_errors();
    logic [31:0] value;

    // Narrow writes, to local, rx and window addresses
    value = $urandom;
    write_ok(A_ALPHA, 32'h55);
    expect_error(1'b1, A_ALPHA, 3'd0);
    expect_error(1'b1, A_ALPHA, 3'd1);
    read_check(A_ALPHA, 32'h55);
    write_ok(A_HOLD, 32'h00F0);
    expect_error(1'b1, A_HOLD, 3'd1);
    expect_error(1'b1, A_COMMIT, 3'd0);
    expect_error(1'b1, 16'h0030, 3'd0);
    read_check(A_HOLD, 32'h00F0);
    read_check(A_COMMIT, 32'h0);
    write_ok(A_HOLD, 32'h0);
    write_ok(window_address(2, 17, 1), 32'hCAFE_0001);
    expect_error(1'b1, window_address(2, 17, 1), 3'd0);
    expect_error(1'b1, window_address(2, 17, 1), 3'd1);
    read_check(window_address(2, 17, 1), 32'hCAFE_0001);

    // Window words 240 to 255
    for (int w = 240; w < 256; w += 5) begin
      expect_error(1'b0, window_address(3, w, 0), 3'd2);
      expect_error(1'b1, window_address(3, w, 1), 3'd2);
    end
    check(!window_memory.exists({4'd3, 8'd240, 1'b1}), "a word above 239 was written");

    // Back-to-back errors and an error between good transfers
    begin
      int ids [$];
      int id;
      result_t r;
      ahb_start(1'b1, A_ALPHA, 32'h77, 3'd2, id);
      ids.push_back(id);
      ahb_start(1'b1, A_ALPHA, 32'h99, 3'd0, id);
      ids.push_back(id);
      ahb_start(1'b0, window_address(0, 250, 0), 32'h0, 3'd2, id);
      ids.push_back(id);
      ahb_start(1'b0, A_ALPHA, 32'h0, 3'd2, id);
      ids.push_back(id);
      ahb_wait(ids[0], r);
      check(r.resp == 1'b0 && r.waits == 0, "good write before an error");
      ahb_wait(ids[1], r);
      check(r.resp == 1'b1 && r.shape_ok && r.waits == 1, "first of two errors");
      ahb_wait(ids[2], r);
      check(r.resp == 1'b1 && r.shape_ok && r.waits == 1, "second of two errors");
      ahb_wait(ids[3], r);
      check(r.resp == 1'b0 && r.rdata == 32'h77, "read after errors");
    end
    write_ok(A_ALPHA, 32'(shadow_alpha));
  endtask

  task automatic test_rx_registers();
    logic [31:0] value;

    // COMMIT sets, HOLD replaces, VALID clears
    write_ok(A_COMMIT, 32'hFFFF_0005);
    write_ok(A_COMMIT, 32'h0000_0100);
    model_commit = 16'h0105;
    read_check(A_COMMIT, 32'h0105);
    check(node_commit == 16'h0105, "node_commit port");
    write_ok(A_COMMIT, 32'h0);
    read_check(A_COMMIT, 32'h0105);
    write_ok(A_HOLD, 32'hABCD_1234);
    model_hold = 16'h1234;
    read_check(A_HOLD, 32'h1234);
    check(node_hold == 16'h1234, "node_hold port");
    write_ok(A_HOLD, 32'h0000_8001);
    model_hold = 16'h8001;
    read_check(A_HOLD, 32'h8001);

    // VALID bits come from the update passes, writes only clear them
    write_ok(A_VALID, 32'hFFFF_FFFF);
    read_check(A_VALID, 32'h0);
    run_update(4, 20);
    run_update(9, 20);
    model_valid = 16'h0210;
    read_check(A_VALID, 32'h0210);
    write_ok(A_VALID, 32'h0000_0010);
    model_valid = 16'h0200;
    read_check(A_VALID, 32'h0200);
    check(node_valid == 16'h0200, "node_valid port");

    // Commit taken by an update of that node
    run_update(0, 20);
    model_commit = 16'h0104;
    model_valid = 16'h0201;
    read_check(A_COMMIT, 32'(model_commit));
    read_check(A_VALID, 32'(model_valid));
    clear_event_counts();
    write_ok(A_STATUS, 32'h7);

    // Read-only status of the rx side
    @(posedge rx_clk);
    last_node <= 4'hB;
    burst_count <= 16'hBEEF;
    last_toff <= 16'h8123;
    last_sigma2 <= 24'hFEDCBA;
    format_count <= 16'hFFFF;
    read_check(A_LAST_BURST, 32'hBEEF_000B);
    read_check(A_LAST_TOFF, 32'h0000_8123);
    read_check(A_LAST_SIGMA2, 32'h00FE_DCBA);
    read_check(A_FORMAT_COUNT, 32'h0000_FFFF);
    write_ok(A_LAST_BURST, 32'h0);
    write_ok(A_FORMAT_COUNT, 32'h0);
    read_check(A_LAST_BURST, 32'hBEEF_000B);
    read_check(A_FORMAT_COUNT, 32'h0000_FFFF);
    read_check(A_CTRL, 32'h0);
    value = {$urandom} & 32'h0000_FFFF;
    @(posedge rx_clk);
    last_toff <= value[15:0];
    read_check(A_LAST_TOFF, value);
  endtask

  task automatic test_apply();
    // Shadow writes reach the rx side only through APPLY, and only at take_set
    write_ok(A_ALPHA, 32'd100);
    write_ok(A_THRESH1 + 16'd8, 32'd1234);
    shadow_alpha = 9'd100;
    shadow_thresh[2] = 16'd1234;
    pulse_take_set();
    check(alpha == ALPHA_RESET, "ALPHA reached rx without APPLY");
    write_ok(A_CTRL, 32'h1);
    rx_cycles(5);
    check(alpha == ALPHA_RESET, "APPLY changed the set in use before take_set");
    pulse_take_set();
    rx_cycles(1);
    check(alpha == 9'd100 && thresh[47:32] == 16'd1234, "set not taken at take_set");
    for (int b = 0; b < 10; b++) begin
      check(thresh[16*b +: 16] == shadow_thresh[b], $sformatf("THRESH%0d in use", b + 1));
    end

    // A write between APPLYs and CTRL with bit 0 clear leave the rx side alone
    write_ok(A_ALPHA, 32'd200);
    shadow_alpha = 9'd200;
    write_ok(A_CTRL, 32'hFFFF_FFFE);
    pulse_take_set();
    rx_cycles(1);
    check(alpha == 9'd100, "set changed without APPLY");

    // APPLY during a burst waits for the next take_set
    write_ok(A_ALPHA, 32'd300);
    shadow_alpha = 9'd300;
    write_ok(A_CTRL, 32'h1);
    rx_cycles(3);
    check(alpha == 9'd100, "APPLY took effect within a burst");
    pulse_take_set();
    rx_cycles(1);
    check(alpha == 9'd300, "ALPHA above 256 not passed as written");
    read_check(A_ALPHA, 32'd300);
  endtask

  task automatic test_window();
    logic [31:0] value [8];
    int          node [8];
    int          word [8];
    int          half [8];

    for (int n = 0; n < 8; n++) begin
      node[n] = $urandom_range(0, 15);
      word[n] = (n == 0) ? 239 : $urandom_range(0, 239);
      half[n] = n % 2;
      value[n] = $urandom;
      write_ok(window_address(node[n], word[n], half[n]), value[n]);
      check(window_memory[{4'(node[n]), 8'(word[n]), 1'(half[n])}] === value[n],
            "window write did not reach the table");
    end
    for (int n = 7; n >= 0; n--) begin
      if (window_memory[{4'(node[n]), 8'(word[n]), 1'(half[n])}] === value[n]) begin
        read_check(window_address(node[n], word[n], half[n]), value[n]);
      end
    end
  endtask

  task automatic test_update_waits();
    result_t r;
    realtime start_time;
    realtime fall_time;

    // The pass of node 5 takes the commit that is set before it starts
    write_ok(A_COMMIT, 32'h0020);
    model_commit |= 16'h0020;
    write_ok(A_HOLD, 32'h0);
    model_hold = 16'h0;
    window_memory[{4'd5, 8'd7, 1'b0}] = 32'h1111_2222;
    fork
      run_update(5, 400);
      begin
        rx_cycles(4);
        start_time = $realtime;

        // No wait: window read of the node, window write of another node, writes without its bit
        ahb_do(1'b0, window_address(5, 7, 0), 32'd0, 3'd2, r);
        check(r.resp == 1'b0 && r.rdata == 32'h1111_2222 && upd_busy, "window read during the update");
        ahb_do(1'b1, window_address(6, 7, 0), 32'h3333_4444, 3'd2, r);
        check(r.resp == 1'b0 && upd_busy, "window write to another node waited");
        ahb_do(1'b1, A_HOLD, 32'h0001, 3'd2, r);
        check(r.resp == 1'b0 && upd_busy, "HOLD write without the node's bit waited");
        ahb_do(1'b1, A_VALID, 32'h0002, 3'd2, r);
        check(r.resp == 1'b0 && upd_busy, "VALID write without the node's bit waited");
        ahb_do(1'b1, A_COMMIT, 32'h0008, 3'd2, r);
        check(r.resp == 1'b0 && upd_busy, "COMMIT write without the node's bit waited");

        // Wait: window write to the node under update
        ahb_do(1'b1, window_address(5, 7, 0), 32'h5555_6666, 3'd2, r);
        check(r.resp == 1'b0 && !upd_busy && r.done_time > busy_fall_time && busy_fall_time > start_time,
              "window write to the node under update did not wait");
        check(window_memory[{4'd5, 8'd7, 1'b0}] == 32'h5555_6666, "window write lost");
      end
    join
    model_hold = 16'h0001;
    model_valid = (model_valid & ~16'h0002) | 16'h0020;
    model_commit = (model_commit & ~16'h0020) | 16'h0008;
    read_check(A_COMMIT, 32'(model_commit));
    read_check(A_VALID, 32'(model_valid));
    read_check(A_HOLD, 32'(model_hold));

    // COMMIT, HOLD and VALID writes with the node's bit wait for the pass to end. The commit
    // written during the pass of node 9 survives it, and the next pass takes it.
    write_ok(A_COMMIT, 32'h0200);
    fork
      run_update(9, 300);
      begin
        rx_cycles(4);
        fall_time = busy_fall_time;
        ahb_do(1'b1, A_COMMIT, 32'h0200, 3'd2, r);
        check(r.resp == 1'b0 && busy_fall_time > fall_time && r.done_time > busy_fall_time,
              "COMMIT write with the node's bit did not wait");
      end
    join
    model_commit |= 16'h0200;
    model_valid |= 16'h0200;
    read_check(A_COMMIT, 32'(model_commit));
    read_check(A_VALID, 32'(model_valid));

    fork
      run_update(9, 300);
      begin
        rx_cycles(4);
        fall_time = busy_fall_time;
        ahb_do(1'b1, A_HOLD, 32'h0201, 3'd2, r);
        check(r.resp == 1'b0 && busy_fall_time > fall_time && r.done_time > busy_fall_time,
              "HOLD write with the node's bit did not wait");
      end
    join
    model_commit &= ~16'h0200;
    model_hold = 16'h0201;
    read_check(A_HOLD, 32'(model_hold));
    read_check(A_COMMIT, 32'(model_commit));

    fork
      run_update(9, 300);
      begin
        rx_cycles(4);
        fall_time = busy_fall_time;
        ahb_do(1'b1, A_VALID, 32'h0200, 3'd2, r);
        check(r.resp == 1'b0 && busy_fall_time > fall_time && r.done_time > busy_fall_time,
              "VALID write with the node's bit did not wait");
      end
    join
    model_valid &= ~16'h0200;
    read_check(A_VALID, 32'(model_valid));
    write_ok(A_HOLD, 32'h0);
    model_hold = 16'h0;
    write_ok(A_STATUS, 32'h7);
  endtask

  // A pass that outlasts the wait limit of 640 rx_clk cycles: a window write to its node and
  // a HOLD write with its bit each end with ERROR, within the 281 wait states of the rated
  // clocks, and change nothing. The same writes go through once the pass has ended.
  task automatic test_wait_limit();
    result_t r;

    write_ok(window_address(5, 9, 1), 32'h1234_5678);
    write_ok(A_HOLD, 32'h0001);
    model_hold = 16'h0001;
    fork
      run_update(5, 1600);
      begin
        rx_cycles(4);
        ahb_do(1'b1, window_address(5, 9, 1), 32'h9ABC_DEF0, 3'd2, r);
        check(r.resp == 1'b1 && r.shape_ok && upd_busy && r.waits >= 272 && r.waits <= 281,
              $sformatf("window write past the wait limit: resp %b, %0d wait states", r.resp, r.waits));
        ahb_do(1'b1, A_HOLD, 32'h0021, 3'd2, r);
        check(r.resp == 1'b1 && r.shape_ok && upd_busy && r.waits >= 272 && r.waits <= 281,
              $sformatf("HOLD write past the wait limit: resp %b, %0d wait states", r.resp, r.waits));
      end
    join
    model_valid |= 16'h0020;
    check(window_memory[{4'd5, 8'd9, 1'b1}] == 32'h1234_5678, "window write that got ERROR changed the word");
    read_check(A_HOLD, 32'(model_hold));
    read_check(A_VALID, 32'(model_valid));

    write_ok(window_address(5, 9, 1), 32'h9ABC_DEF0);
    read_check(window_address(5, 9, 1), 32'h9ABC_DEF0);
    write_ok(A_HOLD, 32'h0021);
    read_check(A_HOLD, 32'h0021);
    write_ok(A_HOLD, 32'h0);
    model_hold = 16'h0;
    write_ok(A_STATUS, 32'h7);
  endtask

  task automatic test_events();
    logic [31:0] data;

    // One event at a time, with the interrupt
    write_ok(A_STATUS, 32'h7);
    write_ok(A_IRQ_ENABLE, 32'h1);
    clear_event_counts();
    for (int n = 0; n < 6; n++) begin
      logic burst;
      burst = n % 2 == 0;
      pulse_events(burst, !burst);
      wait_status_bit(burst ? 0 : 1, 40);
      repeat (3) @(negedge hclk);
      check(irq == burst, $sformatf("irq %b with STATUS.%s", irq, burst ? "BURST" : "FORMAT"));
      write_ok(A_STATUS, burst ? 32'h1 : 32'h2);
      repeat (40) @(negedge hclk);
      read_check(A_STATUS, 32'h0);
      check(irq == 1'b0, "irq stays high after clearing");
    end
    check(h_set_count[0] == 3 && h_set_count[1] == 3, "event count");

    // Bursts of events: none is lost, none is made up
    write_ok(A_IRQ_ENABLE, 32'h3);
    for (int n = 0; n < 5; n++) begin
      for (int k = 0; k < 20; k++) begin
        @(posedge rx_clk);
        ev_burst <= $urandom_range(0, 2) == 0;
        ev_format <= $urandom_range(0, 4) == 0;
      end
      @(posedge rx_clk);
      ev_burst <= 1'b1;
      ev_format <= 1'b1;
      @(posedge rx_clk);
      ev_burst <= 1'b0;
      ev_format <= 1'b0;
      repeat (30) @(negedge hclk);
      check(last_set_time[0] > last_event_time[0] && last_set_time[1] > last_event_time[1],
            "last event of a burst not reported");
      read_check(A_STATUS, 32'h3);
      check(irq, "irq low with enabled status");
      write_ok(A_STATUS, 32'h3);
    end
    write_ok(A_IRQ_ENABLE, 32'h0);
  endtask

  // A random mix of pipelined accesses, checked against the reference state
  typedef struct {
    int          id;
    logic        write;
    logic [15:0] addr;
    logic        expect_error;
    logic        check_data;
    logic [31:0] expected;
  } job_t;

  task automatic test_random_traffic(input int count);
    job_t    jobs [$];
    job_t    job;
    result_t r;
    int      kind;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic [12:0] index;
    int          threshold;

    for (int n = 0; n < count; n++) begin
      kind = $urandom_range(0, 9);
      job.write = 1'($urandom_range(0, 1));
      size = 3'd2;
      if ($urandom_range(0, 9) == 0) begin
        size = 3'($urandom_range(0, 1));
      end
      wdata = $urandom;
      job.expect_error = job.write && size != 3'd2;
      job.check_data = !job.write;
      job.expected = 32'd0;
      case (kind)
        0: begin
          job.addr = A_ALPHA;
          if (job.write && !job.expect_error) shadow_alpha = wdata[8:0];
          job.expected = 32'(shadow_alpha);
        end
        1: begin
          threshold = $urandom_range(0, 9);
          job.addr = A_THRESH1 + 16'(4 * threshold);
          if (job.write && !job.expect_error) shadow_thresh[threshold] = wdata[15:0];
          job.expected = 32'(shadow_thresh[threshold]);
        end
        2: begin
          job.addr = A_COMMIT;
          if (job.write && !job.expect_error) model_commit |= wdata[15:0];
          job.expected = 32'(model_commit);
        end
        3: begin
          job.addr = A_HOLD;
          if (job.write && !job.expect_error) model_hold = wdata[15:0];
          job.expected = 32'(model_hold);
        end
        4: begin
          job.addr = A_VALID;
          if (job.write && !job.expect_error) model_valid &= ~wdata[15:0];
          job.expected = 32'(model_valid);
        end
        5, 6: begin
          job.addr = window_address($urandom_range(0, 15), $urandom_range(0, 255), $urandom_range(0, 1));
          index = job.addr[14:2];
          if (job.addr[10:7] == 4'hF) begin
            job.expect_error = 1'b1;
          end else if (job.write && !job.expect_error) begin
            shadow_window[index] = wdata;
          end
          job.expected = shadow_window.exists(index) ? shadow_window[index] : 32'd0;
        end
        7: begin
          job.addr = A_ID;
          job.expected = 32'h5542_5201;
        end
        8: begin
          job.addr = A_LAST_BURST;
          job.expected = {burst_count, 12'd0, last_node};
        end
        default: begin
          case ($urandom_range(0, 5))
            0:       job.addr = 16'h0030;
            1:       job.addr = 16'h003C;
            2:       job.addr = 16'h0068;
            3:       job.addr = 16'h0100;
            4:       job.addr = 16'h4000;
            default: job.addr = 16'h7FFC;
          endcase
          job.expected = 32'd0;
        end
      endcase
      if (!job.write) begin
        job.addr[1:0] = 2'($urandom);
        size = 3'($urandom_range(0, 2));
      end
      if (job.expect_error) begin
        job.check_data = 1'b0;
      end
      ahb_start(job.write, job.addr, wdata, size, job.id);
      jobs.push_back(job);
    end
    foreach (jobs[i]) begin
      ahb_wait(jobs[i].id, r);
      check(!r.aborted && r.resp == jobs[i].expect_error && r.shape_ok,
            $sformatf("random %s %h: resp %b, expected %b", jobs[i].write ? "write" : "read",
                      jobs[i].addr, r.resp, jobs[i].expect_error));
      if (!r.resp && is_rx_address(jobs[i].addr)) begin
        note_rx_waits(r);
      end
      if (!r.resp && !is_rx_address(jobs[i].addr)) begin
        check(r.waits == 0, $sformatf("local access %h with %0d wait states", jobs[i].addr, r.waits));
      end
      if (jobs[i].check_data) begin
        check(r.rdata === jobs[i].expected, $sformatf("random read %h: %h, expected %h",
                                                      jobs[i].addr, r.rdata, jobs[i].expected));
      end
    end
  endtask

  task automatic sync_shadow_window();
    shadow_window = window_memory;
  endtask

  // RX RESET ALONE
  // An rx access is started and rx_rst_n falls a varying time later: the access ends with
  // ERROR or, if it was already answered, OKAY. The hclk side keeps its registers.
  task automatic test_rx_reset(input int phase);
    result_t r;
    int      id;
    logic    write;
    logic [15:0] addr;
    logic [31:0] data;

    write_ok(A_ALPHA, 32'd77);
    shadow_alpha = 9'd77;
    write_ok(A_IRQ_ENABLE, 32'h4);
    write_ok(A_HOLD, 32'h00FF);
    write_ok(A_STATUS, 32'h7);
    write = 1'(phase % 2);
    addr = (phase % 3 == 0) ? window_address(1, 2, 0) : A_HOLD;
    ahb_start(write, addr, 32'h0000_0F0F, 3'd2, id);
    fork
      ahb_wait(id, r);
      begin
        #(1.0 + 11.3 * phase);
        rx_rst_n = 1'b0;
        #(100.0);
        wait_rx_reset_state(1'b1);

        // While it lasts: rx accesses fail at once, local ones work
        expect_error(1'b0, A_HOLD, 3'd2);
        expect_error(1'b1, A_CTRL, 3'd2);
        expect_error(1'b0, window_address(0, 0, 0), 3'd2);
        read_check(A_STATUS, 32'hC);
        read_check(A_ALPHA, 32'd77);
        check(irq == 1'b1, "irq low with STATUS.LOST enabled");
        rx_rst_n = 1'b1;
      end
    join
    check(!r.aborted, "access lost in rx reset");
    if (r.resp == 1'b0 && !write && addr == A_HOLD) begin
      check(r.rdata == 32'h00FF, "read answered before the reset");
    end
    if (r.resp == 1'b0) begin
      n_rx_reset_okay++;
    end else begin
      n_rx_reset_error++;
    end
    wait_rx_reset_state(1'b0);

    // The rx side sets LOST once more by an event as its reset ends, so that event must be in
    // before the clear.
    repeat (10) @(negedge hclk);
    model_rx_reset();
    read_check(A_STATUS, 32'h4);
    write_ok(A_STATUS, 32'h4);
    read_check(A_STATUS, 32'h0);
    read_check(A_HOLD, 32'h0);
    read_check(A_VALID, 32'h0);
    read_check(A_ALPHA, 32'd77);
    check(alpha == ALPHA_RESET && thresh == THRESH_RESET && node_hold == 16'd0,
          "rx side not at reset values");
    write_ok(A_HOLD, 32'h0042);
    read_check(A_HOLD, 32'h0042);
    write_ok(A_HOLD, 32'h0);
    write_ok(A_IRQ_ENABLE, 32'h0);
    sync_shadow_window();
  endtask

  // HCLK RESET ALONE
  // A HOLD write or window write is cut by hresetn at a varying time: it may or may not be
  // done, the hclk side returns to reset and the channel works afterwards.
  task automatic test_h_reset(input int phase);
    result_t r;
    int      id;
    logic [15:0] addr;
    logic [31:0] data;
    logic [8:0]  alpha_before;

    write_ok(A_HOLD, 32'h0011);
    write_ok(A_ALPHA, 32'd99);
    write_ok(A_IRQ_ENABLE, 32'h7);
    write_ok(A_STATUS, 32'h7);
    alpha_before = alpha;
    addr = (phase % 2 == 0) ? A_HOLD : window_address(7, 100, 1);
    window_memory[{4'd7, 8'd100, 1'b1}] = 32'h0000_0011;

    // A slow window answer keeps the rx side busy past the hclk reset
    window_latency = (phase % 4 == 1) ? 60 : 5;
    ahb_start(1'b1, addr, 32'h0000_0022, 3'd2, id);
    fork
      ahb_wait(id, r);
      begin
        #(1.0 + 11.7 * phase);
        hresetn = 1'b0;
        #(100.0);
        check(irq == 1'b0, "irq high in hclk reset");
        hresetn = 1'b1;
      end
    join
    while (!h_rst_q_n) begin
      @(negedge hclk);
    end

    // The rx state is kept through the hclk reset, so an rx access right after it is served.
    read_ok(addr, data);
    check(data == 32'h11 || data == 32'h22, $sformatf("write cut by hclk reset left %h", data));
    model_h_reset();
    read_check(A_ALPHA, 32'(ALPHA_RESET));
    read_check(A_IRQ_ENABLE, 32'h0);
    read_check(A_STATUS, 32'h0);
    check(irq == 1'b0, "irq high after hclk reset");
    window_latency = 5;
    check(alpha == alpha_before, "hclk reset changed the rx side");
    if (data == 32'h22) begin
      n_h_reset_done++;
    end else begin
      n_h_reset_not_done++;
    end
    write_ok(addr, 32'h0000_0033);
    read_check(addr, 32'h0000_0033);
    write_ok(A_HOLD, 32'h0);
    model_hold = 16'h0;
    sync_shadow_window();
  endtask

  // An event offered by the rx side while hclk is in reset is reported after it
  task automatic test_event_in_h_reset();
    hresetn = 1'b0;
    #(30.0);
    pulse_events(1'b0, 1'b1);
    #(100.0);
    hresetn = 1'b1;
    while (!h_rst_q_n) begin
      @(negedge hclk);
    end
    repeat (10) @(negedge hclk);
    model_h_reset();
    read_check(A_STATUS, 32'h2);
    write_ok(A_STATUS, 32'h2);
    read_check(A_STATUS, 32'h0);
  endtask

  // An rx reset that starts and ends within an hclk reset: the hclk side never sees RXRST, and
  // the event sent as the rx reset ends sets LOST.
  task automatic test_lost_in_h_reset();
    write_ok(A_STATUS, 32'h7);
    hresetn = 1'b0;
    #(30.0);
    rx_rst_n = 1'b0;
    wait_rx_reset_state(1'b1);
    rx_rst_n = 1'b1;
    wait_rx_reset_state(1'b0);
    check(!h_rst_q_n, "hclk reset ended before the rx reset");
    hresetn = 1'b1;
    while (!h_rst_q_n) begin
      @(negedge hclk);
    end
    repeat (10) @(negedge hclk);
    model_h_reset();
    model_rx_reset();
    read_check(A_STATUS, 32'h4);
    write_ok(A_STATUS, 32'h4);
    read_check(A_STATUS, 32'h0);
    sync_shadow_window();
  endtask

  // MAIN
  real rx_periods [8] = '{8.51, 3.1, 5.3, 11.9, 19.7, 20.0, 27.3, 47.0};

  initial begin
    model_h_reset();
    model_rx_reset();
    #(95.0);
    rx_rst_n = 1'b1;
    hresetn = 1'b1;
    while (!h_rst_q_n || !rx_rst_q_n || rx_in_reset_h) begin
      @(negedge hclk);
    end

    // Both resets released together report the lost node table once.
    repeat (10) @(negedge hclk);
    read_check(A_STATUS, 32'h4);
    write_ok(A_STATUS, 32'h4);

    test_reset_values();
    test_local_registers();
    test_errors();
    test_rx_registers();
    test_apply();
    test_window();
    test_update_waits();
    test_wait_limit();
    test_events();
    sync_shadow_window();
    clear_event_counts();

    // Random clock ratios for both channels
    foreach (rx_periods[i]) begin
      rx_half = rx_periods[i] / 2.0;
      gap_percent = (i % 3) * 20;
      repeat (10) @(negedge hclk);
      test_random_traffic(60);
      test_events();
      $display("rx_clk %0.2f ns: rx accesses %0d, wait states %0d to %0d", rx_periods[i],
               rx_accesses, rx_waits_min, rx_waits_max);
    end
    rx_half = 4.255;
    gap_percent = 0;

    // Resets of one side in mid-transfer
    for (int phase = 0; phase < 24; phase++) begin
      clear_event_counts();
      test_rx_reset(phase);
    end
    for (int phase = 0; phase < 24; phase++) begin
      clear_event_counts();
      test_h_reset(phase);
    end
    test_event_in_h_reset();
    test_lost_in_h_reset();
    test_random_traffic(100);

    $display("rx reset: %0d ended OKAY, %0d ERROR; hclk reset: %0d writes done, %0d not",
             n_rx_reset_okay, n_rx_reset_error, n_h_reset_done, n_h_reset_not_done);
    $display("checks %0d, window reads %0d, writes %0d", checks, window_reads, window_writes);
    check(n_rx_reset_error > 0 && n_h_reset_done > 0 && n_h_reset_not_done > 0,
          "reset phases did not cover both outcomes");
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(5ms);
    $display("watchdog at %0t", $time);
    $display("UNIT FAIL (watchdog)");
    $finish;
  end

endmodule
