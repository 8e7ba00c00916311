`timescale 1ns/1ps

module ubr_wait_tb;

  import ubr_model_pkg::*;
  import ubr_tb_pkg::*;

  localparam real HCLK_PERIOD = 20.0;
  localparam int MAX_FREE_WAITS = 11;        // a window access at the rated clocks
  localparam int GIVE_UP_WAITS = 20000;

  // REGISTER OFFSETS
  localparam logic [15:0] A_STATUS = 16'h0008;
  localparam logic [15:0] A_ALPHA = 16'h0010;
  localparam logic [15:0] A_COMMIT = 16'h0014;
  localparam logic [15:0] A_HOLD = 16'h0018;
  localparam logic [15:0] A_VALID = 16'h001C;
  localparam logic [15:0] A_LAST_BURST = 16'h0020;

  // CLOCKS AND RESETS
  real  rx_period = 8.51;
  int   seed = 1;

  // Every access ends within 5 + 650 T_rx / T_h wait states, 281 at the rated clocks, and a
  // write that waits for a pass is given 640 rx_clk cycles before its ERROR (Ponokai-UBR
  // interface, AHB-Lite slave).
  int max_wait_states;
  int min_error_waits;

  logic rx_clk = 1'b0;
  logic hclk = 1'b0;
  logic rx_rst_n = 1'b1;
  logic hresetn = 1'b1;

  // PORTS
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [47:0] s_axis_tdata = '0;
  logic [7:0]  s_axis_tuser = '0;
  logic        s_axis_tlast = 1'b0;
  logic        toff_valid;
  logic [15:0] toff_data;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic [63:0] m_axis_tdata;
  logic [7:0]  m_axis_tuser;
  logic        m_axis_tlast;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        irq;
  logic [7:0]  scan_out;

  ubr dut (
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .toff_valid    (toff_valid),
    .toff_data     (toff_data),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // The rx_clk phase against hclk changes with the seed.
  initial begin
    void'($value$plusargs("period_ns=%f", rx_period));
    void'($value$plusargs("seed=%d", seed));
    max_wait_states = 5 + int'($floor(650.0 * rx_period / HCLK_PERIOD));
    min_error_waits = int'($floor(640.0 * rx_period / HCLK_PERIOD));
    #(rx_period * real'(seed % 5) / 5.0);
    forever begin
      #(rx_period / 2.0);
      rx_clk = ~rx_clk;
    end
  end

  initial begin
    forever begin
      #(HCLK_PERIOD / 2.0);
      hclk = ~hclk;
    end
  end

  longint h_cycle = 0;

  always @(posedge hclk)
    h_cycle++;

  // MESSAGES
  int errors = 0;
  int checks = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30)
      $display("ERROR at %0t: %s", $realtime, text);
  endfunction

  function automatic void finish_run();
    if (errors == 0) begin
      $display("checks %0d", checks);
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in %0d checks", errors, checks);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  initial begin
    #(3.0e6);
    $display("watchdog: run not finished after 3 ms");
    $display("BENCH FAIL");
    $finish;
  end

  // STREAM SOURCE
  typedef struct {
    logic [47:0] data;
    logic [7:0]  user;
    logic        last;
    int          gap;                      // rx_clk cycles without a beat before this one
  } beat_t;

  ubr_model   model;
  ubr_prng    rng;
  ubr_channel chan;
  beat_t      src_q [$];
  beat_t      src_beat;
  bit         src_have = 1'b0;
  int         src_gap = -1;
  int         b_beats = 0;                 // probe-B beats of the burst taken so far
  bit         await_pass = 1'b0;
  int         passes = 0;
  realtime    pass_end_time = 0;

  always @(negedge rx_clk) begin
    if (!src_have && src_q.size() > 0) begin
      if (src_gap < 0)
        src_gap = src_q[0].gap;
      if (src_gap > 0) begin
        src_gap--;
      end else begin
        src_beat = src_q.pop_front();
        src_have = 1'b1;
        src_gap = -1;
      end
    end
    s_axis_tvalid = src_have;
    s_axis_tdata = src_have ? src_beat.data : '0;
    s_axis_tuser = src_have ? src_beat.user : '0;
    s_axis_tlast = src_have && src_beat.last;
    #0.1;

    // The pass has written its last word where s_axis_tready rises after probe B.
    if (await_pass && s_axis_tready) begin
      await_pass = 1'b0;
      passes++;
      pass_end_time = $realtime - 0.1 - rx_period / 2.0;
    end
    if (src_have && s_axis_tready && rx_rst_n) begin
      void'(model.beat(src_beat.data, src_beat.user, src_beat.last));
      if (src_beat.user[5:4] == 2'd2) begin
        b_beats++;
        await_pass = src_beat.last;
      end
      src_have = 1'b0;
    end
  end

  // AHB-LITE MASTER
  // Pipelined: the address phase of a following transfer is on the bus during the data phase
  // of the one before, and both move at the edge where hreadyout is high.
  typedef struct {
    bit          write;
    logic [15:0] addr;
    logic [31:0] data;                     // write data, or the read data once done
    bit          error;
    int          waits;
    longint      end_cycle;                // hclk edge that ends the data phase
    realtime     end_time;
  } transfer_t;

  transfer_t bus [2];
  int        bus_count = 0;

  task automatic ahb_run();
    int address;
    int data;
    int next;
    bit ready;
    bit error_open;
    address = -1;
    data = -1;
    next = 0;
    ready = 1'b1;
    error_open = 1'b0;
    do begin
      @(negedge hclk);
      if (ready) begin
        if (data >= 0) begin
          bus[data].end_cycle = h_cycle;
          bus[data].end_time = $realtime - HCLK_PERIOD / 2.0;
        end
        data = address;
        address = next < bus_count ? next : -1;
        if (address >= 0)
          next++;
        ahb_hsel = address >= 0;
        ahb_htrans = address >= 0 ? 2'b10 : 2'b00;
        ahb_haddr = address >= 0 ? bus[address].addr : '0;
        ahb_hwrite = address >= 0 && bus[address].write;
        ahb_hwdata = data >= 0 && bus[data].write ? bus[data].data : '0;
      end
      #0.1;
      ready = ahb_hreadyout;
      if (data >= 0) begin
        if (!ready) begin
          bus[data].waits++;
          if (error_open)
            fail($sformatf("ERROR response to %h longer than two cycles", bus[data].addr));
          error_open = ahb_hresp;
          if (bus[data].waits > GIVE_UP_WAITS) begin
            fail($sformatf("access to %h not ended after %0d wait states", bus[data].addr, bus[data].waits));
            finish_run();
          end
        end else begin
          bus[data].error = ahb_hresp;
          if (!bus[data].write)
            bus[data].data = ahb_hrdata;
          if (ahb_hresp && !error_open)
            fail($sformatf("ERROR response to %h took one cycle", bus[data].addr));
          if (!ahb_hresp && error_open)
            fail($sformatf("ERROR response to %h dropped before its second cycle", bus[data].addr));
          error_open = 1'b0;
        end
      end
    end while (address >= 0 || data >= 0);
  endtask

  function automatic transfer_t transfer(bit write, logic [15:0] addr, logic [31:0] data = '0);
    return '{write, addr, data, 1'b0, 0, 0, 0};
  endfunction

  function automatic string response(transfer_t done);
    return done.error ? "ERROR" : "OKAY";
  endfunction

  task automatic access(transfer_t request, output transfer_t done);
    bus[0] = request;
    bus_count = 1;
    ahb_run();
    done = bus[0];
  endtask

  task automatic access_pair(transfer_t first, transfer_t second, output transfer_t first_done,
                             output transfer_t second_done);
    bus[0] = first;
    bus[1] = second;
    bus_count = 2;
    ahb_run();
    first_done = bus[0];
    second_done = bus[1];
  endtask

  // ACCESSES THAT MEET NO PASS
  int max_free_waits = 0;

  task automatic free_access(string what, transfer_t request, output transfer_t done);
    access(request, done);
    checks++;
    if (done.waits > max_free_waits)
      max_free_waits = done.waits;
    if (done.error)
      fail($sformatf("%s got ERROR", what));
    if (done.waits > MAX_FREE_WAITS)
      fail($sformatf("%s took %0d wait states, more than %0d", what, done.waits, MAX_FREE_WAITS));
  endtask

  task automatic check_reg(string what, logic [15:0] addr, logic [31:0] expected);
    transfer_t done;
    free_access({what, " read"}, transfer(1'b0, addr), done);
    checks++;
    if (done.data !== expected)
      fail($sformatf("%s: read %h, expected %h", what, done.data, expected));
  endtask

  task automatic write_ok(string what, logic [15:0] addr, logic [31:0] data);
    transfer_t done;
    free_access(what, transfer(1'b1, addr, data), done);
  endtask

  // NODES AND WORDS UNDER TEST
  int          node;
  int          other;                      // set with the node in HOLD writes
  int          spare;                      // HOLD bit written alone during the pause
  int          word;
  int          half;
  logic [31:0] alpha_shadow;

  function automatic logic [15:0] window_addr(int n, int w, int h);
    return 16'h8000 | 16'(n << 11) | 16'(w << 3) | 16'(h << 2);
  endfunction

  task automatic wait_rx(int cycles);
    repeat (cycles) @(negedge rx_clk);
  endtask

  // RESETS
  // Both resets are pulsed once before the real reset, so that from any start state the
  // synchronizers see a falling edge.
  task automatic power_up();
    transfer_t done;
    int tries;
    #1.0;
    rx_rst_n = 1'b0;
    hresetn = 1'b0;
    #80.0;
    rx_rst_n = 1'b1;
    hresetn = 1'b1;
    #100.0;
    rx_rst_n = 1'b0;
    hresetn = 1'b0;
    #200.0;
    @(negedge hclk);
    rx_rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (3) @(negedge hclk);

    tries = 0;
    do begin
      free_access("STATUS read after power-up", transfer(1'b0, A_STATUS), done);
      tries++;
    end while (done.data[3] && tries < 20);
    checks++;
    if (done.data[3])
      fail("STATUS.RXRST still set after power-up");
  endtask

  // BURSTS
  function automatic void queue_symbol(int kind, bit last_symbol, int air, int pause_after, int pause_cycles);
    beat_t beat;
    real   h_i;
    real   h_q;
    real   x_i;
    real   x_q;
    int    s;
    for (int w = 0; w < BEATS; w++) begin
      for (int lane = 0; lane < 2; lane++) begin
        s = 2 * w + lane;
        chan.response(s + 16, air, h_i, h_q);
        if (kind == 0) begin
          x_i = rng.below(2) ? 0.7 : -0.7;
          x_q = rng.below(2) ? 0.7 : -0.7;
        end else begin
          x_i = (kind == 1 ? model.pattern_a[s] : model.pattern_b[s]) ? -1.0 : 1.0;
          x_q = 0.0;
        end
        beat.data[24 * lane +: 12] = 12'(quantize12(h_i * x_i - h_q * x_q + chan.noise * rng.gauss()));
        beat.data[24 * lane + 12 +: 12] = 12'(quantize12(h_i * x_q + h_q * x_i + chan.noise * rng.gauss()));
      end
      beat.user = {1'b0, last_symbol, 2'(kind), 4'(node)};
      beat.last = w == BEATS - 1;
      beat.gap = w == pause_after + 1 ? pause_cycles : 0;
      src_q.push_back(beat);
    end
  endfunction

  // probe A, probe B with an optional pause after one of its beats, and one payload symbol
  function automatic void queue_burst(int pause_after = -1, int pause_cycles = 0);
    chan.carrier = 2.0 * PI * rng.uniform();
    queue_symbol(1, 1'b0, 0, -1, 0);
    queue_symbol(2, 1'b0, 1, pause_after, pause_cycles);
    queue_symbol(0, 1'b1, 2, -1, 0);
  endfunction

  task automatic wait_probe_b_beats(int count);
    while (b_beats < count)
      @(negedge rx_clk);
  endtask

  task automatic wait_burst_end(int passes_before);
    while (src_q.size() != 0 || src_have)
      @(negedge rx_clk);
    wait_rx(40);
    checks++;
    if (passes != passes_before + 1)
      fail($sformatf("%0d update passes seen for one burst", passes - passes_before));
  endtask

  // WRITES THAT WAIT FOR A PASS OF THE NODE
  localparam int KINDS = 4;
  localparam string KIND_NAME [KINDS] = '{"window write", "HOLD write", "COMMIT write", "VALID write"};

  function automatic transfer_t waiting_write(int kind);
    case (kind)
      0: return transfer(1'b1, window_addr(node, word, half), {4'(rng.below(11)), 4'(rng.below(11)), 24'(rng.next())});
      1: return transfer(1'b1, A_HOLD, 32'((16'h1 << node) | (16'h1 << other)));
      2: return transfer(1'b1, A_COMMIT, 32'(16'h1 << node));
      default: return transfer(1'b1, A_VALID, 32'(16'h1 << node));
    endcase
  endfunction

  function automatic void take_effect(int kind, logic [31:0] data);
    case (kind)
      0: model.window_write(node, word, half, data);
      1: model.hold = data[15:0];
      2: model.commit = model.commit | data[15:0];
      default: model.valid = model.valid & ~data[15:0];
    endcase
  endfunction

  task automatic check_node_state(string when);
    check_reg({"window word ", when}, window_addr(node, word, half), model.window_word(node, word, half));
    check_reg({"HOLD ", when}, A_HOLD, 32'(model.hold));
    check_reg({"COMMIT ", when}, A_COMMIT, 32'(model.commit));
    check_reg({"VALID ", when}, A_VALID, 32'(model.valid));
  endtask

  // A burst whose source does not pause, with one waiting write issued early in its probe B.
  // The write must end OKAY, and not before the pass's last write request, which comes two
  // rx_clk cycles before s_axis_tready rises.
  int max_pass_waits = 0;

  task automatic write_in_probe_b(int kind);
    transfer_t request;
    transfer_t done;
    int        early;
    int        passes_before;
    string     what;

    early = 1 + rng.below(30);
    what = $sformatf("%s issued at probe-B beat %0d", KIND_NAME[kind], early);
    passes_before = passes;
    b_beats = 0;
    queue_burst();
    wait_probe_b_beats(early);
    request = waiting_write(kind);
    access(request, done);
    wait_rx(4);
    if (done.waits > max_pass_waits)
      max_pass_waits = done.waits;
    $display("%s: %s after %0d wait states, %0.1f ns after the pass ended", what, response(done), done.waits,
             done.end_time - pass_end_time);

    checks++;
    if (done.error)
      fail($sformatf("%s got ERROR", what));
    else
      take_effect(kind, request.data);
    if (done.waits > max_wait_states)
      fail($sformatf("%s took %0d wait states, more than %0d", what, done.waits, max_wait_states));
    if (passes == passes_before)
      fail($sformatf("%s ended before the pass", what));
    else if (done.end_time < pass_end_time - 2.0 * rx_period)
      fail($sformatf("%s ended at %0t, before the pass ended at %0t", what, done.end_time, pass_end_time));

    wait_burst_end(passes_before);
    check_node_state($sformatf("after the %s", what));
  endtask

  // A burst whose source stops after probe-B beat pause_beat for 100 to 120 us. Each waiting
  // write issued in the pause must end with ERROR within the bound, change nothing, and leave
  // the bus to the ALPHA read behind it. After the pass the same writes must go through.
  int max_pause_waits = 0;

  task automatic writes_in_pause();
    transfer_t requests [KINDS];
    transfer_t done;
    transfer_t after;
    int        pause_beat;
    int        pause_us;
    int        passes_before;
    string     what;

    pause_beat = 60 + rng.below(121);
    pause_us = 100 + rng.below(21);
    $display("node %0d: source pauses for %0d us after probe-B beat %0d", node, pause_us, pause_beat);
    passes_before = passes;
    b_beats = 0;
    queue_burst(pause_beat, int'($ceil(1000.0 * pause_us / rx_period)));
    wait_probe_b_beats(pause_beat + 1);

    // window read of the node, local and rx register reads, a HOLD write without the node's bit
    check_reg("window word in the pause", window_addr(node, word, half), model.window_word(node, word, half));
    check_reg("ALPHA in the pause", A_ALPHA, alpha_shadow);
    check_reg("HOLD in the pause", A_HOLD, 32'(model.hold));
    write_ok("HOLD write without the node's bit in the pause", A_HOLD, 32'(16'h1 << spare));
    model.hold = 16'h1 << spare;

    for (int kind = 0; kind < KINDS; kind++) begin
      requests[kind] = waiting_write(kind);
      what = $sformatf("%s in the pause", KIND_NAME[kind]);
      access_pair(requests[kind], transfer(1'b0, A_ALPHA), done, after);
      if (done.waits > max_pause_waits)
        max_pause_waits = done.waits;
      $display("%s: %s after %0d wait states", what, response(done), done.waits);

      checks++;
      if (!done.error) begin
        fail($sformatf("%s ended OKAY", what));
        take_effect(kind, requests[kind].data);
      end else if (done.waits < min_error_waits) begin
        fail($sformatf("%s got ERROR after %0d wait states, before its 640 rx_clk cycles", what, done.waits));
      end
      if (done.waits > max_wait_states)
        fail($sformatf("%s took %0d wait states, more than %0d", what, done.waits, max_wait_states));
      if (b_beats != pause_beat + 1)
        fail($sformatf("%s ended after the source resumed", what));
      if (after.error || after.waits != 0 || after.end_cycle != done.end_cycle + 1 || after.data !== alpha_shadow)
        fail($sformatf("ALPHA read behind the %s: %s, %0d wait states, %0d cycles after it, read %h", what,
                       response(after), after.waits, after.end_cycle - done.end_cycle, after.data));
    end

    wait_burst_end(passes_before);
    check_node_state("after the writes that got ERROR");
    check_reg("LAST_BURST", A_LAST_BURST, {16'(model.burst_count), 12'h0, 4'(model.last_node)});

    for (int kind = 0; kind < KINDS; kind++) begin
      free_access($sformatf("%s issued again", KIND_NAME[kind]), requests[kind], done);
      if (!done.error)
        take_effect(kind, requests[kind].data);
    end
    check_node_state("after the writes were issued again");
  endtask

  // MAIN
  initial begin
    power_up();
    rng = new(seed);
    model = new();
    chan = new();
    chan.gain = 850.0 + 300.0 * rng.uniform();
    chan.echo_delay = 1.0 + 6.0 * rng.uniform();
    chan.toff = 8.0 * rng.uniform() - 4.0;
    node = rng.below(NODES);
    other = (node + 1 + rng.below(7)) % NODES;
    spare = (node + 8 + rng.below(8)) % NODES;
    word = rng.below(BEATS);
    half = rng.below(2);
    $display("seed %0d, node %0d, word %0d half %0d, rx_clk period %0.3f ns", seed, node, word, half, rx_period);

    // node table as software writes it after a loss
    alpha_shadow = 32'(100 + seed);
    write_ok("ALPHA write", A_ALPHA, alpha_shadow);
    for (int w = 0; w < BEATS; w++) begin
      for (int h = 0; h < 2; h++) begin
        logic [31:0] data;
        data = {4'(rng.below(11)), 4'(rng.below(11)), 12'(rng.below(1400) - 700), 12'(rng.below(1400) - 700)};
        write_ok("window write of the table", window_addr(node, w, h), data);
        model.window_write(node, w, h, data);
      end
    end

    for (int kind = 0; kind < KINDS; kind++)
      write_in_probe_b(kind);
    writes_in_pause();

    $display("largest wait states: %0d for a write in the pause (bound %0d), %0d for a write that waited for the pass,",
             max_pause_waits, max_wait_states, max_pass_waits);
    $display("%0d for an access that met no pass (bound %0d)", max_free_waits, MAX_FREE_WAITS);
    finish_run();
  end

endmodule
