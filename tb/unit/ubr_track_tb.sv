// Unit testbench for the phase tracker: recurrence, error angle and update timing.
module ubr_track_tb;

  import ubr_pkg::*;

  localparam int LANES = 2;
  localparam int BURSTS = 60;
  localparam int WATCHDOG = 400000;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // DUT SIGNALS
  logic              post_valid;
  logic [15:0]       theta_g;
  logic [15:0]       delta;
  logic              bt_valid;
  logic [1:0]        bt_type;
  logic              bt_first_sym;
  logic              bt_last;
  logic [LANES-1:0]  pe_valid;
  logic [LANES-1:0]  pe_last;
  logic [33:0]       pe_i [LANES];
  logic [33:0]       pe_q [LANES];
  logic [15:0]       theta;

  ubr_track #(.LANES(LANES)) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .post_valid   (post_valid),
    .theta_g      (theta_g),
    .delta        (delta),
    .bt_valid     (bt_valid),
    .bt_type      (bt_type),
    .bt_first_sym (bt_first_sym),
    .bt_last      (bt_last),
    .pe_valid     (pe_valid),
    .pe_last      (pe_last),
    .pe_i         (pe_i),
    .pe_q         (pe_q),
    .theta        (theta)
  );

  // BIT-TRUE MODEL
  function automatic longint wrap16(input longint x);
    return longint'($signed(16'(x)));
  endfunction

  function automatic longint wrap34(input longint x);
    return longint'($signed(34'(x)));
  endfunction

  function automatic longint atan_table(input int i);
    int table_values [18] = '{131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326,
                              163, 81, 41, 20, 10, 5, 3, 1};
    return longint'(table_values[i]);
  endfunction

  function automatic bit in_range(input longint x);
    return x >= -(longint'(1) <<< 21) && x <= (longint'(1) <<< 21) - 1;
  endfunction

  function automatic longint vec_angle(input longint big_x, input longint big_y);
    int s;
    longint x;
    longint y;
    longint z;
    longint x_next;
    longint y_next;
    s = 12;
    for (int candidate = 12; candidate >= 0; candidate--) begin
      if (in_range(big_x >>> candidate) && in_range(big_y >>> candidate)) begin
        s = candidate;
      end
    end
    x = big_x >>> s;
    y = big_y >>> s;
    z = 0;
    if (x < 0) begin
      x = -x;
      y = -y;
      z = 524288;
    end
    for (int i = 0; i <= 17; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
        z = z + atan_table(i);
      end else begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
        z = z - atan_table(i);
      end
      x = x_next;
      y = y_next;
    end
    z = z & ((longint'(1) <<< 20) - 1);
    return wrap16((z + 8) >>> 4);
  endfunction

  function automatic longint error_angle(input longint e_i, input longint e_q);
    if (e_i == 0 && e_q == 0) begin
      return 0;
    end
    return vec_angle(e_i, e_q);
  endfunction

  // LANE EMULATION
  // Lane outputs follow each payload beat by LAT_LANE cycles.
  typedef struct {
    longint      due;
    logic        last;
    logic [33:0] value_i [LANES];
    logic [33:0] value_q [LANES];
  } pe_event_t;

  pe_event_t pe_queue [$];

  function automatic logic [33:0] random_pe(input int mode);
    case (mode)
      0: return '0;
      1: return 34'($signed(25'($urandom)));
      2: return 34'($signed(27'($urandom)));
      3: return 34'($urandom_range(0, 4000000));
      default: return ($urandom_range(0, 239) == 0) ? 34'($signed(12'($urandom))) : '0;
    endcase
  endfunction

  // DRIVER STATE
  longint cycle = 0;
  longint checks = 0;
  longint moves = 0;
  int errors = 0;
  int zero_symbols = 0;
  int dropped = 0;
  logic check_enable = 1'b0;
  logic [15:0] expected_theta;
  logic pending_valid = 1'b0;
  logic pending_stop = 1'b0;
  logic [15:0] pending_theta;

  task automatic next_cycle();
    @(posedge clk);
    #1;
    cycle++;
    if (pending_valid) begin
      expected_theta = pending_theta;
      pending_valid = 1'b0;
      check_enable = 1'b1;
    end
    if (pending_stop) begin
      check_enable = 1'b0;
      pending_stop = 1'b0;
    end
    post_valid = 1'b0;
    bt_valid = 1'b0;
    bt_last = 1'($urandom);
    bt_first_sym = 1'($urandom);
    bt_type = 2'($urandom);
    theta_g = 16'($urandom);
    delta = 16'($urandom);
    pe_valid = '0;
    pe_last = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      pe_i[lane] = 34'($urandom);
      pe_q[lane] = 34'($urandom);
    end
    if (pe_queue.size() != 0 && pe_queue[0].due == cycle) begin
      pe_event_t item;
      item = pe_queue.pop_front();
      pe_valid = '1;
      pe_last = {LANES{item.last}};
      for (int lane = 0; lane < LANES; lane++) begin
        pe_i[lane] = item.value_i[lane];
        pe_q[lane] = item.value_q[lane];
      end
    end
  endtask

  task automatic idle(input int count);
    repeat (count) begin
      next_cycle();
    end
  endtask

  task automatic probe_beats();
    for (int beat = 0; beat < 12; beat++) begin
      next_cycle();
      bt_valid = 1'b1;
      bt_type = (beat < 6) ? TYPE_PROBE_A : TYPE_PROBE_B;
      bt_last = beat == 5 || beat == 11;
      bt_first_sym = 1'($urandom);
    end
  endtask

  task automatic run_burst(input int symbols, input int stall_percent, input bit cut);
    longint th;
    longint om;
    longint err_previous;
    longint th_g;
    longint de;
    int length;
    int beat;
    probe_beats();
    idle($urandom_range(1, 40));

    // SEED
    next_cycle();
    post_valid = 1'b1;
    th_g = wrap16(longint'(theta_g));
    de = wrap16(longint'(delta));
    th = wrap16(th_g + de + (de >>> 1));
    om = de;
    err_previous = 0;
    pending_theta = 16'(th);
    pending_valid = 1'b1;
    idle($urandom_range(1, 300));

    // PAYLOAD SYMBOLS
    for (int n = 0; n < symbols; n++) begin
      int mode;
      longint sum_i;
      longint sum_q;
      longint c;
      longint f;
      mode = $urandom_range(0, 4);
      sum_i = 0;
      sum_q = 0;
      // Half of the cut symbols are short, so that some end while the angle of the symbol ahead
      // is still being formed.
      length = BEATS;
      if (cut && n == symbols - 1) begin
        length = ($urandom_range(0, 1) == 1) ? $urandom_range(1, 24) : $urandom_range(1, BEATS);
      end
      beat = 0;
      while (beat < length) begin
        pe_event_t item;
        next_cycle();
        if ($urandom_range(0, 99) < stall_percent) begin
          continue;
        end
        bt_valid = 1'b1;
        bt_type = TYPE_PAYLOAD;
        bt_first_sym = n == 0;
        bt_last = beat == length - 1;
        item.due = cycle + longint'(LAT_LANE);
        item.last = bt_last;
        for (int lane = 0; lane < LANES; lane++) begin
          item.value_i[lane] = random_pe(mode);
          item.value_q[lane] = random_pe(mode);
          sum_i = wrap34(sum_i + longint'($signed(item.value_i[lane])));
          sum_q = wrap34(sum_q + longint'($signed(item.value_q[lane])));
        end
        pe_queue.push_back(item);
        beat++;
      end

      // RECURRENCE AT THE SYMBOL'S LAST BEAT
      // A cut ends the burst, and theta is not used again before the next seed.
      if (cut && n == symbols - 1) begin
        pending_stop = 1'b1;
      end
      c = (n == 0) ? 0 : (err_previous >>> 2);
      f = (n == 0) ? 0 : (err_previous >>> 4);
      th = wrap16(th + om + c);
      om = wrap16(om + f);
      pending_theta = 16'(th);
      pending_valid = 1'b1;
      moves++;
      if (sum_i == 0 && sum_q == 0) begin
        zero_symbols++;
      end
      err_previous = error_angle(sum_i, sum_q);
    end
    idle($urandom_range(LAT_LANE + 20, 400));
  endtask

  initial begin
    post_valid = 1'b0;
    theta_g = '0;
    delta = '0;
    bt_valid = 1'b0;
    bt_type = '0;
    bt_first_sym = 1'b0;
    bt_last = 1'b0;
    pe_valid = '0;
    pe_last = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      pe_i[lane] = '0;
      pe_q[lane] = '0;
    end
    expected_theta = '0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    for (int burst = 0; burst < BURSTS; burst++) begin
      int stall;
      stall = (burst % 3 == 0) ? 0 : $urandom_range(1, 30);
      run_burst($urandom_range(1, 6), stall, burst % 4 == 3);
    end
    $display("bursts %0d, theta moves %0d, cycles checked %0d, zero sums %0d, dropped requests %0d, errors %0d",
             BURSTS, moves, checks, zero_symbols, dropped, errors);
    $display("error held at most %0d cycles after the symbol's last beat, against %0d", ready_worst, BEATS);
    if (errors == 0 && checks > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

  // CHECKER
  always @(negedge clk) begin
    if (rst_n && check_enable) begin
      checks++;
      if (theta !== expected_theta) begin
        if (errors < 10) begin
          $display("cycle %0d: theta %0d, expected %0d", cycle, theta, expected_theta);
        end
        errors++;
      end
    end
  end

  // DROPPED REQUESTS AND ERROR READINESS
  // Readiness counts from the cycle in which a symbol's last beat is in bt to the first cycle
  // in which its error is held.
  longint clock_count = 0;
  longint symbol_ends [$];
  longint requests [$];
  longint ready_worst = 0;

  always @(posedge clk) begin
    clock_count <= clock_count + 1;
    if (rst_n) begin
      if (dut.symbol_end) begin
        symbol_ends.push_back(clock_count);
      end
      if (dut.vec_start && symbol_ends.size() != 0) begin
        if (dut.vec_busy) begin
          dropped++;
          void'(symbol_ends.pop_front());
        end else begin
          requests.push_back(symbol_ends.pop_front());
        end
      end
      if (dut.vec_done && requests.size() != 0) begin
        longint ready;
        ready = clock_count + 1 - requests.pop_front();
        if (ready > ready_worst) ready_worst = ready;
      end
    end
  end

  // WATCHDOG
  initial begin
    repeat (WATCHDOG) @(posedge clk);
    $display("watchdog expired");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
