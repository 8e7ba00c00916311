// Unit testbench for the probe and slope units with a behavioral coefficient store.
module ubr_probe_slope_tb;

  import ubr_pkg::*;

  localparam int SUBCARRIERS = 2 * BEATS;
  localparam real PI = 3.14159265358979323846;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;
  int errors = 0;

  always #5 clk = ~clk;

  // REFERENCE ARITHMETIC
  function automatic longint atan_table(input int iteration);
    int table_values [16] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0};
    return longint'(table_values[iteration]);
  endfunction

  function automatic longint atan20_table(input int iteration);
    int table_values [18] = '{131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20, 10,
                              5, 3, 1};
    return longint'(table_values[iteration]);
  endfunction

  function automatic longint wrap16(input longint value);
    return longint'(shortint'(value));
  endfunction

  function automatic longint sext(input longint value, input int bits);
    return (value <<< (64 - bits)) >>> (64 - bits);
  endfunction

  function automatic longint sat(input longint value, input int bits);
    longint high = (longint'(1) <<< (bits - 1)) - 1;
    longint low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint rnd(input longint value, input int shift);
    if (shift == 0) return value;
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic void rot_ref(input longint vi, input longint vq, input longint angle,
                                  output longint oi, output longint oq);
    longint x = vi * 4;
    longint y = vq * 4;
    longint z = wrap16(angle);
    longint xn;
    logic [15:0] a = 16'(angle);
    if (a[15:14] == 2'b01 || a[15:14] == 2'b10) begin
      x = -x;
      y = -y;
      z = wrap16(z - 32768);
    end
    for (int i = 0; i < 14; i++) begin
      if (z >= 0) begin
        xn = x - (y >>> i);
        y = y + (x >>> i);
        z = wrap16(z - atan_table(i));
      end else begin
        xn = x + (y >>> i);
        y = y - (x >>> i);
        z = wrap16(z + atan_table(i));
      end
      x = xn;
    end
    oi = sat(rnd(x * 39797, 18), 12);
    oq = sat(rnd(y * 39797, 18), 12);
  endfunction

  function automatic void vec_ref(input longint big_x, input longint big_y,
                                  output longint angle, output longint mag, output longint u_out, output longint v_out);
    int s = 12;
    longint x;
    longint y;
    longint u = 9949;
    longint v = 0;
    longint z = 0;
    longint xn;
    longint un;
    for (int candidate = 12; candidate >= 0; candidate--) begin
      longint xs = big_x >>> candidate;
      longint ys = big_y >>> candidate;
      if (xs >= -(64'sd1 <<< 21) && xs < (64'sd1 <<< 21) && ys >= -(64'sd1 <<< 21) && ys < (64'sd1 <<< 21)) begin
        s = candidate;
      end
    end
    x = big_x >>> s;
    y = big_y >>> s;
    if (x < 0) begin
      x = -x;
      y = -y;
      u = -u;
      v = -v;
      z = 524288;
    end
    for (int i = 0; i < 18; i++) begin
      if (y >= 0) begin
        xn = x + (y >>> i);
        y = y - (x >>> i);
        un = u + (v >>> i);
        v = v - (u >>> i);
        z = z + atan20_table(i);
      end else begin
        xn = x - (y >>> i);
        y = y + (x >>> i);
        un = u - (v >>> i);
        v = v + (u >>> i);
        z = z - atan20_table(i);
      end
      x = xn;
      u = un;
    end
    angle = z & 64'hFFFFF;
    mag = ((x * 39797) >>> 16) <<< s;
    u_out = u & 64'hFFFF;
    v_out = v & 64'hFFFF;
  endfunction

  function automatic longint angle16(input longint angle20);
    return ((angle20 + 8) >>> 4) & 64'hFFFF;
  endfunction

  function automatic longint ramp(input longint slope, input int k);
    return ((slope * (longint'(k) - 256) + 8) >>> 4) & 64'hFFFF;
  endfunction

  function automatic longint negate_sat(input longint value);
    return (value == -2048) ? 2047 : -value;
  endfunction

  // Probe pattern bits, 1 for -1, subcarrier 16 first
  function automatic void pattern(input logic [8:0] seed, output bit flips [SUBCARRIERS]);
    logic [8:0] state = seed;
    for (int n = 0; n < SUBCARRIERS; n++) begin
      flips[n] = state[8] ^ state[4];
      state = {state[7:0], flips[n]};
    end
  endfunction

  // DEVICES UNDER TEST
  logic        bt_valid = 1'b0;
  logic [1:0]  bt_type = '0;
  logic [7:0]  bt_idx = '0;
  logic [47:0] bt_data = '0;
  logic        bt_last = 1'b0;
  logic        pr_req;
  logic        pr_we;
  logic [7:0]  pr_addr;
  logic [63:0] pr_wdata;
  logic [63:0] bc_rdata;
  logic        est_valid;
  logic        est_type_b;
  logic [7:0]  est_idx;
  logic [47:0] est_data;
  logic        c_done;
  logic [33:0] c_i;
  logic [33:0] c_q;
  logic        ps_valid;
  logic [33:0] r_i;
  logic [33:0] r_q;
  logic [32:0] p_sum;
  logic        ss_valid = 1'b0;
  logic [33:0] s_i = '0;
  logic [33:0] s_q = '0;
  logic [19:0] phi;
  logic        phi_valid;
  logic        toff_valid;
  logic [15:0] toff_data;
  logic        hp_valid;
  logic [7:0]  hp_idx;
  logic [47:0] hp_data;
  logic        post_early;
  logic        post_valid;
  logic [33:0] r_mag;
  logic [15:0] delta;
  logic [15:0] theta_g;
  logic [15:0] cos_g;
  logic [15:0] sin_g;

  ubr_probe u_probe (
    .clk        (clk),
    .rst_n      (rst_n),
    .bt_valid   (bt_valid),
    .bt_type    (bt_type),
    .bt_idx     (bt_idx),
    .bt_data    (bt_data),
    .bt_last    (bt_last),
    .pr_req     (pr_req),
    .pr_we      (pr_we),
    .pr_addr    (pr_addr),
    .pr_wdata   (pr_wdata),
    .bc_rdata   (bc_rdata),
    .est_valid  (est_valid),
    .est_type_b (est_type_b),
    .est_idx    (est_idx),
    .est_data   (est_data),
    .c_done     (c_done),
    .c_i        (c_i),
    .c_q        (c_q),
    .ps_valid   (ps_valid),
    .r_i        (r_i),
    .r_q        (r_q),
    .p_sum      (p_sum)
  );

  ubr_slope u_slope (
    .clk        (clk),
    .rst_n      (rst_n),
    .est_valid  (est_valid),
    .est_type_b (est_type_b),
    .est_idx    (est_idx),
    .est_data   (est_data),
    .c_done     (c_done),
    .c_i        (c_i),
    .c_q        (c_q),
    .ps_valid   (ps_valid),
    .r_i        (r_i),
    .r_q        (r_q),
    .ss_valid   (ss_valid),
    .s_i        (s_i),
    .s_q        (s_q),
    .phi        (phi),
    .phi_valid  (phi_valid),
    .toff_valid (toff_valid),
    .toff_data  (toff_data),
    .hp_valid   (hp_valid),
    .hp_idx     (hp_idx),
    .hp_data    (hp_data),
    .post_early (post_early),
    .post_valid (post_valid),
    .r_mag      (r_mag),
    .delta      (delta),
    .theta_g    (theta_g),
    .cos_g      (cos_g),
    .sin_g      (sin_g)
  );

  // COEFFICIENT STORE MODEL
  // Read data three cycles after the request, held until the next read; writes land a cycle later.
  logic [63:0] store [256];
  logic        read_step [2];
  logic [7:0]  read_addr [2];
  logic        write_step = 1'b0;
  logic [7:0]  write_addr;
  logic [63:0] write_data;

  always @(posedge clk) begin
    if (write_step) store[write_addr] <= write_data;
    write_step <= pr_req && pr_we;
    write_addr <= pr_addr;
    write_data <= pr_wdata;
    read_step[0] <= pr_req && !pr_we;
    read_addr[0] <= pr_addr;
    read_step[1] <= read_step[0];
    read_addr[1] <= read_addr[0];
    if (read_step[1]) begin
      bc_rdata <= {16'($urandom()), store[read_addr[1]][47:0]};
    end
  end

  // EXPECTATIONS
  typedef struct {
    longint cycle;
    logic   type_b;
    logic [7:0] idx;
    logic [47:0] data;
  } beat_t;

  beat_t est_expect [$];
  beat_t hp_expect [$];
  int lost_estimates = 0;

  // A probe-A estimate takes the cycle of a probe-B estimate still in flight, which is then lost
  // together with its derotated beat.
  function automatic void push_estimate(beat_t item);
    int place;
    if (!item.type_b) begin
      for (int n = est_expect.size() - 1; n >= 0; n--) begin
        if (est_expect[n].cycle == item.cycle) begin
          for (int m = hp_expect.size() - 1; m >= 0; m--) begin
            if (hp_expect[m].cycle == item.cycle + longint'(LAT_SLOPE_ROT)) hp_expect.delete(m);
          end
          est_expect.delete(n);
          lost_estimates++;
        end
      end
    end
    place = est_expect.size();
    while (place > 0 && est_expect[place-1].cycle > item.cycle) place--;
    est_expect.insert(place, item);
  endfunction

  longint a_last_est_cycle = -1;
  longint phi_cycle = -1;
  longint b_last_cycle = -1;
  logic [19:0] phi_expect;
  logic [33:0] c_i_expect;
  logic [33:0] c_q_expect;
  int c_expected_count = 0;
  int c_count = 0;
  logic [33:0] r_i_expect;
  logic [33:0] r_q_expect;
  logic [32:0] p_sum_expect;
  logic [33:0] r_mag_expect;
  logic [15:0] delta_expect;
  logic [15:0] theta_expect;
  logic [15:0] cos_expect;
  logic [15:0] sin_expect;
  int phi_expected_count = 0;
  int phi_count = 0;
  int ps_expected_count = 0;
  int ps_count = 0;
  int post_expected_count = 0;
  int post_count = 0;
  int est_count = 0;
  int hp_count = 0;
  longint post_early_cycle = -100;
  longint ps_cycle = -1;
  longint ss_cycle = -1;
  int order_seen [3] = '{0, 0, 0};
  int shared_conflicts = 0;
  int skipped_beats = 0;
  logic [7:0] hp_idx_before = 8'd0;
  real phi_worst = 0.0;
  longint phi_wait_worst = 0;

  // MONITOR
  logic [33:0] r_i_before;
  logic [32:0] p_sum_before;
  logic [19:0] phi_before;
  logic [33:0] r_mag_before;
  logic [15:0] theta_before;
  logic [15:0] sin_before;

  always @(posedge clk) begin
    if (rst_n) begin
      // Requests in the beat cycle
      if (bt_valid && (bt_type == TYPE_PROBE_A || bt_type == TYPE_PROBE_B)) begin
        if (!pr_req || pr_we != (bt_type == TYPE_PROBE_A) || pr_addr != bt_idx) begin
          $display("ERROR cycle %0d: store request req %b we %b addr %0d for beat %0d", cycle, pr_req, pr_we,
                   pr_addr, bt_idx);
          errors++;
        end
      end else if (pr_req) begin
        $display("ERROR cycle %0d: store request without a probe beat", cycle);
        errors++;
      end

      // Estimate stream
      if (est_valid) begin
        beat_t item;
        if (est_expect.size() == 0) begin
          $display("ERROR cycle %0d: unexpected estimate", cycle);
          errors++;
        end else begin
          item = est_expect.pop_front();
          if (item.cycle != cycle || item.type_b != est_type_b || item.idx != est_idx || item.data != est_data) begin
            $display("ERROR cycle %0d: estimate type %b idx %0d data %h, expected cycle %0d type %b idx %0d data %h",
                     cycle, est_type_b, est_idx, est_data, item.cycle, item.type_b, item.idx, item.data);
            errors++;
          end
          if (!est_type_b && est_idx == 8'(BEATS - 1)) a_last_est_cycle = cycle;
        end
        est_count++;
      end

      // Derotated stream
      if (hp_valid) begin
        beat_t item;
        if (hp_expect.size() == 0) begin
          $display("ERROR cycle %0d: unexpected derotated beat", cycle);
          errors++;
        end else begin
          item = hp_expect.pop_front();
          if (hp_idx != 8'd0 && hp_idx != hp_idx_before + 8'd1) skipped_beats++;
          hp_idx_before = hp_idx;
          if (item.cycle != cycle || item.idx != hp_idx || item.data != hp_data) begin
            $display("ERROR cycle %0d: derotated idx %0d data %h, expected cycle %0d idx %0d data %h",
                     cycle, hp_idx, hp_data, item.cycle, item.idx, item.data);
            errors++;
          end
        end
        hp_count++;
      end

      // C from the shared products, at probe A's last beat
      if (c_done) begin
        c_count++;
        if (c_i != c_i_expect || c_q != c_q_expect || cycle != a_last_est_cycle + 1) begin
          $display("ERROR cycle %0d: C (%0d,%0d), expected (%0d,%0d) in cycle %0d", cycle, $signed(c_i),
                   $signed(c_q), $signed(c_i_expect), $signed(c_q_expect), a_last_est_cycle + 1);
          errors++;
        end
      end
      if (u_probe.take_c && u_probe.valid_q[4] && u_probe.type_b_q[4]) shared_conflicts++;

      // Slope
      if (phi_valid != toff_valid) begin
        $display("ERROR cycle %0d: phi_valid and toff_valid differ", cycle);
        errors++;
      end
      if (phi_valid) begin
        phi_count++;
        phi_cycle = cycle;
        if (phi != phi_expect || toff_data != 16'(angle16(longint'(phi_expect)))) begin
          $display("ERROR cycle %0d: phi %0d toff %0d, expected %0d %0d", cycle, phi, toff_data, phi_expect,
                   angle16(longint'(phi_expect)));
          errors++;
        end
        if (cycle - a_last_est_cycle > phi_wait_worst) phi_wait_worst = cycle - a_last_est_cycle;
        if (cycle - a_last_est_cycle > 12) begin
          $display("ERROR cycle %0d: phi_valid %0d cycles after the last estimate", cycle, cycle - a_last_est_cycle);
          errors++;
        end
      end else if (phi != phi_before) begin
        $display("ERROR cycle %0d: phi changed without phi_valid", cycle);
        errors++;
      end

      // Probe sums
      if (ss_valid) ss_cycle = cycle;
      if (ps_valid) begin
        ps_count++;
        ps_cycle = cycle;
        if (r_i != r_i_expect || r_q != r_q_expect || p_sum != p_sum_expect) begin
          $display("ERROR cycle %0d: R (%0d,%0d) P %0d, expected (%0d,%0d) %0d", cycle, $signed(r_i), $signed(r_q),
                   p_sum, $signed(r_i_expect), $signed(r_q_expect), p_sum_expect);
          errors++;
        end
      end else if (r_i != r_i_before || p_sum != p_sum_before) begin
        $display("ERROR cycle %0d: probe sums changed without ps_valid", cycle);
        errors++;
      end

      // Post-probe angles
      if (post_early) post_early_cycle = cycle;
      if (post_valid) begin
        post_count++;
        order_seen[(ss_cycle < ps_cycle) ? 0 : (ss_cycle == ps_cycle) ? 1 : 2]++;
        if (cycle - post_early_cycle != longint'(CS_LEAD)) begin
          $display("ERROR cycle %0d: post_early came %0d cycles before post_valid", cycle, cycle - post_early_cycle);
          errors++;
        end
        if (r_mag != r_mag_expect || delta != delta_expect || theta_g != theta_expect || cos_g != cos_expect ||
            sin_g != sin_expect) begin
          $display("ERROR cycle %0d: post %0d %0d %0d %0d %0d, expected %0d %0d %0d %0d %0d", cycle, r_mag, delta,
                   theta_g, cos_g, sin_g, r_mag_expect, delta_expect, theta_expect, cos_expect, sin_expect);
          errors++;
        end
      end else if (r_mag != r_mag_before || theta_g != theta_before || sin_g != sin_before) begin
        $display("ERROR cycle %0d: post-probe outputs changed without post_valid", cycle);
        errors++;
      end
    end

    r_i_before = r_i;
    p_sum_before = p_sum;
    phi_before = phi;
    r_mag_before = r_mag;
    theta_before = theta_g;
    sin_before = sin_g;
    cycle = cycle + 1;
  end

  // BURST DATA
  localparam int MODE_CHANNEL = 0;
  localparam int MODE_RANDOM = 1;
  localparam int MODE_FULL_SCALE = 2;

  longint y_a_i [SUBCARRIERS];
  longint y_a_q [SUBCARRIERS];
  longint y_b_i [SUBCARRIERS];
  longint y_b_q [SUBCARRIERS];
  real slope_true;

  function automatic longint noise(input int size);
    return longint'($urandom() % 32'(2 * size + 1)) - longint'(size);
  endfunction

  task automatic make_burst(input int mode);
    bit flips_a [SUBCARRIERS];
    bit flips_b [SUBCARRIERS];
    real amplitude = 300.0 + real'($urandom() % 1500);
    real start = real'($urandom() % 6283) / 1000.0;
    real step = (real'($urandom() % 2001) - 1000.0) / 1000.0 * 0.2;
    real probe_step = (real'($urandom() % 201) - 100.0) / 1000.0;
    longint value_i;
    longint value_q;
    pattern(9'h1FF, flips_a);
    pattern(9'h0B5, flips_b);
    slope_true = step;
    for (int n = 0; n < SUBCARRIERS; n++) begin
      case (mode)
        MODE_CHANNEL: begin
          real turn = start + step * real'(n + 16);
          real fade = 1.0 + 0.3 * $sin(real'(n) / 40.0);
          value_i = sat(longint'(amplitude * fade * $cos(turn)) + noise(20), 12);
          value_q = sat(longint'(amplitude * fade * $sin(turn)) + noise(20), 12);
          y_a_i[n] = flips_a[n] ? negate_sat(value_i) : value_i;
          y_a_q[n] = flips_a[n] ? negate_sat(value_q) : value_q;
          value_i = sat(longint'(amplitude * fade * $cos(turn + probe_step)) + noise(20), 12);
          value_q = sat(longint'(amplitude * fade * $sin(turn + probe_step)) + noise(20), 12);
          y_b_i[n] = flips_b[n] ? negate_sat(value_i) : value_i;
          y_b_q[n] = flips_b[n] ? negate_sat(value_q) : value_q;
        end
        MODE_RANDOM: begin
          y_a_i[n] = sext(longint'($urandom()), 12);
          y_a_q[n] = sext(longint'($urandom()), 12);
          y_b_i[n] = sext(longint'($urandom()), 12);
          y_b_q[n] = sext(longint'($urandom()), 12);
        end
        default: begin
          y_a_i[n] = ($urandom() % 2 == 0) ? -2048 : 2047;
          y_a_q[n] = ($urandom() % 4 == 0) ? 2047 : -2048;
          y_b_i[n] = ($urandom() % 4 == 0) ? 2047 : -2048;
          y_b_q[n] = ($urandom() % 2 == 0) ? -2048 : 2047;
        end
      endcase
    end
  endtask

  // BURST DRIVER
  longint h_a_i [SUBCARRIERS];
  longint h_a_q [SUBCARRIERS];
  longint h_b_i [SUBCARRIERS];
  longint h_b_q [SUBCARRIERS];

  function automatic logic [47:0] pack(input longint i0, input longint q0, input longint i1, input longint q1);
    return {12'(q1), 12'(i1), 12'(q0), 12'(i0)};
  endfunction

  task automatic beat_gap();
    int draw = $urandom() % 10;
    if (draw >= 7) begin
      repeat (1 + $urandom() % 3) begin
        @(negedge clk);
        bt_valid = 1'b0;
        bt_idx = 8'($urandom());
        bt_data = {$urandom(), 16'($urandom())};
        bt_last = 1'($urandom());
        bt_type = ($urandom() % 2 == 0) ? TYPE_PAYLOAD : TYPE_PROBE_A;
      end
    end
  endtask

  task automatic send_beat(input logic [1:0] kind, input int w, input logic [47:0] data, input logic last,
                           input logic gaps);
    if (gaps) beat_gap();
    @(negedge clk);
    bt_valid = 1'b1;
    bt_type = kind;
    bt_idx = 8'(w);
    bt_data = data;
    bt_last = last;
  endtask

  task automatic quiet(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      bt_valid = 1'b0;
      bt_last = 1'b0;
    end
  endtask

  task automatic drive_ss(input longint at_cycle, input logic [33:0] value_i, input logic [33:0] value_q);
    while (cycle < at_cycle) @(negedge clk);
    ss_valid = 1'b1;
    s_i = value_i;
    s_q = value_q;
    @(negedge clk);
    ss_valid = 1'b0;
  endtask

  // One burst: probe A (cut after a_beats if fewer than 240), the wait for phi, probe B (cut likewise).
  // A cut probe B is followed by its error cycle and b_tail idle cycles, then the next burst.
  task automatic run_burst(input int mode, input int a_beats, input int b_beats, input int ss_offset,
                           input logic gaps, input int b_tail = 40, input int a_pause = 0);
    bit flips_a [SUBCARRIERS];
    bit flips_b [SUBCARRIERS];
    longint power_a = 0;
    longint power_b = 0;
    longint sum_c_i = 0;
    longint sum_c_q = 0;
    longint sum_r_i = 0;
    longint sum_r_q = 0;
    longint angle;
    longint mag;
    longint u;
    longint v;
    longint avg_i [2];
    longint avg_q [2];
    longint out_i [2];
    longint out_q [2];
    logic [33:0] new_s_i;
    logic [33:0] new_s_q;
    int phi_before_count;

    make_burst(mode);
    pattern(9'h1FF, flips_a);
    pattern(9'h0B5, flips_b);
    for (int n = 0; n < SUBCARRIERS; n++) begin
      h_a_i[n] = flips_a[n] ? negate_sat(y_a_i[n]) : y_a_i[n];
      h_a_q[n] = flips_a[n] ? negate_sat(y_a_q[n]) : y_a_q[n];
      h_b_i[n] = flips_b[n] ? negate_sat(y_b_i[n]) : y_b_i[n];
      h_b_q[n] = flips_b[n] ? negate_sat(y_b_q[n]) : y_b_q[n];
      power_a += h_a_i[n] * h_a_i[n] + h_a_q[n] * h_a_q[n];
      power_b += h_b_i[n] * h_b_i[n] + h_b_q[n] * h_b_q[n];
      sum_r_i += h_b_i[n] * h_a_i[n] + h_b_q[n] * h_a_q[n];
      sum_r_q += h_b_q[n] * h_a_i[n] - h_b_i[n] * h_a_q[n];
    end
    for (int n = 0; n < SUBCARRIERS - 1; n++) begin
      sum_c_i += h_a_i[n+1] * h_a_i[n] + h_a_q[n+1] * h_a_q[n];
      sum_c_q += h_a_q[n+1] * h_a_i[n] - h_a_i[n+1] * h_a_q[n];
    end

    // Probe A
    phi_before_count = phi_count;
    if (a_beats == BEATS) begin
      c_i_expect = 34'(sum_c_i);
      c_q_expect = 34'(sum_c_q);
      c_expected_count++;
    end
    for (int w = 0; w < a_beats; w++) begin
      if (w == 1) quiet(a_pause);
      send_beat(TYPE_PROBE_A, w, pack(y_a_i[2*w], y_a_q[2*w], y_a_i[2*w+1], y_a_q[2*w+1]), w == BEATS - 1, gaps);
      push_estimate('{cycle + longint'(LAT_PROBE_A), 1'b0, 8'(w),
                      pack(h_a_i[2*w], h_a_q[2*w], h_a_i[2*w+1], h_a_q[2*w+1])});
    end
    quiet(1);
    if (a_beats < BEATS) begin
      quiet(30);
      if (phi_count != phi_before_count) begin
        $display("ERROR phi_valid after a cut probe A");
        errors++;
      end
      return;
    end

    vec_ref(sum_c_i, sum_c_q, angle, mag, u, v);
    phi_expect = 20'(angle);
    phi_expected_count++;
    while (phi_count == phi_before_count) @(negedge clk);
    begin
      real measured = real'($signed(phi)) * 2.0 * PI / 1048576.0;
      if (mode == MODE_CHANNEL && (measured - slope_true > 0.002 || slope_true - measured > 0.002)) begin
        $display("ERROR slope %f rad against the true %f", measured, slope_true);
        errors++;
      end
      if (mode == MODE_CHANNEL && (measured - slope_true) * 1048576.0 / (2.0 * PI) > phi_worst) begin
        phi_worst = (measured - slope_true) * 1048576.0 / (2.0 * PI);
      end
      if (mode == MODE_CHANNEL && (slope_true - measured) * 1048576.0 / (2.0 * PI) > phi_worst) begin
        phi_worst = (slope_true - measured) * 1048576.0 / (2.0 * PI);
      end
    end

    // Probe B, at the earliest cycle the sequencer and the ingress allow
    while (cycle < phi_cycle + 3) @(negedge clk);
    for (int w = 0; w < b_beats; w++) begin
      send_beat(TYPE_PROBE_B, w, pack(y_b_i[2*w], y_b_q[2*w], y_b_i[2*w+1], y_b_q[2*w+1]), w == BEATS - 1, gaps);
      for (int j = 0; j < 2; j++) begin
        avg_i[j] = (h_a_i[2*w+j] + h_b_i[2*w+j] + 1) >>> 1;
        avg_q[j] = (h_a_q[2*w+j] + h_b_q[2*w+j] + 1) >>> 1;
        rot_ref(avg_i[j], avg_q[j], -ramp(longint'(phi_expect), 16 + 2 * w + j), out_i[j], out_q[j]);
      end
      push_estimate('{cycle + longint'(LAT_PROBE_B), 1'b1, 8'(w), pack(avg_i[0], avg_q[0], avg_i[1], avg_q[1])});
      hp_expect.push_back('{cycle + longint'(LAT_PROBE_B + LAT_SLOPE_ROT), 1'b1, 8'(w), pack(out_i[0], out_q[0], out_i[1], out_q[1])});
    end
    b_last_cycle = cycle;
    quiet(1);
    if (b_beats < BEATS) begin
      quiet(b_tail);
      return;
    end

    // Sums and post-probe angles
    r_i_expect = 34'(sum_r_i);
    r_q_expect = 34'(sum_r_q);
    p_sum_expect = 33'(power_a + power_b);
    ps_expected_count++;
    new_s_i = 34'(sext({$urandom(), $urandom()}, 1 + $urandom() % 34));
    new_s_q = 34'(sext({$urandom(), $urandom()}, 1 + $urandom() % 34));
    vec_ref(sum_r_i, sum_r_q, angle, mag, u, v);
    r_mag_expect = 34'(mag);
    delta_expect = 16'(angle16(angle));
    vec_ref(sext(longint'(new_s_i), 34), sext(longint'(new_s_q), 34), angle, mag, u, v);
    theta_expect = 16'(angle16(angle));
    cos_expect = 16'(u);
    sin_expect = 16'(v);
    post_expected_count++;
    drive_ss(b_last_cycle + longint'(ss_offset), new_s_i, new_s_q);
    quiet(40);
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    quiet(3);

    // ss_valid before, with and after ps_valid, which comes 6 cycles after the last beat
    run_burst(MODE_CHANNEL, BEATS, BEATS, 14, 1'b0);
    run_burst(MODE_CHANNEL, BEATS, BEATS, 6, 1'b1);
    run_burst(MODE_RANDOM, BEATS, BEATS, 2, 1'b1);
    run_burst(MODE_FULL_SCALE, BEATS, BEATS, 7, 1'b0);
    run_burst(MODE_CHANNEL, 100, 0, 0, 1'b1);
    run_burst(MODE_CHANNEL, BEATS, 150, 0, 1'b1);
    run_burst(MODE_CHANNEL, BEATS, BEATS, 5, 1'b0);
    run_burst(MODE_FULL_SCALE, BEATS, BEATS, 30, 1'b1);
    for (int n = 0; n < 8; n++) begin
      run_burst(($urandom() % 3 == 0) ? MODE_RANDOM : MODE_CHANNEL, BEATS, BEATS, $urandom() % 25, 1'($urandom()));
    end

    // Probe A right after a cut probe B. Each comment names what the burst's probe A meets.
    run_burst(MODE_CHANNEL, BEATS, 150, 0, 1'b0, 0);
    run_burst(MODE_CHANNEL, BEATS, 90, 0, 1'b0, 0);         // B 148, 149 lose their estimates, 149 the products
    run_burst(MODE_RANDOM, BEATS, 2, 0, 1'b0, 0, 2);        // B 88 loses its estimate, 89 the products
    run_burst(MODE_CHANNEL, BEATS, 1, 0, 1'b0, 0, 3);       // B 0 loses its estimate, 1 the products
    run_burst(MODE_FULL_SCALE, BEATS, 200, 0, 1'b0, 1);     // B 0 loses the products and its estimate
    run_burst(MODE_CHANNEL, BEATS, BEATS, 9, 1'b0);         // one cycle later, B 199 loses its estimate
    for (int n = 0; n < 12; n++) begin
      run_burst(($urandom() % 3 == 0) ? MODE_RANDOM : MODE_CHANNEL, BEATS, 1 + $urandom() % (BEATS - 1), 0,
                1'($urandom()), $urandom() % 3, $urandom() % 3);
    end
    run_burst(MODE_CHANNEL, BEATS, BEATS, 3, 1'b1);
    quiet(20);

    if (est_expect.size() != 0 || hp_expect.size() != 0) begin
      $display("ERROR %0d estimates and %0d derotated beats missing", est_expect.size(), hp_expect.size());
      errors++;
    end
    if (phi_count != phi_expected_count || ps_count != ps_expected_count || post_count != post_expected_count ||
        c_count != c_expected_count) begin
      $display("ERROR counts: C %0d/%0d phi %0d/%0d ps %0d/%0d post %0d/%0d", c_count, c_expected_count, phi_count,
               phi_expected_count, ps_count, ps_expected_count, post_count, post_expected_count);
      errors++;
    end
    $display("checked %0d estimates, %0d derotated beats, %0d C sums, %0d slopes, %0d probe sums, %0d post results",
             est_count, hp_count, c_count, phi_count, ps_count, post_count);
    $display("probe A after a cut probe B: %0d products given to C over R, %0d estimates lost, %0d skipped beats",
             shared_conflicts, lost_estimates, skipped_beats);
    if (shared_conflicts == 0 || lost_estimates == 0 || skipped_beats == 0) begin
      $display("ERROR probe A after a cut probe B was not covered");
      errors++;
    end
    $display("worst slope error against the generated channel: %0.2f LSB (20-bit),", phi_worst,
             " phi_valid %0d cycles after the last estimate", phi_wait_worst);
    $display("ss_valid before, with and after ps_valid: %0d, %0d, %0d bursts", order_seen[0], order_seen[1],
             order_seen[2]);
    if (order_seen[0] == 0 || order_seen[1] == 0 || order_seen[2] == 0) begin
      $display("ERROR an order of ps_valid and ss_valid was not covered");
      errors++;
    end
    if (errors == 0 && hp_count > 0 && post_count > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // SELF-TEST
  // With +wrong_select probe B keeps the shared products when both want them, and the run must fail.
  initial begin
    if ($test$plusargs("wrong_select")) begin
      $display("self-test: probe B given the shared products over probe A");
      force u_probe.pairs_c = !u_probe.est_type_b && !(u_probe.valid_q[3] && u_probe.type_b_q[3]);
    end
  end

  // WATCHDOG
  initial begin
    #2_000_000;
    $display("ERROR watchdog expired at cycle %0d, %0d slopes and %0d post results seen", cycle, phi_count, post_count);
    $display("UNIT FAIL");
    $finish;
  end

endmodule
